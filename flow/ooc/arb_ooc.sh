#!/usr/bin/env bash
# ============================================================================
# arb_ooc.sh : commit_arbiter synthesis and out-of-context place and route
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/ooc/arb}
seeds=${SEEDS:-"1 2 3 4"}
freq=${FREQ:-120}
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
yosys -q -l "$out/yosys.log" -p "
  read_slang --top commit_arbiter \
    $root/rtl/pkg/cheju_pkg.sv \
    $root/rtl/arb/arb_seg_queue.sv \
    $root/rtl/arb/commit_arbiter.sv
  synth_ecp5 -nowidelut -top commit_arbiter -json $out/commit_arbiter.json
  tee -o $out/utilization.txt stat
"

# ----------------------------------------------------------------------------
# Place and route, one seed per job
# ----------------------------------------------------------------------------
for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
    --freq "$freq" --seed "$seed" --json "$out/commit_arbiter.json" \
    --report "$out/report_seed$seed.json" \
    --log "$out/nextpnr_seed$seed.log" > /dev/null 2>&1 &
done
wait

# A seed whose log lacks the figure fails the run
status=0
for seed in $seeds; do
  line=$(grep "Max frequency for clock" "$out/nextpnr_seed$seed.log" | tail -n 1 || true)
  echo "seed $seed: ${line:-no frequency reported}"
  case "$line" in *PASS*) ;; *) status=1 ;; esac
done
exit $status
