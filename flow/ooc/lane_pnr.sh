#!/bin/sh
# ============================================================================
# lane_pnr.sh : out-of-context place and route of one lane
# ============================================================================
# Usage: flow/ooc/lane_pnr.sh [-r REGION] SEED [SEED ...], from the repository
# root, after yosys has run flow/ooc/lane_synth.ys. Seeds run side by side.
# With -r every cell is held inside that floorplan region, and the symbol
# loop in a box of its own, by flow/ooc/lane_region.py (REGION_SCRIPT names
# another script). The exit status is non-zero when any seed fails to route,
# misses 120 MHz or leaves a figure out of its log.

region=""
if [ "$1" = "-r" ]; then
  region=$2
  shift 2
fi

out=build/lane/ooc
test -f $out/inflate_lane.json || { echo "missing $out/inflate_lane.json" >&2; exit 2; }

place=""
if [ -n "$region" ]; then
  script=${REGION_SCRIPT:-flow/ooc/lane_region.py}
  test -f "$script" || { echo "missing $script" >&2; exit 2; }
  place="--pre-place $script"
  out=$out/$region
  mkdir -p $out
  export FLOORPLAN_REGION=$region
fi

pids=""
for seed in "$@"; do
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 120 \
    --json build/lane/ooc/inflate_lane.json --seed "$seed" $place \
    --report $out/report_s$seed.json --detailed-timing-report \
    --log $out/pnr_s$seed.log --quiet >$out/place_s$seed.txt 2>&1 &
  pids="$pids $!"
done

status=0
for pid in $pids; do
  wait "$pid" || status=1
done

for seed in "$@"; do
  fmax=$(grep -h "Max frequency for clock" $out/pnr_s$seed.log | tail -1)
  comb=$(grep -h "TRELLIS_COMB:" $out/pnr_s$seed.log | tail -1 | sed 's/.*TRELLIS_COMB: *//')
  echo "seed $seed ${region:+($region) }: ${fmax:-no timing report}"
  echo "seed $seed ${region:+($region) }: TRELLIS_COMB ${comb:-missing}"
  test -n "$fmax" || status=1
  test -n "$comb" || status=1
  if [ -n "$region" ]; then
    fill=$(sed -n '/^floorplan:/,/unconstrained/p' $out/place_s$seed.txt | grep "^  $region")
    echo "${fill:-seed $seed ($region): no floorplan report}" | sed "s/^ */seed $seed: /"
    test -n "$fill" || status=1
  fi
done
exit $status
