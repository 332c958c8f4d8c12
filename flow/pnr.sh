#!/usr/bin/env bash
set -euo pipefail

image=$1
seed=$2
out=$3
netlist=$4
shell_json=$5
locks=${6:-}
mkdir -p "$out"

export ETS_ROOT=$(cd "$(dirname "$0")/.." && pwd)
export ETS_IMAGE=$image ETS_OUT=$out ETS_LOCKS=$locks ETS_SHELL_JSON=$shell_json
hooks=$ETS_ROOT/flow/hooks

if [ -n "${ETS_PACK_ONLY:-}" ]; then
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
    --lpf "$ETS_ROOT/constraints/ets.lpf" \
    --json "$netlist" \
    --pre-pack "$hooks/pre_pack.py" \
    --pack-only \
    --log "$out/pack.log" --quiet
  grep -E "Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|EHXPLLL|DCCA|TRELLIS_IO):" "$out/pack.log"
  exit 0
fi

# a run that misses a clock still gets its retiming entries, so the trim map covers every run
status=0
nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --lpf "$ETS_ROOT/constraints/ets.lpf" \
  --json "$netlist" \
  --placer static --seed "$seed" \
  --pre-pack "$hooks/pre_pack.py" \
  --pre-place "$hooks/pre_place.py" \
  --pre-route "$hooks/pre_route.py" \
  --post-route "$hooks/post_route.py" \
  --report "$out/report.json" --detailed-timing-report \
  --sdf "$out/ets.sdf" \
  --placed-svg "$out/placed.svg" \
  --textcfg "$out/ets.config" \
  --log "$out/pnr.log" --quiet || status=$?

# first retiming register of every capture cell, from the sdf that nextpnr has just written
if [ -f "$out/ets.sdf" ]; then
  python3 "$ETS_ROOT/flow/retiming.py" "$out" > "$out/retiming.txt" || { cat "$out/retiming.txt"; exit 1; }
fi
[ "$status" -eq 0 ] || exit "$status"

ecppack --compress "$out/ets.config" "$out/ets.bit"
