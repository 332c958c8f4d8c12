#!/usr/bin/env bash
# usage: tests/unit/host/run.sh [OUTDIR]
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/host/unit}
mkdir -p "$out"
sources=("$root"/rtl/cdc/*.sv "$root"/rtl/shell/{regbus,spi,health,usb}.sv "$root"/tests/unit/host/tb_host.sv)

iverilog -g2012 -o "$out/tb_host.vvp" -s tb_host "${sources[@]}"
vvp -n "$out/tb_host.vvp" | tee "$out/icarus.log"
grep -q '^PASSED' "$out/icarus.log"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module tb_host -Mdir "$out/verilator" -o tb_host "${sources[@]}" > "$out/verilator_build.log"
"$out/verilator/tb_host" | tee "$out/verilator.log"
grep -q '^PASSED' "$out/verilator.log"
