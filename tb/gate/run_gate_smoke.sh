#!/usr/bin/env bash
# ============================================================================
# run_gate_smoke.sh : top-level smoke scenario on the synthesized netlist
# ============================================================================
# Usage: tb/gate/run_gate_smoke.sh [netlist.json] [scenario]
# The netlist is synth_ecp5's JSON (default build/synth/cheju_top.json).

set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=$ROOT/build/verif/gate
JSON=${1:-$ROOT/build/synth/cheju_top.json}
SCENARIO=${2:-gate_smoke}
CELLS=$(yosys-config --datdir)/ecp5
MODELS=$ROOT/tb/models
mkdir -p "$OUT"

fail() {
  echo "FAIL gate_smoke: $1"
  echo "0 passed, 1 failed"
  exit 1
}

[ -s "$JSON" ] || fail "no netlist at $JSON"
[ -d "$CELLS" ] || fail "no yosys ECP5 cell models at $CELLS"

# ----------------------------------------------------------------------------
# Netlist as flat generic logic
# ----------------------------------------------------------------------------
# The LUT, flip-flop, carry and LUT RAM cells are replaced by the yosys ECP5
# cell models and flattened, which keeps every flip-flop's power-up value
# and builds in Verilator in minutes instead of most of an hour. Block RAM,
# DDR, PLL and pad cells stay as cells and take the models in tb/models.
# The JSON is read back through Verilog, because cells read from the JSON
# keep their library attributes and are not flattened.
# Only opt_clean runs on the flat netlist, because yosys 0.69 stops with
# signal 11 in the opt_clean of opt -fast on the netlist of c6d8128.
START=$SECONDS
yosys -q -l "$OUT/write_gate.log" -p "read_json $JSON; write_verilog -noattr $OUT/cheju_gate.v" >/dev/null 2>&1 \
  || fail "cannot write the netlist as Verilog (see $OUT/write_gate.log)"

yosys -q -l "$OUT/flatten_gate.log" -p "
  read_verilog -I$CELLS $CELLS/common_sim.vh $CELLS/ccu2c_sim.vh
  delete TRELLIS_IO
  setattr -mod -unset lib_whitebox -unset whitebox -unset abc9_box -unset abc9_flop TRELLIS_FF CCU2C TRELLIS_DPR16X4
  read_verilog -lib $MODELS/ecp5_io_sim.v $MODELS/ecp5_pll_sim.v $MODELS/ecp5_ddr_sim.v
  read_verilog $OUT/cheju_gate.v
  hierarchy -top cheju_top
  proc
  flatten
  delete t:\$scopeinfo
  opt_clean -purge
  tee -o $OUT/flat_stat.txt stat
  write_verilog -noattr $OUT/cheju_flat.v" >/dev/null 2>&1 \
  || fail "cannot flatten the netlist (see $OUT/flatten_gate.log)"
grep -q 'TRELLIS_FF\|CCU2C\|LUT4' "$OUT/flat_stat.txt" && fail "cells left unflattened (see $OUT/flat_stat.txt)"
echo "netlist flattened in $((SECONDS - START)) s"

# ----------------------------------------------------------------------------
# Verilator build
# ----------------------------------------------------------------------------
START=$SECONDS
verilator --cc --exe --build -j "${JOBS:-3}" --x-assign fast --x-initial fast \
  --output-split 20000 --output-split-cfuncs 2000 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP --top-module tb_top --pins-inout-enables \
  -CFLAGS "-I$ROOT/tb/common -I$MODELS -O1 -std=c++17 -DGATE_LEVEL" \
  -Mdir "$OUT/obj_gate" -o "$OUT/obj_gate/Vtb_top" "$ROOT/tb/top/top_tb.cpp" \
  "$ROOT/tb/gate/tb_top_gate.sv" "$OUT/cheju_flat.v" "$MODELS/ecp5_bram_sim.v" \
  "$MODELS/ecp5_ddr_sim.v" "$MODELS/ecp5_pll_sim.v" "$MODELS/ecp5_io_sim.v" \
  >"$OUT/build_gate.log" 2>&1 || fail "netlist did not build (see $OUT/build_gate.log)"
echo "Verilator build in $((SECONDS - START)) s"

# ----------------------------------------------------------------------------
# Scenario
# ----------------------------------------------------------------------------
SCEN=$ROOT/build/verif/top/scenarios
python3 "$ROOT/tb/scenarios/make_scenarios.py" "$SCEN" >/dev/null 2>&1 || fail "scenario generation failed"
[ -s "$SCEN/$SCENARIO.txt" ] || fail "no scenario $SCENARIO"
START=$SECONDS
timeout "${GATE_TIMEOUT:-7200}" "$OUT/obj_gate/Vtb_top" +scenario="$SCEN/$SCENARIO.txt" +seed=1 \
  >"$OUT/gate_smoke.log" 2>&1
rc=$?
echo "scenario $SCENARIO ran in $((SECONDS - START)) s"
grep -E '^(PASS|FAIL)|^  ' "$OUT/gate_smoke.log"
line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$OUT/gate_smoke.log" | tail -1)
[ -n "$line" ] || fail "no closing count (exit $rc, see $OUT/gate_smoke.log)"
echo "$line"
[ "$rc" -eq 0 ] && echo "$line" | grep -q ' 0 failed$'
