#!/usr/bin/env bash
# ============================================================================
# run_four_state.sh : Icarus four-state run after reset
# ============================================================================
# Usage: tb/gate/run_four_state.sh
# yosys elaborates the RTL into plain Verilog. Registers start as
# configuration leaves them: at their initial value, else at their
# asynchronous set or reset value (power_up.py), else unknown.

set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=$ROOT/build/verif/gate
mkdir -p "$OUT"
RTL="$ROOT/rtl/pkg/cheju_pkg.sv"
for d in common lane scan arb window mac sdram host top; do
  RTL="$RTL $(ls "$ROOT"/rtl/$d/*.sv | tr '\n' ' ')"
done

# shellcheck disable=SC2086
if ! yosys -q -l "$OUT/elab.log" -p "read_slang --empty-blackboxes --top cheju_top $ROOT/flow/ecp5_prims.sv $RTL; \
     hierarchy -top cheju_top; proc; bwmuxmap; opt_clean; write_verilog -noattr $OUT/cheju_elab.v" >/dev/null 2>&1; then
  echo "FAIL four_state: elaboration failed (see $OUT/elab.log)"
  echo "0 passed, 1 failed"
  exit 1
fi

if ! python3 "$ROOT/tb/gate/power_up.py" "$OUT/cheju_elab.v" "$OUT/cheju_power_up.v" >"$OUT/power_up.log" 2>&1; then
  echo "FAIL four_state: power-up values not applied (see $OUT/power_up.log)"
  echo "0 passed, 1 failed"
  exit 1
fi

if ! iverilog -g2012 -s tb_top -o "$OUT/four_state.vvp" "$ROOT/tb/gate/four_state_tb.v" \
     "$OUT/cheju_power_up.v" "$ROOT/tb/models/ecp5_sim.sv" "$ROOT/tb/models/ecp5_ddr_sim.v" "$ROOT/tb/models/ecp5_pll_sim.v" \
     "$ROOT/tb/models/ecp5_bram_sim.v" "$ROOT/tb/models/ecp5_lut_sim.v" \
     >"$OUT/iverilog.log" 2>&1; then
  echo "FAIL four_state: iverilog failed (see $OUT/iverilog.log)"
  head -5 "$OUT/iverilog.log"
  echo "0 passed, 1 failed"
  exit 1
fi

timeout "${FOUR_STATE_TIMEOUT:-3600}" vvp -n "$OUT/four_state.vvp" >"$OUT/four_state.log" 2>&1
rc=$?
grep -E '^(PASS|FAIL)' "$OUT/four_state.log"
line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$OUT/four_state.log" | tail -1)
if [ -z "$line" ]; then
  echo "FAIL four_state: no closing count (exit $rc, see $OUT/four_state.log)"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$line"
[ "$rc" -eq 0 ] && echo "$line" | grep -q ' 0 failed$'
