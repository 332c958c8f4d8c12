#!/usr/bin/env bash
# usage: tests/unit/acquire/run.sh [OUTDIR] [VARIANT...]
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/acquire/unit}
shift || true
variants=${*:-a b}

for variant in $variants; do
  sources=("$root"/rtl/pkg/ets_pkg.sv "$root/rtl/variant/variant_$variant.sv"
           "$root"/rtl/core/{sequencer,accumulator,acquire}.sv "$root"/tests/unit/acquire/tb_acquire.sv)
  mkdir -p "$out/$variant"

  verilator --binary --timing --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style -j 2 \
    --top-module tb_acquire -Mdir "$out/$variant/verilator" -o tb_acquire "${sources[@]}" \
    > "$out/$variant/verilator_build.log" 2>&1 || { tail -20 "$out/$variant/verilator_build.log"; exit 1; }
  "$out/$variant/verilator/tb_acquire" | tee "$out/$variant/verilator.log"
  grep -q '^PASSED' "$out/$variant/verilator.log"

  iverilog -g2012 -o "$out/$variant/tb_acquire.vvp" -s tb_acquire "${sources[@]}" \
    > "$out/$variant/icarus_build.log" 2>&1 || { tail -20 "$out/$variant/icarus_build.log"; exit 1; }
  vvp -n "$out/$variant/tb_acquire.vvp" | tee "$out/$variant/icarus.log"
  grep -q '^PASSED' "$out/$variant/icarus.log"
done
