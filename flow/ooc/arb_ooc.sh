#!/usr/bin/env bash
# ============================================================================
# arb_ooc.sh : commit_arbiter synthesis and out-of-context place and route
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/ooc/arb}
seeds=${SEEDS:-"1 2 3 4"}
freq=${FREQ:-120}
budget=${BUDGET:-3500}
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
yosys -q -l "$out/yosys.log" -p "
  read_slang --top commit_arbiter \
    $root/rtl/pkg/cheju_pkg.sv \
    $root/rtl/arb/arb_seg_queue.sv \
    $root/rtl/arb/arb_stats.sv \
    $root/rtl/arb/commit_arbiter.sv
  synth_ecp5 -nowidelut -top commit_arbiter -json $out/commit_arbiter.json
  tee -o $out/utilization.txt stat
"

# ----------------------------------------------------------------------------
# Place and route, one seed per job, at most JOBS at once
# ----------------------------------------------------------------------------
export out freq
printf '%s\n' $seeds | xargs -P "${JOBS:-3}" -I{} sh -c '
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
    --freq "$freq" --seed {} --json "$out/commit_arbiter.json" \
    --report "$out/report_seed{}.json" \
    --log "$out/nextpnr_seed{}.log" > /dev/null 2>&1 || true'

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
# A seed whose log lacks the figure fails the run, and so does a packed
# TRELLIS_COMB count above the budget
status=0
for seed in $seeds; do
  line=$(grep "Max frequency for clock" "$out/nextpnr_seed$seed.log" | tail -n 1 || true)
  echo "seed $seed: ${line:-no frequency reported}"
  case "$line" in *PASS*) ;; *) status=1 ;; esac
done

first=${seeds%% *}
comb=$(grep -m 1 "TRELLIS_COMB:" "$out/nextpnr_seed$first.log" | awk '{print $3}' | cut -d/ -f1 || true)
if [ -z "$comb" ]; then
  echo "TRELLIS_COMB: not reported"
  status=1
elif [ "$comb" -gt "$budget" ]; then
  echo "TRELLIS_COMB: $comb, above the budget of $budget"
  status=1
else
  echo "TRELLIS_COMB: $comb, budget $budget"
fi
exit $status
