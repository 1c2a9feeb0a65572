#!/usr/bin/env bash
# ============================================================================
# host_ooc.sh : host_bridge synthesis and place and route on its pins
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/ooc/host}
seeds=${SEEDS:-"1 2 3 4"}
freq=${FREQ:-133}
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
yosys -q -l "$out/yosys.log" -p "
  read_slang -D SYNTHESIS --empty-blackboxes --top host_ooc_wrap \
    $root/flow/ecp5_prims.sv \
    $root/rtl/pkg/cheju_pkg.sv \
    $root/rtl/common/reset_sync.sv \
    $root/rtl/host/host_pads.sv \
    $root/rtl/host/host_crc32.sv \
    $root/rtl/host/host_packer.sv \
    $root/rtl/host/host_bridge.sv \
    $root/flow/ooc/host_ooc_wrap.sv
  synth_ecp5 -nowidelut -top host_ooc_wrap -json $out/host_ooc.json
  tee -o $out/utilization.txt stat
"

# ----------------------------------------------------------------------------
# Constraints: the bridge pins of the design, two spare bank 3 pins
# ----------------------------------------------------------------------------
{
  echo "FREQUENCY PORT \"host_clk\" $freq MHZ;"
  grep -E '^(LOCATE COMP|IOBUF PORT) "host_' "$root/constr/cheju.lpf"
  echo 'LOCATE COMP "ooc_in"  SITE "T16";'
  echo 'LOCATE COMP "ooc_out" SITE "N19";'
  echo 'IOBUF PORT "ooc_in"  IO_TYPE=LVCMOS18;'
  echo 'IOBUF PORT "ooc_out" IO_TYPE=LVCMOS18;'
} > "$out/host_ooc.lpf"

# ----------------------------------------------------------------------------
# Place and route, one seed per job
# ----------------------------------------------------------------------------
for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
    --lpf "$out/host_ooc.lpf" --freq "$freq" --seed "$seed" \
    --json "$out/host_ooc.json" --report "$out/report_seed$seed.json" \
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
