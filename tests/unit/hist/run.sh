#!/usr/bin/env bash
# usage: tests/unit/hist/run.sh [BUILD_DIR] [RTL_ROOT] [MODEL_ROOT]
# RTL_ROOT and MODEL_ROOT default to this checkout; each is a tree holding rtl/ or model/
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/unit-hist}
rtl_root=$(cd "${2:-$root}" && pwd)
model_root=$(cd "${3:-$root}" && pwd)
mkdir -p "$out"
out=$(cd "$out" && pwd)
export TMPDIR=/tmp

for tool in verilator python3; do
  command -v "$tool" >/dev/null || { echo "FAIL $tool not found"; exit 1; }
done

check="$root/tests/unit/hist/check_hist.py"
status=0

python3 "$check" delays "$out/cell_delays.txt" > "$out/inputs.log" 2>&1 &&
  python3 "$check" codes "$out/codes.txt" --model-root "$model_root" >> "$out/inputs.log" 2>&1 || {
  cat "$out/inputs.log"; echo "FAIL tb_hist, no cell delays or no group phase codes"; exit 1; }
shortest=$(cd "$model_root" && python3 -c \
  "from model.trim_map import SHORTEST_HISTOGRAM_PULSE_PS as width; print(width)" 2>> "$out/inputs.log") || {
  cat "$out/inputs.log"; echo "FAIL tb_hist, no SHORTEST_HISTOGRAM_PULSE_PS in the model"; exit 1; }
inputs=(+delays="$out/cell_delays.txt" +codes="$out/codes.txt" +shortest="$shortest")

build() {
  local name=$1 tdc=$2
  verilator --binary --timing --timescale 1ps/1fs -j 2 -Wno-fatal -Wno-lint -Wno-style -Wwarn-PINMISSING -Werror-PINMISSING --top-module tb \
    -DTB_CELL_DELAYS -Mdir "$out/obj_$name" "$rtl_root/rtl/pkg/ets_pkg.sv" "$rtl_root"/rtl/cdc/*.sv \
    "$rtl_root/rtl/shell/group_phase.sv" "$tdc" "$root/tests/unit/hist/tb_hist.sv"
}

# converters against the model at the 160 trim offsets
log="$out/tb_hist.log"
echo "rtl $rtl_root, model $model_root" > "$log"
build hist "$rtl_root/rtl/shell/tdc.sv" >> "$log" 2>&1 &&
  timeout 900 "$out/obj_hist/Vtb" +log="$out/tb_hist.txt" "${inputs[@]}" >> "$log" 2>&1 &&
  python3 "$check" compare "$out/tb_hist.txt" --model-root "$model_root" \
    --differences "$out/tb_hist_differences.txt" >> "$log" 2>&1
if grep -q "^PASS tb_hist$" "$log" && ! grep -q "^FAIL" "$log"; then
  echo "PASS tb_hist"
else
  echo "FAIL tb_hist, see $log"
  status=1
fi

# planted faults in the hit rule, each of which must be caught at the offsets that can read m = 4
# (trim units 150 to 159 and 0 to 15)
for fault in head_pair spoil_groups; do
  log="$out/tb_hist_$fault.log"
  mkdir -p "$out/$fault"
  python3 "$check" plant "$fault" "$rtl_root/rtl/shell/tdc.sv" "$out/$fault/tdc.sv" > "$log" 2>&1 &&
    build "$fault" "$out/$fault/tdc.sv" >> "$log" 2>&1 &&
    timeout 900 "$out/obj_$fault/Vtb" +log="$out/tb_hist_$fault.txt" "${inputs[@]}" +first=150 +offsets=26 \
      >> "$log" 2>&1 &&
    python3 "$check" compare "$out/tb_hist_$fault.txt" --model-root "$model_root" >> "$log" 2>&1
  caught=$(grep "^FAIL tb_hist, [0-9]* differences" "$log")
  if grep -q "^PASS tb_hist simulation" "$log" && [ -n "$caught" ]; then
    echo "PASS tb_hist with fault $fault fails as it must: ${caught#FAIL tb_hist, }"
  else
    echo "FAIL tb_hist with fault $fault is not caught, see $log"
    status=1
  fi
done

exit $status
