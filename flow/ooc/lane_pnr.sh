#!/bin/sh
# ============================================================================
# lane_pnr.sh : out-of-context place and route of one lane
# ============================================================================
# Usage: flow/ooc/lane_pnr.sh SEED [SEED ...], from the repository root,
# after yosys has run flow/ooc/lane_synth.ys. Seeds run side by side.
# The exit status is non-zero when any seed fails to route or to meet 120 MHz.

out=build/lane/ooc
test -f $out/inflate_lane.json || { echo "missing $out/inflate_lane.json" >&2; exit 2; }

pids=""
for seed in "$@"; do
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 120 \
    --json $out/inflate_lane.json --seed "$seed" \
    --report $out/report_s$seed.json --detailed-timing-report \
    --log $out/pnr_s$seed.log --quiet &
  pids="$pids $!"
done

status=0
for pid in $pids; do
  wait "$pid" || status=1
done

for seed in "$@"; do
  fmax=$(grep -h "Max frequency for clock" $out/pnr_s$seed.log | tail -1)
  comb=$(grep -h "TRELLIS_COMB:" $out/pnr_s$seed.log | tail -1 | sed 's/.*TRELLIS_COMB: *//')
  echo "seed $seed: ${fmax:-no timing report}"
  echo "seed $seed: TRELLIS_COMB ${comb:-missing}"
  test -n "$fmax" || status=1
  test -n "$comb" || status=1
done
exit $status
