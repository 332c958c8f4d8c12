#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/unit-cdc}
mkdir -p "$out"
iverilog -g2012 -o "$out/fifo_tb.vvp" "$root/tests/unit/cdc/fifo_tb.sv" "$root"/rtl/cdc/*.sv
vvp -n "$out/fifo_tb.vvp" | tee "$out/fifo_tb.log"
grep -q "^PASS" "$out/fifo_tb.log"
