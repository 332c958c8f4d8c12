#!/usr/bin/env bash
# usage: tests/unit/mask/run.sh [BUILD_DIR]
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=${1:-build/unit/mask}
mkdir -p "$out"

for tool in verilator iverilog vvp; do
  command -v "$tool" >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

sources=(rtl/core/mask_test.sv rtl/core/frame_builder.sv tests/unit/mask/mask_tb.sv)

# a run passes only on its own PASS line
for variant in a b; do
  dir="$out/verilator_$variant"
  mkdir -p "$dir"
  # Split functions are turned off because Verilator then refers to a fork's local variable from
  # outside the function that declares it, and the C++ build fails.
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 --output-split-cfuncs 0 \
    --Mdir "$dir" --top-module mask_tb \
    rtl/pkg/ets_pkg.sv "rtl/variant/variant_$variant.sv" "${sources[@]}" -o mask_tb > "$dir/build.log" 2>&1 ||
    { tail -20 "$dir/build.log"; echo "FAIL: mask_tb ($variant) did not build in Verilator"; exit 1; }
  timeout 600 "$dir/mask_tb" > "$dir/run.log" 2>&1 || true
  grep -q "^PASS mask_tb\$" "$dir/run.log" || { tail -20 "$dir/run.log"; echo "FAIL: mask_tb variant $variant, Verilator"; exit 1; }
  echo "pass: mask_tb variant $variant, Verilator"

  dir="$out/icarus_$variant"
  mkdir -p "$dir"
  iverilog -g2012 -s mask_tb -o "$dir/mask_tb.vvp" rtl/pkg/ets_pkg.sv "rtl/variant/variant_$variant.sv" "${sources[@]}" \
    > "$dir/build.log" 2>&1 || { tail -20 "$dir/build.log"; echo "FAIL: mask_tb ($variant) did not build in Icarus"; exit 1; }
  timeout 600 vvp -n "$dir/mask_tb.vvp" > "$dir/run.log" 2>&1 || true
  grep -q "^PASS mask_tb\$" "$dir/run.log" || { tail -20 "$dir/run.log"; echo "FAIL: mask_tb variant $variant, Icarus"; exit 1; }
  echo "pass: mask_tb variant $variant, Icarus"
done
