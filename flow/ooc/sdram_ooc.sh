#!/usr/bin/env bash
# ============================================================================
# sdram_ooc.sh : SDRAM controller and staging DMA timing runs
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/sdram/ooc}
seeds=${SEEDS:-"1 2 3 4"}
freq=${FREQ:-177.78}
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The DMA and the controller core are timed out of context. nextpnr has no
# I/O cells there, so the controller uses the plain-register stand-in for
# sdram_pins. A third run places both units together on the SDRAM pins of
# the design with the crossing FIFOs that sit beside the DMA, which times the
# paths between them and checks that each pin register packs into its I/O
# cell. The FIFOs' dec_clk and host_clk sides run at a third above their
# clocks, like the units on those clocks.
yosys -q -l "$out/dma_yosys.log" -p "
  read_slang --top staging_dma \
    $root/rtl/pkg/cheju_pkg.sv \
    $root/rtl/sdram/staging_fifo.sv \
    $root/rtl/sdram/staging_dma.sv
  synth_ecp5 -nowidelut -top staging_dma -json $out/staging_dma.json
  tee -o $out/dma_utilization.txt stat
"

yosys -q -l "$out/ctrl_yosys.log" -p "
  read_slang --no-synthesis-define --top sdram_ctrl \
    $root/flow/ooc/sdram_ooc_pins.sv \
    $root/rtl/sdram/sdram_ctrl.sv
  synth_ecp5 -nowidelut -top sdram_ctrl -json $out/sdram_ctrl.json
  tee -o $out/ctrl_utilization.txt stat
"

yosys -q -l "$out/pins_yosys.log" -p "
  read_slang -D SYNTHESIS --empty-blackboxes --top sdram_ooc_wrap \
    $root/flow/ecp5_prims.sv \
    $root/rtl/pkg/cheju_pkg.sv \
    $root/rtl/sdram/staging_fifo.sv \
    $root/rtl/sdram/staging_dma.sv \
    $root/rtl/sdram/sdram_pins.sv \
    $root/rtl/sdram/sdram_ctrl.sv \
    $root/rtl/common/reset_sync.sv \
    $root/rtl/common/bit_sync.sv \
    $root/rtl/common/reset_link.sv \
    $root/rtl/common/async_fifo.sv \
    $root/rtl/common/pipe_stage.sv \
    $root/rtl/common/skid_stage.sv \
    $root/rtl/common/hold_stage.sv \
    $root/rtl/top/dma_crossings.sv \
    $root/flow/ooc/sdram_ooc_wrap.sv
  synth_ecp5 -nowidelut -top sdram_ooc_wrap -json $out/sdram_pins.json
  tee -o $out/pins_utilization.txt stat
"

# ----------------------------------------------------------------------------
# Constraints for the pinned run: the SDRAM pins of the design
# ----------------------------------------------------------------------------
dec_freq=${DEC_FREQ:-120}
host_freq=${HOST_FREQ:-133}
{
  echo "FREQUENCY PORT \"ooc_clk\" $freq MHZ;"
  echo "FREQUENCY PORT \"ooc_dec_clk\" $dec_freq MHZ;"
  echo "FREQUENCY PORT \"ooc_host_clk\" $host_freq MHZ;"
  grep -E '^(LOCATE COMP|IOBUF PORT) "sdram_' "$root/constr/cheju.lpf" | grep -v '"sdram_clk"'
  echo 'LOCATE COMP "ooc_clk"      SITE "A4";'
  echo 'LOCATE COMP "ooc_dec_clk"  SITE "P3";'
  echo 'LOCATE COMP "ooc_host_clk" SITE "P4";'
  echo 'LOCATE COMP "ooc_in"       SITE "L1";'
  echo 'LOCATE COMP "ooc_out"      SITE "N1";'
  echo 'LOCATE COMP "ooc_dec_out"  SITE "P1";'
  echo 'LOCATE COMP "ooc_host_out" SITE "P2";'
  for port in ooc_clk ooc_dec_clk ooc_host_clk ooc_in ooc_out ooc_dec_out ooc_host_out; do
    echo "IOBUF PORT \"$port\" IO_TYPE=LVCMOS33;"
  done
} > "$out/sdram_pins.lpf"

# ----------------------------------------------------------------------------
# Place and route, one seed per job, at most four jobs
# ----------------------------------------------------------------------------
for unit in staging_dma sdram_ctrl; do
  for seed in $seeds; do
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
      --freq "$freq" --seed "$seed" --json "$out/$unit.json" \
      --report "$out/${unit}_report_seed$seed.json" \
      --log "$out/${unit}_seed$seed.log" > /dev/null 2>&1 &
  done
  wait
done

for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
    --lpf "$out/sdram_pins.lpf" --freq "$freq" --seed "$seed" \
    --json "$out/sdram_pins.json" --report "$out/sdram_pins_report_seed$seed.json" \
    --log "$out/sdram_pins_seed$seed.log" > /dev/null 2>&1 &
done
wait

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
# A missing log line is a failure, as is a clock below the target or a pin
# register left in the fabric. nextpnr reports every clock after placement
# and again after routing, so the last line of each clock is the routed one.
status=0
for unit in staging_dma sdram_ctrl sdram_pins; do
  clocks=1
  [ "$unit" = sdram_pins ] && clocks=3
  for seed in $seeds; do
    log="$out/${unit}_seed$seed.log"
    names=$(grep -oE "Max frequency for clock +'[^']*'" "$log" 2>/dev/null | cut -d"'" -f2 | sort -u || true)
    if [ "$(printf '%s' "$names" | grep -c .)" -ne "$clocks" ]; then
      echo "$unit seed $seed: expected $clocks clocks in the timing result"
      status=1
      continue
    fi
    while read -r name; do
      line=$(grep -F "'$name'" "$log" | grep "Max frequency" | tail -n 1)
      echo "$unit seed $seed: ${line#Info: }"
      case "$line" in *PASS*) ;; *) status=1 ;; esac
    done <<< "$names"
  done
done

first=${seeds%% *}
iologic=$(grep -c "IOLOGIC component" "$out/sdram_pins_seed$first.log" 2>/dev/null || true)
packed=$(grep -E "^Info:[[:space:]]+IOLOGIC:" "$out/sdram_pins_seed$first.log" 2>/dev/null | head -n 1 || true)
echo "sdram_pins: ${iologic:-no} I/O cells with registers, ${packed#Info: }"
if [ "${iologic:-0}" -ne 55 ]; then
  echo "sdram_pins: expected 55 I/O cells with registers"
  status=1
fi

exit $status
