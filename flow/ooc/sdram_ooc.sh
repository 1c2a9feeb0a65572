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
# the design, which times the paths between them and checks that each pin
# register packs into its I/O cell.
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
    $root/flow/ooc/sdram_ooc_wrap.sv
  synth_ecp5 -nowidelut -top sdram_ooc_wrap -json $out/sdram_pins.json
  tee -o $out/pins_utilization.txt stat
"

# ----------------------------------------------------------------------------
# Constraints for the pinned run: the SDRAM pins of the design
# ----------------------------------------------------------------------------
{
  echo "FREQUENCY PORT \"ooc_clk\" $freq MHZ;"
  grep -E '^(LOCATE COMP|IOBUF PORT) "sdram_' "$root/constr/cheju.lpf" | grep -v '"sdram_clk"'
  echo 'LOCATE COMP "ooc_clk" SITE "A4";'
  echo 'LOCATE COMP "ooc_in"  SITE "L1";'
  echo 'LOCATE COMP "ooc_out" SITE "N1";'
  echo 'IOBUF PORT "ooc_clk" IO_TYPE=LVCMOS33;'
  echo 'IOBUF PORT "ooc_in"  IO_TYPE=LVCMOS33;'
  echo 'IOBUF PORT "ooc_out" IO_TYPE=LVCMOS33;'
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
# register left in the fabric.
status=0
for unit in staging_dma sdram_ctrl sdram_pins; do
  for seed in $seeds; do
    line=$(grep "Max frequency for clock" "$out/${unit}_seed$seed.log" | tail -n 1 || true)
    if [ -z "$line" ]; then
      echo "$unit seed $seed: no timing result"
      status=1
    else
      echo "$unit seed $seed: ${line#Info: }"
      case "$line" in *PASS*) ;; *) status=1 ;; esac
    fi
  done
done

iologic=$(grep -c "IOLOGIC component" "$out/sdram_pins_seed1.log" || true)
packed=$(grep -E "^Info:[[:space:]]+IOLOGIC:" "$out/sdram_pins_seed1.log" | head -n 1 || true)
echo "sdram_pins: $iologic I/O cells with registers, ${packed#Info: }"
if [ "$iologic" -ne 55 ]; then
  echo "sdram_pins: expected 55 I/O cells with registers"
  status=1
fi

exit $status
