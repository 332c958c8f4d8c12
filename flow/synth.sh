#!/usr/bin/env bash
set -euo pipefail
export TMPDIR=/tmp

stage=$1
out=$2
shift 2
mkdir -p "$out"
cells="$(yosys-config --datdir)/ecp5/cells_bb.v $(dirname "$0")/io_cells.sv"

case $stage in
  shell|core)
    top=ets_$stage
    yosys -q -l "$out/synth.log" -p "
      read_slang -D SYNTHESIS --empty-blackboxes $cells $* --top $top
      synth_ecp5 -nowidelut -top $top
      tee -q -o $out/stat.txt stat
      delete =A:blackbox
      write_json $out/$top.json" >/dev/null
    ;;

  top)
    # the top is mapped with the shell and the core as black boxes, then joined to their netlists unchanged
    shell_json=$1
    core_json=$2
    shift 2
    yosys -q -l "$out/elaborate_top.log" -p "
      read_slang -D SYNTHESIS --empty-blackboxes $cells $* --top ets_top \
        --blackboxed-module ets_shell --blackboxed-module ets_core
      proc
      write_json $out/top_elab.json" >/dev/null
    python3 "$(dirname "$0")/bind_netlists.py" "$out/top_elab.json"
    yosys -q -l "$out/join.log" -p "
      read_verilog -lib +/ecp5/cells_sim.v +/ecp5/cells_bb.v
      read_json $out/top_elab.json
      synth_ecp5 -nowidelut -top ets_top
      delete =ets_shell =ets_core
      read_json $shell_json
      read_json $core_json
      hierarchy -check -top ets_top
      flatten
      select ets_top
      tee -q -o $out/stat.txt stat
      write_json -selected $out/ets_top.json" >/dev/null
    ;;

  *)
    echo "synth.sh: unknown stage $stage" >&2
    exit 2
    ;;
esac
