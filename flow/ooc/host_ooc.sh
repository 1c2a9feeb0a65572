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
    $root/rtl/common/bit_sync.sv \
    $root/rtl/common/reset_link.sv \
    $root/rtl/common/async_fifo.sv \
    $root/rtl/common/skid_stage.sv \
    $root/rtl/common/hold_stage.sv \
    $root/rtl/host/host_pads.sv \
    $root/rtl/host/host_crc32.sv \
    $root/rtl/host/host_packer.sv \
    $root/rtl/host/host_bridge.sv \
    $root/rtl/top/host_crossings.sv \
    $root/flow/ooc/host_ooc_wrap.sv
  synth_ecp5 -nowidelut -top host_ooc_wrap -json $out/host_ooc.json
  tee -o $out/utilization.txt stat
"

# ----------------------------------------------------------------------------
# Constraints: the bridge pins of the design, spare bank 2 and 3 pins
# ----------------------------------------------------------------------------
# The output queue FIFO's dec_clk side runs at 120 MHz, a third above
# dec_clk, like the other dec_clk units.
dec_freq=${DEC_FREQ:-120}
{
  echo "FREQUENCY PORT \"host_clk\" $freq MHZ;"
  echo "FREQUENCY PORT \"ooc_dec_clk\" $dec_freq MHZ;"
  grep -E '^(LOCATE COMP|IOBUF PORT) "host_' "$root/constr/cheju.lpf"
  echo 'LOCATE COMP "ooc_dec_clk" SITE "J19";'
  echo 'LOCATE COMP "ooc_in"      SITE "T16";'
  echo 'LOCATE COMP "ooc_out"     SITE "N19";'
  echo 'LOCATE COMP "ooc_dec_out" SITE "P18";'
  for port in ooc_dec_clk ooc_in ooc_out ooc_dec_out; do
    echo "IOBUF PORT \"$port\" IO_TYPE=LVCMOS18;"
  done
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

# A seed whose log lacks either clock fails the run. nextpnr reports every
# clock after placement and again after routing, so the last line of each
# clock is the routed one.
status=0
for seed in $seeds; do
  log="$out/nextpnr_seed$seed.log"
  names=$(grep -oE "Max frequency for clock +'[^']*'" "$log" 2>/dev/null | cut -d"'" -f2 | sort -u || true)
  if [ "$(printf '%s' "$names" | grep -c .)" -ne 2 ]; then
    echo "seed $seed: expected 2 clocks in the timing result"
    status=1
    continue
  fi
  while read -r name; do
    line=$(grep -F "'$name'" "$log" | grep "Max frequency" | tail -n 1)
    echo "seed $seed: ${line#Info: }"
    case "$line" in *PASS*) ;; *) status=1 ;; esac
  done <<< "$names"
done
exit $status
