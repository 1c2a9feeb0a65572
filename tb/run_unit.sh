#!/usr/bin/env bash
# ============================================================================
# run_unit.sh : build and run every unit testbench
# ============================================================================
# Usage: tb/run_unit.sh [name ...]     (default: all)
# A testbench that does not build, crashes, times out or prints no closing
# count is counted as one failure.

set -u
ROOT=$(cd "$(dirname "$0")/.." && pwd)
OUT=$ROOT/build/verif/unit
JOBS=${JOBS:-4}
mkdir -p "$OUT"
START_STAMP=$(mktemp)

RTL=$ROOT/rtl
PKG=$RTL/pkg/cheju_pkg.sv
COMMON="$RTL/common/reset_sync.sv $RTL/common/bit_sync.sv $RTL/common/reset_link.sv $RTL/common/async_fifo.sv $RTL/common/word_cdc.sv $RTL/common/reg_cdc.sv"
UNIT=$ROOT/tests/unit
CFLAGS="-I$ROOT/tb/common -I$ROOT/tb/models -O1 -std=c++17"

TOTAL_PASS=0
TOTAL_FAIL=0
SUMMARY=()

# ----------------------------------------------------------------------------
# Build and run helpers
# ----------------------------------------------------------------------------
# build NAME TOP "VERILATOR ARGS" CPP SOURCES...
build() {
  local name=$1 top=$2 vargs=$3 cpp=$4
  shift 4
  local dir=$OUT/$name
  mkdir -p "$dir"
  # shellcheck disable=SC2086
  verilator --cc --exe --build -j "$JOBS" -O2 --x-assign unique --x-initial unique \
    -Wno-fatal -Wno-lint -Wno-style --top-module "$top" $vargs \
    -CFLAGS "$CFLAGS" -Mdir "$dir/obj" -o "$dir/$name" "$cpp" "$@" \
    >"$dir/build.log" 2>&1
}

# build_sv NAME TOP SOURCES...   (SystemVerilog testbench with its own timing)
build_sv() {
  local name=$1 top=$2
  shift 2
  local dir=$OUT/$name
  mkdir -p "$dir"
  verilator --binary --timing -j "$JOBS" -O2 -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
    -Mdir "$dir/obj" -o "$dir/$name" "$@" >"$dir/build.log" 2>&1
}

# run NAME TIMEOUT_S ARGS...   (BIN names another testbench's build)
run() {
  local name=$1 limit=$2
  shift 2
  local bin=${BIN:-$name}
  local dir=$OUT/$name
  local exe=$OUT/$bin/$bin
  local start=$SECONDS
  mkdir -p "$dir"
  if [ ! -x "$exe" ]; then
    echo "FAIL $name: did not build (see $OUT/$bin/build.log)"
    grep -m 5 -E '%Error|error:' "$OUT/$bin/build.log" | sed 's/^/    /'
    TOTAL_FAIL=$((TOTAL_FAIL + 1))
    SUMMARY+=("$name: build failed")
    return
  fi
  (cd "$dir" && timeout "$limit" "$exe" "$@" +verilator+seed+1 +verilator+rand+reset+2) >"$dir/run.log" 2>&1
  local rc=$?
  local line
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$dir/run.log" | tail -1)
  local secs=$((SECONDS - start))
  if [ -z "$line" ]; then
    echo "FAIL $name: no closing count (exit $rc, see $dir/run.log)"
    tail -3 "$dir/run.log" | sed 's/^/    /'
    TOTAL_FAIL=$((TOTAL_FAIL + 1))
    SUMMARY+=("$name: no result, exit $rc, ${secs}s")
    return
  fi
  local p f
  p=$(echo "$line" | awk '{print $1}')
  f=$(echo "$line" | awk '{print $3}')
  if [ "$rc" -ne 0 ] && [ "$f" -eq 0 ]; then f=1; fi
  TOTAL_PASS=$((TOTAL_PASS + p))
  TOTAL_FAIL=$((TOTAL_FAIL + f))
  SUMMARY+=("$name: $p passed, $f failed, ${secs}s")
  grep -E '^FAIL ' "$dir/run.log" | head -5 | sed "s/^/    [$name] /"
}

want() {
  [ ${#SELECT[@]} -eq 0 ] && return 0
  local s
  for s in "${SELECT[@]}"; do [ "$s" = "$1" ] && return 0; done
  return 1
}

SELECT=("$@")

# ----------------------------------------------------------------------------
# Crossing cells
# ----------------------------------------------------------------------------
if want cdc; then
  build async_fifo_lut async_fifo "-GWIDTH=32 -GDEPTH_LOG2=4 -GBLOCK_RAM=0" \
    "$UNIT/cdc/async_fifo_tb.cpp" $COMMON
  run async_fifo_lut 300 +variant=lut
  build async_fifo_bram async_fifo "-GWIDTH=32 -GDEPTH_LOG2=9 -GBLOCK_RAM=1" \
    "$UNIT/cdc/async_fifo_tb.cpp" $COMMON
  run async_fifo_bram 300 +variant=bram
  build reg_cdc reg_cdc "" "$UNIT/cdc/reg_cdc_tb.cpp" $COMMON
  run reg_cdc 300
  build word_cdc word_cdc "-GWIDTH=32" "$UNIT/cdc/word_cdc_tb.cpp" $COMMON
  run word_cdc 300
fi

# ----------------------------------------------------------------------------
# Decode lane
# ----------------------------------------------------------------------------
if want lane; then
  mkdir -p "$OUT/lane"
  CASES=$OUT/lane/cases.txt
  NEWER=$(find "$UNIT/lane/make_lane_cases.py" "$ROOT/tb/models/deflate_walk.py" "$ROOT/tests/cases" \
          "$ROOT/model" -newer "$CASES" 2>/dev/null | head -1)
  if [ ! -s "$CASES" ] || [ -n "$NEWER" ]; then
    python3 "$UNIT/lane/make_lane_cases.py" "$CASES" >"$OUT/lane/cases.log" 2>&1 || rm -f "$CASES"
  fi
  if [ -s "$CASES" ]; then
    build lane inflate_lane "-GLANE_ID=4'd5 $PKG" "$UNIT/lane/lane_tb.cpp" $(ls $RTL/lane/*.sv)
    run lane 900 +cases=$CASES
  else
    echo "FAIL lane: case generation failed (see $OUT/lane/cases.log)"
    TOTAL_FAIL=$((TOTAL_FAIL + 1)); SUMMARY+=("lane: case generation failed")
  fi

  # Rate against the model's cycle counts, and the zlib wrapper
  mkdir -p "$OUT/lane_rate"
  RATE_CASES=$OUT/lane_rate/cases.txt
  if python3 "$UNIT/lane/make_rate_cases.py" "$RATE_CASES" >"$OUT/lane_rate/cases.log" 2>&1; then
    [ -x "$OUT/lane/lane" ] || build lane inflate_lane "-GLANE_ID=4'd5 $PKG" "$UNIT/lane/lane_tb.cpp" $(ls $RTL/lane/*.sv)
    BIN=lane run lane_rate 900 +cases=$RATE_CASES
    grep '^RATE ' "$OUT/lane_rate/run.log" | sed 's/^/    /'
  else
    echo "FAIL lane_rate: case generation failed (see $OUT/lane_rate/cases.log)"
    TOTAL_FAIL=$((TOTAL_FAIL + 1)); SUMMARY+=("lane_rate: case generation failed")
  fi
fi

# ----------------------------------------------------------------------------
# Commit arbiter
# ----------------------------------------------------------------------------
# One build, eight configurations: four seeds with cmd_ready from 60 to 90%,
# 16 bytes a cycle into the scanner, deep staging, one byte a cycle with
# every lane stepping, and a read that waits in its link while the lane's
# generation wraps
if want arb; then
  build_sv arb tb_arb $PKG $(ls $RTL/arb/*.sv) "$UNIT/arb/arb_under_test.sv" "$UNIT/arb/tb_arb.sv"
  while read -r config args; do
    BIN=arb run "arb_$config" 300 +config="$config" $args
  done <<'CONFIGS'
s1
s2    +seed=2 +cmd_ready=60
s3    +seed=3 +cmd_ready=75
s4    +seed=4 +cmd_ready=90
a8    +seed=5 +cmd_ready=40 +arrive=16
deep  +seed=3 +stage_max=3000
slow  +arrive=1 +step=100 +stage_max=3000
stale +seed=6 +stale=1
CONFIGS
fi

# ----------------------------------------------------------------------------
# Host bridge
# ----------------------------------------------------------------------------
if want host; then
  build host host_bridge "--pins-inout-enables $PKG" "$UNIT/host/host_tb.cpp" $COMMON $(ls $RTL/host/*.sv)
  run host 600
fi

# ----------------------------------------------------------------------------
# Window and copy engine
# ----------------------------------------------------------------------------
if want window; then
  build window window_copy "$PKG" "$UNIT/window/window_tb.cpp" $(ls $RTL/window/*.sv)
  run window 600
fi

# ----------------------------------------------------------------------------
# Block scanner
# ----------------------------------------------------------------------------
if want scanner; then
  mkdir -p "$OUT/scanner"
  CASES=$OUT/scanner/scan_cases.txt
  NEWER=$(find "$UNIT/scanner/make_scan_cases.py" "$ROOT/tb/models/scan_ref.py" "$ROOT/model" \
          -newer "$CASES" 2>/dev/null | head -1)
  if [ ! -s "$CASES" ] || [ -n "$NEWER" ]; then
    python3 "$UNIT/scanner/make_scan_cases.py" "$CASES" >"$OUT/scanner/cases.log" 2>&1 || rm -f "$CASES"
  fi
  if [ -s "$CASES" ]; then
    build scanner block_scanner "$PKG" "$UNIT/scanner/scanner_tb.cpp" $(ls $RTL/scan/*.sv)
    run scanner 600 +cases=$CASES
  else
    echo "FAIL scanner: case generation failed (see $OUT/scanner/cases.log)"
    TOTAL_FAIL=$((TOTAL_FAIL + 1)); SUMMARY+=("scanner: case generation failed")
  fi
fi

# ----------------------------------------------------------------------------
# SDRAM controller
# ----------------------------------------------------------------------------
if want sdram; then
  build sdram sdram_ctrl "--pins-inout-enables" "$UNIT/sdram/sdram_tb.cpp" $(ls $RTL/sdram/sdram_ctrl.sv $RTL/sdram/sdram_pins.sv) \
    "$ROOT/tb/models/ecp5_sim.sv"
  run sdram 600
fi

# ----------------------------------------------------------------------------
# Receive MAC and storage framing
# ----------------------------------------------------------------------------
if want mac; then
  mkdir -p "$OUT/mac"
  if python3 "$UNIT/mac/make_mac_cases.py" "$OUT/mac/mac_cases.txt" >"$OUT/mac/cases.log" 2>&1 &&
     python3 "$UNIT/mac/make_pause_cases.py" "$OUT/mac/pause_cases.txt" >>"$OUT/mac/cases.log" 2>&1 &&
     cat "$OUT/mac/pause_cases.txt" >>"$OUT/mac/mac_cases.txt"; then
    build mac mac_rx_unit "$PKG" "$UNIT/mac/mac_tb.cpp" $COMMON $(ls $RTL/mac/*.sv | grep -v mac_tx) \
      "$ROOT/tb/models/ecp5_sim.sv" "$ROOT/tb/models/ecp5_ddr_sim.v"
    run mac 600 +cases=$OUT/mac/mac_cases.txt
  else
    echo "FAIL mac: case generation failed (see $OUT/mac/cases.log)"
    TOTAL_FAIL=$((TOTAL_FAIL + 1)); SUMMARY+=("mac: case generation failed")
  fi
fi

# ----------------------------------------------------------------------------
# Staging DMA
# ----------------------------------------------------------------------------
if want dma; then
  build dma staging_dma "$PKG" "$UNIT/dma/dma_tb.cpp" $COMMON $(ls $RTL/sdram/staging_dma.sv $RTL/sdram/staging_fifo.sv)
  run dma 600
fi

# ----------------------------------------------------------------------------
# Commit arbiter, at its 16 table entries, cut down to 4, and with 6-bit
# sequence numbers
# ----------------------------------------------------------------------------
# With 4 entries fewer than the 8 lanes, cases that 16 entries cannot reach
# (a lane's next segment still queued) are reached, as in the protocol models.
# With SEQ_W at 6 the numbers wrap after 64 segments, so a head segment that
# is passed by more than 32 later ones is reached in a short run.
if want arbseg; then
  # The testbench drives the lane side of the links, through the same
  # wrapper as the arb suite, under the class name it includes
  ARB_SOURCES="$(ls $RTL/arb/*.sv) $UNIT/arb/arb_under_test.sv"
  build arbseg arb_under_test "--prefix Vcommit_arbiter" "$UNIT/arb/arb_tb.cpp" $PKG $ARB_SOURCES
  run arbseg 300
  mkdir -p "$OUT/arbseg4"
  sed -e 's/SEG_SLOTS    = 16;/SEG_SLOTS    = 4;/' -e 's/SLOT_W       = 4;/SLOT_W       = 2;/' "$PKG" >"$OUT/arbseg4/cheju_pkg.sv"
  if grep -q 'SEG_SLOTS    = 4;' "$OUT/arbseg4/cheju_pkg.sv" && grep -q 'SLOT_W       = 2;' "$OUT/arbseg4/cheju_pkg.sv"; then
    CFLAGS="$CFLAGS -DSLOTS=4" build arbseg4 arb_under_test "--prefix Vcommit_arbiter" "$UNIT/arb/arb_tb.cpp" "$OUT/arbseg4/cheju_pkg.sv" $ARB_SOURCES
    run arbseg4 300
  else
    echo "FAIL arbseg4: package sizes not found"
    TOTAL_FAIL=$((TOTAL_FAIL + 1)); SUMMARY+=("arbseg4: package sizes not found")
  fi
  mkdir -p "$OUT/arbseg_seq6"
  sed -e 's/SEQ_W        = 16;/SEQ_W        = 6;/' "$PKG" >"$OUT/arbseg_seq6/cheju_pkg.sv"
  if grep -q 'SEQ_W        = 6;' "$OUT/arbseg_seq6/cheju_pkg.sv"; then
    CFLAGS="$CFLAGS -DSEQ_BITS=6" build arbseg_seq6 arb_under_test "--prefix Vcommit_arbiter" "$UNIT/arb/arb_tb.cpp" "$OUT/arbseg_seq6/cheju_pkg.sv" $ARB_SOURCES
    run arbseg_seq6 300
  else
    echo "FAIL arbseg_seq6: package sequence width not found"
    TOTAL_FAIL=$((TOTAL_FAIL + 1)); SUMMARY+=("arbseg_seq6: package sequence width not found")
  fi
fi

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
echo "---- unit testbenches ----"
for s in "${SUMMARY[@]}"; do echo "  $s"; done
LISTED=$(find "$OUT" -name run.log -newer "$START_STAMP" 2>/dev/null | xargs -r python3 "$ROOT/tb/listed_misses.py") || LISTED=0
LISTED=${LISTED:-0}
UNLISTED=$((TOTAL_FAIL - LISTED))
echo "listed misses: $LISTED (tb/known_failures.txt)"
echo "$TOTAL_PASS passed, $UNLISTED failed"
[ "$UNLISTED" -eq 0 ] && [ "$TOTAL_PASS" -gt 0 ]
