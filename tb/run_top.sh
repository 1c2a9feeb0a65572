#!/usr/bin/env bash
# ============================================================================
# run_top.sh : top-level testbench scenarios against the model
# ============================================================================
# Usage: tb/run_top.sh [--long] [--coverage] [scenario ...]
# Every scenario runs in its own process, four at a time. A scenario that
# does not build, crashes, times out or prints no closing count fails.

set -u
ROOT=$(cd "$(dirname "$0")/.." && pwd)
OUT=$ROOT/build/verif/top
JOBS=${JOBS:-4}
LONG=0
COVERAGE=0
SELECT=()
for a in "$@"; do
  case $a in
    --long)     LONG=1 ;;
    --coverage) COVERAGE=1 ;;
    *)          SELECT+=("$a") ;;
  esac
done

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
RTL=$ROOT/rtl
SOURCES="$RTL/pkg/cheju_pkg.sv $(find "$RTL" -name '*.sv' ! -name cheju_pkg.sv ! -name clock_plls.sv | sort)"
SOURCES="$SOURCES $ROOT/tb/models/ecp5_sim.sv $ROOT/tb/models/ecp5_ddr_sim.v $ROOT/tb/top/tb_top.sv"
BIN=$OUT/obj/Vtb_top
VFLAGS="--pins-inout-enables"
if [ $COVERAGE -eq 1 ]; then
  BIN=$OUT/obj_cov/Vtb_top
  VFLAGS="$VFLAGS --coverage-line"
fi
mkdir -p "$OUT"
START_STAMP=$(mktemp)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
START=$SECONDS
# A reset asserted at time zero takes effect at once (--x-initial-edge), as
# in the device, where configuration loads every reset_sync chain with 1. A
# flip-flop whose clock is stopped at start-up (rx_clk while the PHY is in
# reset) would otherwise keep a random value under an asserted reset.
# shellcheck disable=SC2086
verilator --cc --exe --build -j "$JOBS" -O2 --x-assign unique --x-initial unique --x-initial-edge \
  -Wno-fatal -Wno-lint -Wno-style --top-module tb_top $VFLAGS \
  -CFLAGS "-I$ROOT/tb/common -I$ROOT/tb/models -O2 -std=c++17" \
  -Mdir "$(dirname "$BIN")" -o "$BIN" "$ROOT/tb/top/top_tb.cpp" $SOURCES \
  >"$OUT/build.log" 2>&1
BUILD_RC=$?
if [ $BUILD_RC -ne 0 ] || [ ! -x "$BIN" ]; then
  echo "FAIL top: did not build (see $OUT/build.log)"
  grep -m 8 -E '%Error|error:' "$OUT/build.log" | sed 's/^/    /'
  echo "0 passed, 1 failed"
  exit 1
fi
echo "build: $((SECONDS - START)) s"

# ----------------------------------------------------------------------------
# Scenarios from the model
# ----------------------------------------------------------------------------
SCEN=$OUT/scenarios
ARGS=()
[ $LONG -eq 1 ] && { SCEN=$OUT/scenarios_long; ARGS+=(--long); }
[ ${#SELECT[@]} -gt 0 ] && ARGS+=(--only "${SELECT[@]}")
if ! python3 "$ROOT/tb/scenarios/make_scenarios.py" "$SCEN" "${ARGS[@]}" >"$OUT/scenarios.log" 2>&1; then
  echo "FAIL top: scenario generation failed (see $OUT/scenarios.log)"
  tail -3 "$OUT/scenarios.log" | sed 's/^/    /'
  echo "0 passed, 1 failed"
  exit 1
fi

LIST=()
for f in "$SCEN"/*.txt; do
  name=$(basename "$f" .txt)
  if [ ${#SELECT[@]} -gt 0 ]; then
    keep=0
    for s in "${SELECT[@]}"; do [ "$s" = "$name" ] && keep=1; done
    [ $keep -eq 1 ] || continue
  fi
  LIST+=("$name")
done

# ----------------------------------------------------------------------------
# Run, four at a time
# ----------------------------------------------------------------------------
LIMIT=${TOP_TIMEOUT:-900}
[ $LONG -eq 1 ] && LIMIT=${TOP_TIMEOUT:-14400}
mkdir -p "$OUT/logs" "$OUT/cov"
run_one() {
  local name=$1 start=$SECONDS
  local cov=()
  [ "$COVERAGE" -eq 1 ] && cov=(+coverage="$OUT/cov/$name.dat")
  timeout "$LIMIT" "$BIN" +scenario="$SCEN/$name.txt" +seed=1 "${cov[@]}" >"$OUT/logs/$name.log" 2>&1
  echo "exit $? time $((SECONDS - start))" >>"$OUT/logs/$name.log"
}
export -f run_one
export OUT SCEN BIN LIMIT COVERAGE
START=$SECONDS
printf '%s\n' "${LIST[@]}" | xargs -P "$JOBS" -I{} bash -c 'run_one {}'

PASS=0
FAIL=0
for name in "${LIST[@]}"; do
  log=$OUT/logs/$name.log
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  info=$(tail -1 "$log")
  if [ -z "$line" ]; then
    echo "FAIL $name: no closing count ($info)"
    FAIL=$((FAIL + 1))
    continue
  fi
  p=$(echo "$line" | awk '{print $1}')
  f=$(echo "$line" | awk '{print $3}')
  rc=$(echo "$info" | awk '{print $2}')
  [ "$rc" != "0" ] && [ "$f" -eq 0 ] && f=1
  PASS=$((PASS + p))
  FAIL=$((FAIL + f))
  echo "$name: $p passed, $f failed ($info)"
  grep -E '^FAIL ' "$log" | head -4 | sed 's/^/    /'
done
echo "scenarios: $((SECONDS - START)) s"

COV_RC=0
if [ $COVERAGE -eq 1 ] && ls "$OUT"/cov/*.dat >/dev/null 2>&1; then
  verilator_coverage --write "$OUT/coverage.dat" "$OUT"/cov/*.dat >/dev/null 2>&1
  verilator_coverage --annotate-all --annotate "$OUT/annotated" --annotate-min 1 "$OUT/coverage.dat" >"$OUT/coverage.txt" 2>&1
  python3 "$ROOT/scripts/check_coverage.py" "$OUT/annotated" "$ROOT/rtl" >"$OUT/coverage_check.txt" 2>&1
  COV_RC=$?
  tail -15 "$OUT/coverage_check.txt"
elif [ $COVERAGE -eq 1 ]; then
  echo "FAIL coverage: no coverage data"
  COV_RC=1
fi

LISTED=$(find "$OUT/logs" -name "*.log" -newer "$START_STAMP" 2>/dev/null | xargs -r python3 "$ROOT/tb/listed_misses.py") || LISTED=0
LISTED=${LISTED:-0}
UNLISTED=$((FAIL - LISTED))
echo "listed misses: $LISTED (tb/known_failures.txt)"
echo "$PASS passed, $UNLISTED failed"
[ "$UNLISTED" -eq 0 ] && [ "$PASS" -gt 0 ] && [ "$COV_RC" -eq 0 ]
