#!/usr/bin/env bash
# usage: flow/ooc_unit.sh OUTDIR TOP "CLK=MHZ ..." [-D NAME ...] FILE...
set -euo pipefail
out=$1; top=$2; clocks=$3; shift 3
mkdir -p "$out"
export TMPDIR=/tmp
cells="$(yosys-config --datdir)/ecp5/cells_bb.v $(dirname "$0")/io_cells.sv"

# the library cells are read as empty black boxes, so units that instantiate primitives elaborate
yosys -q -l "$out/synth.log" -p "read_slang -D SYNTHESIS --empty-blackboxes $cells $* ; hierarchy -top $top ; synth_ecp5 -nowidelut -top $top -json $out/$top.json" >/dev/null

{
  for spec in $clocks; do
    echo "ctx.addClock(\"${spec%%=*}\", ${spec##*=})"
  done
} > "$out/clocks.py"

nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
  --json "$out/$top.json" --pre-pack "$out/clocks.py" --report "$out/report.json" \
  --log "$out/pnr.log" --quiet >/dev/null 2>&1 || {
    echo "nextpnr failed, see $out/pnr.log"
    grep -E "Max frequency for clock|ERROR" "$out/pnr.log" | tail -10
    exit 1
  }

grep -E "Max frequency for clock|Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D):" "$out/pnr.log" | tail -20
