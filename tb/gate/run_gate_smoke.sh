#!/usr/bin/env bash
# ============================================================================
# run_gate_smoke.sh : top-level smoke scenario on the synthesized netlist
# ============================================================================
# Usage: tb/gate/run_gate_smoke.sh [netlist.json] [scenario]
# The netlist is synth_ecp5's JSON (default build/synth/cheju_top.json). It
# is written out as Verilog and simulated with the ECP5 cell models that
# yosys installs, plus the block RAM, DDR and PLL models in tb/models.

set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=$ROOT/build/verif/gate
JSON=${1:-$ROOT/build/synth/cheju_top.json}
SCENARIO=${2:-gate_smoke}
CELLS=$(yosys-config --datdir)/ecp5
mkdir -p "$OUT"

fail() {
  echo "FAIL gate_smoke: $1"
  echo "0 passed, 1 failed"
  exit 1
}

[ -s "$JSON" ] || fail "no netlist at $JSON"
yosys -q -l "$OUT/write_gate.log" -p "read_json $JSON; write_verilog -noattr $OUT/cheju_gate.v" >/dev/null 2>&1 \
  || fail "cannot write the netlist as Verilog (see $OUT/write_gate.log)"

verilator --cc --exe --build -j "${JOBS:-4}" -O2 --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP --top-module tb_top --pins-inout-enables \
  -I"$CELLS" -CFLAGS "-I$ROOT/tb/common -I$ROOT/tb/models -O2 -std=c++17 -DGATE_LEVEL" \
  -Mdir "$OUT/obj_gate" -o "$OUT/obj_gate/Vtb_top" "$ROOT/tb/top/top_tb.cpp" \
  "$ROOT/tb/gate/tb_top_gate.sv" "$OUT/cheju_gate.v" "$ROOT/tb/models/ecp5_bram_sim.v" \
  "$ROOT/tb/models/ecp5_ddr_sim.v" "$ROOT/tb/models/ecp5_pll_sim.v" "$ROOT/tb/models/ecp5_io_sim.v" \
  "$CELLS/cells_sim.v" \
  >"$OUT/build_gate.log" 2>&1 || fail "netlist did not build (see $OUT/build_gate.log)"

SCEN=$ROOT/build/verif/top/scenarios
python3 "$ROOT/tb/scenarios/make_scenarios.py" "$SCEN" >/dev/null 2>&1 || fail "scenario generation failed"
timeout "${GATE_TIMEOUT:-7200}" "$OUT/obj_gate/Vtb_top" +scenario="$SCEN/$SCENARIO.txt" +seed=1 \
  >"$OUT/gate_smoke.log" 2>&1
rc=$?
grep -E '^(PASS|FAIL)|^  ' "$OUT/gate_smoke.log"
line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$OUT/gate_smoke.log" | tail -1)
[ -n "$line" ] || fail "no closing count (exit $rc, see $OUT/gate_smoke.log)"
echo "$line"
[ "$rc" -eq 0 ]
