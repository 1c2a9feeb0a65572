#!/usr/bin/env bash
# ============================================================================
# mac_ooc.sh : receive and transmit MAC timing runs
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/mac/ooc}
seeds=${SEEDS:-"1 2 3 4"}
rx_freq=${RX_FREQ:-166.67}
mem_freq=${MEM_FREQ:-177.78}
tx_freq=${TX_FREQ:-166.67}
mkdir -p "$out"

rtl=$root/rtl
rx_sources="$rtl/pkg/cheju_pkg.sv $rtl/common/reset_sync.sv $rtl/common/bit_sync.sv $rtl/common/reset_link.sv $rtl/common/word_cdc.sv"
rx_sources+=" $rtl/mac/mac_crc32_byte.sv $rtl/mac/mac_ddr_in.sv $rtl/mac/mac_frame_buffer.sv"
rx_sources+=" $rtl/mac/mac_rx_frame.sv $rtl/mac/mac_fb_reader.sv $rtl/mac/mac_framing.sv"
rx_sources+=" $rtl/mac/mac_link_watchdog.sv $rtl/mac/mac_mdio.sv $rtl/mac/mac_regs.sv $rtl/mac/mac_rx_unit.sv"
tx_sources="$rtl/pkg/cheju_pkg.sv $rtl/mac/mac_crc32_byte.sv $rtl/mac/mac_ddr_out.sv"
tx_sources+=" $rtl/mac/mac_tx_unit.sv"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Each unit sits in a wrapper that keeps its RGMII pins and reaches the other
# ports through a shift register, so the DDR cells land in real I/O cells.
yosys -q -l "$out/rx_yosys.log" -p "
  read_slang -D SYNTHESIS --empty-blackboxes --top mac_rx_ooc_wrap \
    $root/flow/ecp5_prims.sv $rx_sources $root/flow/ooc/mac_rx_ooc_wrap.sv
  synth_ecp5 -top mac_rx_ooc_wrap -json $out/mac_rx.json
  tee -o $out/rx_utilization.txt stat
"

yosys -q -l "$out/tx_yosys.log" -p "
  read_slang -D SYNTHESIS --empty-blackboxes --top mac_tx_ooc_wrap \
    $root/flow/ecp5_prims.sv $tx_sources $root/flow/ooc/mac_tx_ooc_wrap.sv
  synth_ecp5 -top mac_tx_ooc_wrap -json $out/mac_tx.json
  tee -o $out/tx_utilization.txt stat
"

# ----------------------------------------------------------------------------
# Constraints: the RGMII pins of the design, a third over each clock
# ----------------------------------------------------------------------------
{
  echo "FREQUENCY PORT \"rgmii_rxc\"   $rx_freq MHZ;"
  echo "FREQUENCY PORT \"ooc_mem_clk\" $mem_freq MHZ;"
  grep -E '^(LOCATE COMP|IOBUF PORT) "rgmii_rx' "$root/constr/cheju.lpf"
  echo 'LOCATE COMP "ooc_mem_clk" SITE "A4";'
  echo 'LOCATE COMP "ooc_in"      SITE "A12";'
  echo 'LOCATE COMP "ooc_out"     SITE "A13";'
  echo 'IOBUF PORT "ooc_mem_clk"  IO_TYPE=LVCMOS33;'
  echo 'IOBUF PORT "ooc_in"       IO_TYPE=LVCMOS33;'
  echo 'IOBUF PORT "ooc_out"      IO_TYPE=LVCMOS33;'
} > "$out/mac_rx.lpf"

{
  echo "FREQUENCY PORT \"ooc_tx_clk\" $tx_freq MHZ;"
  grep -E '^(LOCATE COMP|IOBUF PORT) "rgmii_tx' "$root/constr/cheju.lpf"
  echo 'LOCATE COMP "ooc_tx_clk" SITE "A4";'
  echo 'LOCATE COMP "ooc_in"     SITE "A12";'
  echo 'LOCATE COMP "ooc_out"    SITE "A13";'
  echo 'IOBUF PORT "ooc_tx_clk"  IO_TYPE=LVCMOS33;'
  echo 'IOBUF PORT "ooc_in"      IO_TYPE=LVCMOS33;'
  echo 'IOBUF PORT "ooc_out"     IO_TYPE=LVCMOS33;'
} > "$out/mac_tx.lpf"

# ----------------------------------------------------------------------------
# Place and route, one seed per job
# ----------------------------------------------------------------------------
jobs=${JOBS:-2}
for unit in mac_rx mac_tx; do
  for seed in $seeds; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n || true; done
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
      --lpf "$out/$unit.lpf" --seed "$seed" --json "$out/$unit.json" \
      --report "$out/${unit}_report_seed$seed.json" \
      --log "$out/${unit}_seed$seed.log" > /dev/null 2>&1 &
  done
done
wait

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
# A missing log line is a failure, as is a clock below its target or a pin
# register left in the fabric.
status=0
for unit in mac_rx mac_tx; do
  for seed in $seeds; do
    log="$out/${unit}_seed$seed.log"
    lines=$(grep "Max frequency for clock" "$log" 2>/dev/null || true)
    if [ -z "$lines" ]; then
      echo "$unit seed $seed: no timing result"
      status=1
      continue
    fi
    # The last report is the routed one, one line per clock
    clocks=$(grep -c "Max frequency for clock" "$log")
    [ "$unit" = mac_rx ] && want=2 || want=1
    echo "$lines" | tail -n "$want" | while read -r line; do
      echo "$unit seed $seed: ${line#Info: }"
    done
    if echo "$lines" | tail -n "$want" | grep -q FAIL; then
      status=1
    fi
    if [ "$clocks" -lt "$want" ]; then
      echo "$unit seed $seed: expected $want clocks"
      status=1
    fi
  done
done

# RGMII receive is five IDDRX1F, transmit six ODDRX1F
for pair in mac_rx:IDDRX1F:5 mac_tx:ODDRX1F:6; do
  unit=${pair%%:*}
  rest=${pair#*:}
  cell=${rest%%:*}
  want=${rest#*:}
  got=$(awk -v cell="$cell" '$2 == cell {print $1; exit}' "$out/${unit#mac_}_utilization.txt")
  echo "$unit: ${got:-0} $cell cells"
  if [ "${got:-0}" -ne "$want" ]; then
    echo "$unit: expected $want $cell cells"
    status=1
  fi
done

exit $status
