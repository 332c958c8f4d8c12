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

# adc receiver in verilator, plain and interleaved, and the group offset sweep beside them
adc_rx_build() {
  local name=$1 log=$out/$1.log
  shift
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_adc_rx "$@" \
    -Mdir "$out/obj_$name" "${rtl[@]}" "${primitives[@]}" \
    "$root/rtl/shell/tdc.sv" "$root/rtl/shell/group_phase.sv" "$root/rtl/shell/clocking.sv" "$root/rtl/shell/adc_rx.sv" \
    "$root/tests/unit/capture/tb_adc_rx.sv" > "$log" 2>&1 &&
    timeout 900 "$out/obj_$name/Vtb_adc_rx" >> "$log" 2>&1
}

adc_rx_build tb_adc_rx_sweep -DGROUP_SWEEP &
sweep_job=$!
adc_rx_build tb_adc_rx_A
result tb_adc_rx_A "$out/tb_adc_rx_A.log"
adc_rx_build tb_adc_rx_B -DINTERLEAVED
result tb_adc_rx_B "$out/tb_adc_rx_B.log"
wait $sweep_job
result tb_adc_rx_sweep "$out/tb_adc_rx_sweep.log"

# per-lane training with the ADC test pattern, against the SPI master, with the hardware dwell and
# interval, and in a build with short ones for the retries and the training fault
train_build() {
  local name=$1 log=$out/$1.log
  shift
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_adc_train "$@" \
    -Mdir "$out/obj_$name" "${rtl[@]}" "${primitives[@]}" \
    "$root/rtl/shell/tdc.sv" "$root/rtl/shell/group_phase.sv" "$root/rtl/shell/clocking.sv" "$root/rtl/shell/adc_rx.sv" "$root/rtl/shell/spi.sv" \
    "$root/tests/unit/capture/tb_adc_train.sv" > "$log" 2>&1 &&
    timeout 1800 "$out/obj_$name/Vtb_adc_train" >> "$log" 2>&1
}

train_build tb_adc_train &
train_job=$!
train_build tb_adc_retry -DRETRY_CASES &
retry_job=$!
wait $train_job
wait $retry_job
result tb_adc_train "$out/tb_adc_train.log"
result tb_adc_retry "$out/tb_adc_retry.log"

exit $failed
