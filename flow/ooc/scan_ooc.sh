#!/usr/bin/env bash
# ============================================================================
# scan_ooc.sh : block_scanner synthesis and out-of-context place and route
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/ooc/scan}
seeds=${SEEDS:-"1 2 3"}
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
yosys -q -l "$out/yosys.log" -p "
  read_slang --top block_scanner \
    $root/rtl/pkg/cheju_pkg.sv \
    $root/rtl/scan/scan_prefilter.sv \
    $root/rtl/scan/scan_validator.sv \
    $root/rtl/scan/block_scanner.sv
  synth_ecp5 -top block_scanner -nowidelut -json $out/block_scanner.json
  tee -o $out/utilization.txt stat
"

# ----------------------------------------------------------------------------
# Place and route, one seed per job
# ----------------------------------------------------------------------------
for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
    --freq 120 --seed "$seed" --json "$out/block_scanner.json" \
    --report "$out/report_seed$seed.json" \
    --log "$out/nextpnr_seed$seed.log" > /dev/null 2>&1 &
done
wait

# A seed without a timing line (crash, missing log) fails the script
status=0
for seed in $seeds; do
  line=$(grep "Max frequency for clock" "$out/nextpnr_seed$seed.log" 2>/dev/null | tail -n 1 || true)
  if [ -z "$line" ]; then
    line="no timing result"
    status=1
  fi
  echo "seed $seed: $line"
done
exit $status
