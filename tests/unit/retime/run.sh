#!/usr/bin/env bash
# usage: tests/unit/retime/run.sh [BUILD_DIR]
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/unit-retime}
mkdir -p "$out"
export TMPDIR=/tmp

for tool in verilator; do
  command -v "$tool" >/dev/null || { echo "FAIL $tool not found"; exit 1; }
done

status=0

# tap retimer and group phase measurement, with the testbench's cell delays
log="$out/tb_retime.log"
verilator --binary --timing --timescale 1ps/1fs -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb \
  -DTB_CELL_DELAYS -Mdir "$out/obj_retime" "$root/rtl/pkg/ets_pkg.sv" "$root"/rtl/cdc/*.sv \
  "$root/rtl/shell/group_phase.sv" "$root/rtl/shell/tdc.sv" "$root/tests/unit/retime/tb_retime.sv" \
  > "$log" 2>&1 &&
  timeout 1800 "$out/obj_retime/Vtb" >> "$log" 2>&1
if grep -q "^PASS tb_retime" "$log" && ! grep -q "^FAIL" "$log"; then
  echo "PASS tb_retime"
else
  echo "FAIL tb_retime, see $log"
  status=1
fi

# group phase measurement alone, with in-group clock spread
log="$out/tb_group_phase.log"
verilator --binary --timing --timescale 1ps/1fs -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_group_phase \
  -Mdir "$out/obj_group_phase" "$root/rtl/pkg/ets_pkg.sv" "$root"/rtl/cdc/*.sv \
  "$root/rtl/shell/group_phase.sv" "$root/tests/unit/retime/tb_group_phase.sv" \
  > "$log" 2>&1 &&
  timeout 600 "$out/obj_group_phase/Vtb_group_phase" >> "$log" 2>&1
if grep -q "^PASS tb_group_phase" "$log" && ! grep -q "^FAIL" "$log"; then
  echo "PASS tb_group_phase"
else
  echo "FAIL tb_group_phase, see $log"
  status=1
fi

exit $status
