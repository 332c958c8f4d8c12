#!/usr/bin/env bash
# usage: tests/unit/cal/run.sh [BUILD_DIR] [VECTOR_FILE]
# without a vector file, vectors.py writes its own
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/unit-cal}
mkdir -p "$out"
export TMPDIR=/tmp

for tool in iverilog vvp verilator python3; do
  command -v "$tool" >/dev/null || { echo "FAIL $tool not found"; exit 1; }
done

failed=0

result() {
  local name=$1 log=$2
  # an assertion that fails under icarus prints ERROR and lets the test run on
  if grep -q "^PASS" "$log" && ! grep -q "^FAIL\|^ERROR\|^%Error" "$log"; then
    echo "PASS $name"
  else
    echo "FAIL $name, see $log"
    failed=1
  fi
}

# the test's own rounds, and those of model.calibration once it is in the tree, each checked
# against the script's own arithmetic first
vector_files=()
if [ -n "${2:-}" ]; then
  vector_files+=("$2")
else
  python3 "$root/tests/unit/cal/vectors.py" "$out/vectors.txt" > "$out/vectors.log" 2>&1 || {
    echo "FAIL vectors, see $out/vectors.log"; exit 1; }
  vector_files+=("$out/vectors.txt")
  if [ -f "$root/model/calibration.py" ]; then
    rm -rf "$out/model_vectors"
    (cd "$root" && PYTHONPATH="$root" python3 -m model.calibration vectors "$out/model_vectors") \
      > "$out/model_vectors.log" 2>&1 &&
      python3 "$root/tests/unit/cal/vectors.py" "$out/model_vectors.txt" --from-model "$out/model_vectors" \
      >> "$out/model_vectors.log" 2>&1 || { echo "FAIL model vectors, see $out/model_vectors.log"; exit 1; }
    vector_files+=("$out/model_vectors.txt")
  else
    echo "model/calibration.py is not in this tree, so only the test's own vectors run"
  fi
fi

rtl=("$root/rtl/cdc/ets_sync.sv" "$root/rtl/shell/cal_engine.sv")
tb="$root/tests/unit/cal/tb_cal_engine.sv"

for vectors in "${vector_files[@]}"; do
  name=$(basename "$vectors" .txt)
  # the model's reference sequence runs with the model's vectors
  sequence=()
  if [ "$name" = model_vectors ]; then
    [ -f "$out/model_vectors/reference.txt" ] || { echo "FAIL no reference sequence in $out/model_vectors"; exit 1; }
    sequence=(+sequence="$out/model_vectors/reference.txt")
  fi

  # engine in icarus, the testbench first so that its timescale reaches the design
  log="$out/tb_cal_engine_icarus_$name.log"
  iverilog -g2012 -o "$out/tb_cal_engine.vvp" "$tb" "${rtl[@]}" > "$log" 2>&1 &&
    timeout 900 vvp -n "$out/tb_cal_engine.vvp" +vectors="$vectors" "${sequence[@]}" >> "$log" 2>&1
  result "tb_cal_engine_icarus $name" "$log"

  # engine in verilator
  log="$out/tb_cal_engine_verilator_$name.log"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_cal_engine \
    -Mdir "$out/obj_cal_engine" "$tb" "${rtl[@]}" > "$log" 2>&1 &&
    timeout 900 "$out/obj_cal_engine/Vtb_cal_engine" +vectors="$vectors" "${sequence[@]}" >> "$log" 2>&1
  result "tb_cal_engine_verilator $name" "$log"
done

# trigger unit: round histograms, core_clk tables and shadow loads
trigger=("$root/rtl/pkg/ets_pkg.sv" "$root"/rtl/cdc/*.sv "$root/rtl/shell/tdc.sv" "$root/rtl/shell/group_phase.sv" "$root/rtl/shell/trigger.sv")
tb="$root/tests/unit/cal/tb_trigger_cal.sv"

log="$out/tb_trigger_cal_icarus.log"
iverilog -g2012 -o "$out/tb_trigger_cal.vvp" "$tb" "${trigger[@]}" > "$log" 2>&1 &&
  timeout 900 vvp -n "$out/tb_trigger_cal.vvp" >> "$log" 2>&1
result tb_trigger_cal_icarus "$log"

log="$out/tb_trigger_cal_verilator.log"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_trigger_cal \
  -Mdir "$out/obj_trigger_cal" "$tb" "${trigger[@]}" > "$log" 2>&1 &&
  timeout 900 "$out/obj_trigger_cal/Vtb_trigger_cal" >> "$log" 2>&1
result tb_trigger_cal_verilator "$log"

# engine and trigger unit together: a k 8 round of real edges to a loaded table
path=("$root/rtl/pkg/ets_pkg.sv" "$root"/rtl/cdc/*.sv "$root/rtl/shell/tdc.sv" "$root/rtl/shell/group_phase.sv" "$root/rtl/shell/trigger.sv"
      "$root/rtl/shell/cal_engine.sv")
tb="$root/tests/unit/cal/tb_cal_path.sv"

log="$out/tb_cal_path_icarus.log"
iverilog -g2012 -o "$out/tb_cal_path.vvp" "$tb" "${path[@]}" > "$log" 2>&1 &&
  timeout 900 vvp -n "$out/tb_cal_path.vvp" >> "$log" 2>&1
result tb_cal_path_icarus "$log"

log="$out/tb_cal_path_verilator.log"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_cal_path \
  -Mdir "$out/obj_cal_path" "$tb" "${path[@]}" > "$log" 2>&1 &&
  timeout 900 "$out/obj_cal_path/Vtb_cal_path" >> "$log" 2>&1
result tb_cal_path_verilator "$log"

exit $failed
