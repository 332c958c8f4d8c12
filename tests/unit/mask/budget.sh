#!/usr/bin/env bash
# usage: tests/unit/mask/budget.sh [BUILD_DIR] [MASK_TEST_FILE]
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=${1:-build/unit/mask/budget}
unit=${2:-rtl/core/mask_test.sv}
mkdir -p "$out"
export TMPDIR=/tmp

command -v yosys >/dev/null || { echo "FAIL: yosys not found"; exit 1; }
test -f "$unit" || { echo "FAIL: $unit not found"; exit 1; }

# the core without the unit gets a stub with the same ports and constant outputs
awk '{print} /^\);$/ {exit}' "$unit" > "$out/mask_stub.sv"
cat >> "$out/mask_stub.sv" <<'EOF'
  assign reg_ack   = 1'b0;
  assign reg_error = 1'b0;
  assign reg_rdata = '0;
  assign failures  = '0;
endmodule
EOF

core=(rtl/cdc/ets_async_fifo.sv rtl/cdc/ets_pulse_sync.sv rtl/cdc/ets_reset_sync.sv rtl/cdc/ets_sync.sv
      rtl/core/accumulator.sv rtl/core/acquire.sv rtl/core/sequencer.sv rtl/core/merger.sv
      rtl/core/core_regs.sv rtl/core/frame_builder.sv rtl/core/core.sv)

# a LUT here is a LUT4, a CCU2C holds two and a distributed RAM cell four
synth() {
  local name=$1 variant=$2 top=$3; shift 3
  yosys -q -l "$out/$name.log" -p "read_slang -D SYNTHESIS rtl/pkg/ets_pkg.sv rtl/variant/variant_$variant.sv $* \
    --top $top; synth_ecp5 -nowidelut -top $top; tee -q -o $out/$name.stat stat" > /dev/null 2>&1 ||
    { echo "FAIL: synthesis of $name, see $out/$name.log" >&2; return 1; }
  awk '$2 == "LUT4" {l += $1} $2 == "CCU2C" {l += 2 * $1} $2 == "TRELLIS_DPR16X4" {l += 4 * $1}
       END {if (l == "") exit 1; print l}' "$out/$name.stat" > "$out/$name.luts" ||
    { echo "FAIL: no cell counts in $out/$name.stat" >&2; return 1; }
}

variant_runs() {
  local variant=$1
  synth "merger_$variant" "$variant" ets_merger rtl/core/merger.sv &&
  synth "without_$variant" "$variant" ets_core "${core[@]}" "$out/mask_stub.sv" &&
  synth "with_$variant" "$variant" ets_core "${core[@]}" "$unit"
}

rm -f "$out"/*.luts
variant_runs a & first=$!
variant_runs b & second=$!
wait $first || exit 1
wait $second || exit 1

status=0
printf "%-8s %10s %10s %10s %10s %10s\n" variant mergers limit without with added
for variant in a b; do
  channels=$([ $variant = a ] && echo 4 || echo 2)
  mergers=$((channels * $(cat "$out/merger_$variant.luts")))
  without=$(cat "$out/without_$variant.luts")
  with=$(cat "$out/with_$variant.luts")
  limit=$((mergers / 10))
  added=$((with - without))
  printf "%-8s %10d %10d %10d %10d %10d\n" "$variant" "$mergers" "$limit" "$without" "$with" "$added"
  if [ "$added" -gt "$limit" ] || [ "$added" -le 0 ]; then
    echo "FAIL: variant $variant adds $added LUTs against a limit of $limit"
    status=1
  fi
done
[ $status -eq 0 ] && echo "pass: the mask test adds less than a tenth of the mergers in both variants"
exit $status
