#!/usr/bin/env bash
# usage: tests/unit/capture/run.sh [BUILD_DIR]
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/unit-capture}
mkdir -p "$out"
export TMPDIR=/tmp

rtl=("$root/rtl/pkg/ets_pkg.sv" "$root"/rtl/cdc/*.sv)
primitives=()
while read -r file; do primitives+=("$root/$file"); done < "$root/sim/primitives/primitives.f"
failed=0

result() {
  local name=$1 log=$2
  if grep -q "^PASS" "$log" && ! grep -q "^FAIL" "$log"; then
    echo "PASS $name"
  else
    echo "FAIL $name, see $log"
    failed=1
  fi
}

for tool in yosys iverilog vvp verilator python3; do
  command -v "$tool" >/dev/null || { echo "FAIL $tool not found"; exit 1; }
done

# pll settings
python3 "$root/tests/unit/capture/pll_phases.py" > "$out/pll_phases.log" 2>&1
result pll_phases "$out/pll_phases.log"

# trigger in icarus
iverilog -g2012 -o "$out/tb_trigger.vvp" "${rtl[@]}" "$root/rtl/shell/tdc.sv" "$root/rtl/shell/group_phase.sv" \
  "$root/rtl/shell/trigger.sv" "$root/tests/unit/capture/tb_trigger.sv" > "$out/tb_trigger_icarus.log" 2>&1 &&
  timeout 900 vvp -n "$out/tb_trigger.vvp" >> "$out/tb_trigger_icarus.log" 2>&1
result tb_trigger_icarus "$out/tb_trigger_icarus.log"

# trigger in verilator
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_trigger \
  -Mdir "$out/obj_trigger" "${rtl[@]}" "$root/rtl/shell/tdc.sv" "$root/rtl/shell/group_phase.sv" "$root/rtl/shell/trigger.sv" \
  "$root/tests/unit/capture/tb_trigger.sv" > "$out/tb_trigger_verilator.log" 2>&1 &&
  timeout 900 "$out/obj_trigger/Vtb_trigger" >> "$out/tb_trigger_verilator.log" 2>&1
result tb_trigger_verilator "$out/tb_trigger_verilator.log"

# adc receiver in verilator, plain and interleaved
for variant in A B; do
  define=()
  [ "$variant" = B ] && define=(-DINTERLEAVED)
  log="$out/tb_adc_rx_$variant.log"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_adc_rx \
    "${define[@]}" -Mdir "$out/obj_adc_rx_$variant" "${rtl[@]}" "${primitives[@]}" \
    "$root/rtl/shell/tdc.sv" "$root/rtl/shell/group_phase.sv" "$root/rtl/shell/clocking.sv" "$root/rtl/shell/adc_rx.sv" \
    "$root/tests/unit/capture/tb_adc_rx.sv" > "$log" 2>&1 &&
    timeout 900 "$out/obj_adc_rx_$variant/Vtb_adc_rx" >> "$log" 2>&1
  result "tb_adc_rx_$variant" "$log"
done

# per-lane training with the ADC test pattern, against the SPI master. the lane edges of this
# testbench come closer than the largest delay, so the delay model is the transport one beside it.
log="$out/tb_adc_train.log"
transport=()
for file in "${primitives[@]}"; do [ "$(basename "$file")" = DELAYF.sv ] || transport+=("$file"); done
transport+=("$root/tests/unit/capture/delayf_transport.sv")
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_adc_train \
  -Mdir "$out/obj_adc_train" "${rtl[@]}" "${transport[@]}" \
  "$root/rtl/shell/tdc.sv" "$root/rtl/shell/group_phase.sv" "$root/rtl/shell/clocking.sv" "$root/rtl/shell/adc_rx.sv" "$root/rtl/shell/spi.sv" \
  "$root/tests/unit/capture/tb_adc_train.sv" > "$log" 2>&1 &&
  timeout 1800 "$out/obj_adc_train/Vtb_adc_train" >> "$log" 2>&1
result tb_adc_train "$log"

exit $failed
