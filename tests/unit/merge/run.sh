#!/usr/bin/env bash
# usage: tests/unit/merge/run.sh [BUILD_DIR]
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=${1:-build/unit/merge}
mkdir -p "$out"

for tool in verilator iverilog vvp; do
  command -v "$tool" >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

# a run passes only on its own PASS line
run_verilator() {
  local variant=$1 top=$2; shift 2
  local dir="$out/verilator_${top}_$variant"
  mkdir -p "$dir"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --Mdir "$dir" --top-module "$top" \
    rtl/pkg/ets_pkg.sv "rtl/variant/variant_$variant.sv" "$@" -o "$top" > "$dir/build.log" 2>&1 ||
    { tail -20 "$dir/build.log"; echo "FAIL: $top ($variant) did not build"; exit 1; }
  timeout 600 "$dir/$top" > "$dir/run.log" 2>&1 || true
  grep -q "^PASS $top\$" "$dir/run.log" || { tail -20 "$dir/run.log"; echo "FAIL: $top variant $variant, Verilator"; exit 1; }
  echo "pass: $top variant $variant, Verilator"
}

run_icarus() {
  local variant=$1 top=$2; shift 2
  local dir="$out/icarus_${top}_$variant"
  mkdir -p "$dir"
  iverilog -g2012 -s "$top" -o "$dir/$top.vvp" rtl/pkg/ets_pkg.sv "rtl/variant/variant_$variant.sv" "$@" \
    > "$dir/build.log" 2>&1 || { tail -20 "$dir/build.log"; echo "FAIL: $top ($variant) did not build"; exit 1; }
  timeout 600 vvp -n "$dir/$top.vvp" > "$dir/run.log" 2>&1 || true
  grep -q "^PASS $top\$" "$dir/run.log" || { tail -20 "$dir/run.log"; echo "FAIL: $top variant $variant, Icarus"; exit 1; }
  echo "pass: $top variant $variant, Icarus"
}

for variant in a b; do
  run_verilator "$variant" merger_tb rtl/core/merger.sv tests/unit/merge/merger_tb.sv
  run_icarus    "$variant" merger_tb rtl/core/merger.sv tests/unit/merge/merger_tb.sv
  run_verilator "$variant" frame_builder_tb rtl/core/frame_builder.sv tests/unit/merge/frame_builder_tb.sv
  run_icarus    "$variant" frame_builder_tb rtl/core/frame_builder.sv tests/unit/merge/frame_builder_tb.sv
  run_verilator "$variant" core_regs_tb rtl/core/core_regs.sv tests/unit/merge/core_regs_tb.sv
  run_icarus    "$variant" core_regs_tb rtl/core/core_regs.sv tests/unit/merge/core_regs_tb.sv
  run_verilator "$variant" core_tb rtl/cdc/*.sv rtl/core/*.sv tests/unit/merge/core_tb.sv
done
