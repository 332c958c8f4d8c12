#!/usr/bin/env bash
# usage: tests/unit/health/run.sh [OUTDIR]
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/health/unit}
mkdir -p "$out"
sources=("$root"/rtl/cdc/*.sv "$root"/rtl/shell/{health,usb}.sv "$root"/tests/unit/health/tb_health.sv)

iverilog -g2012 -o "$out/tb_health.vvp" -s tb_health "${sources[@]}" > "$out/icarus_build.log" 2>&1 ||
  { tail -20 "$out/icarus_build.log"; exit 1; }
vvp -n "$out/tb_health.vvp" | tee "$out/icarus.log"
grep -q '^PASSED' "$out/icarus.log"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module tb_health -Mdir "$out/verilator" -o tb_health "${sources[@]}" > "$out/verilator_build.log" 2>&1 ||
  { tail -20 "$out/verilator_build.log"; exit 1; }
"$out/verilator/tb_health" | tee "$out/verilator.log"
grep -q '^PASSED' "$out/verilator.log"
