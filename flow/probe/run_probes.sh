#!/usr/bin/env bash
# ============================================================================
# run_probes.sh : planted designs that the timing checks must reject
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
probe=$root/flow/probe
out=${OUT:-$root/build/probe}
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Synthesis, place and route
# ----------------------------------------------------------------------------
# nextpnr exits non-zero on the planted hold path, so its status is only
# printed; the checks below decide.
route() {
  local design=$1 lpf=$2 sources=$3
  yosys -q -l "$out/$design.yosys.log" -p "
    read_verilog -sv $sources
    synth_ecp5 -top $design -json $out/$design.json
  "
  mkdir -p "$out/$design"
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/$design.json" \
    --lpf "$lpf" --seed 1 \
    --report "$out/$design/report.json" --detailed-timing-report \
    --write "$out/$design/routed.json" --sdf "$out/$design/routed.sdf" \
    --log "$out/$design/pnr.log" > /dev/null 2>&1 || echo "$design: nextpnr exit $?"
}

route hold_skew   "$probe/hold.lpf"        "$probe/hold_skew.sv"
route hold_pll    "$probe/hold.lpf"        "$probe/hold_pll.sv"
route cross_plant "$probe/cross_plant.lpf" "$root/rtl/common/bit_sync.sv $probe/cross_plant.sv"
route reset_plant "$probe/cross_plant.lpf" "$root/rtl/common/reset_sync.sv $probe/reset_plant.sv"
route io_plant    "$probe/io_plant.lpf"    "$probe/io_plant.sv"
route setup_plant "$probe/setup.lpf"       "$probe/setup_plant.sv"

# ----------------------------------------------------------------------------
# Checks that must fail
# ----------------------------------------------------------------------------
status=0

if python3 "$root/scripts/check_hold.py" "$out/hold_skew" --clock 'clk=^clk\$tr_io/O$' --require clk; then
  echo "hold_skew: check_hold passed a planted hold violation"
  status=1
fi

if python3 "$root/scripts/check_timing.py" "$out/cross_plant" --no-targets \
     --clock 'clk_a=^clk_a\$tr_io/O$' --clock 'clk_b=^clk_b\$tr_io/O$' \
     --period clk_a=8 --period clk_b=10; then
  echo "cross_plant: check_timing passed an unsynchronized crossing"
  status=1
fi

report=$out/reset_plant/check_timing.txt
if python3 "$root/scripts/check_timing.py" "$out/reset_plant" --no-targets \
     --clock 'clk_a=^clk_a\$tr_io/O$' --clock 'clk_b=^clk_b\$tr_io/O$' \
     --period clk_a=8 --period clk_b=10 > "$report"; then
  echo "reset_plant: check_timing passed a reset asserted from another clock into plain logic"
  status=1
elif ! grep -q "unsynchronized reset clk_a->clk_b" "$report"; then
  echo "reset_plant: check_timing failed for another reason: $(tail -n 1 "$report")"
  status=1
fi

# Exactly the three planted pins fail, and the bidirectional pin with every
# register in its I/O cell passes
report=$out/io_plant/check_io.txt
if python3 "$root/scripts/check_io.py" "$out/io_plant" --pins "$probe/io_plant_pins.csv" --exempt clk=clock \
     --clock 'clk=^clk\$tr_io/O$' > "$report"; then
  echo "io_plant: check_io passed pin registers outside their I/O cells"
  status=1
fi
failed=$(awk '$NF == "FAIL" {print $1}' "$report" | sort | tr '\n' ' ')
if [ "$failed" != "bidir_fabric in_fabric out_fabric " ]; then
  echo "io_plant: check_io failed '${failed}', expected 'bidir_fabric in_fabric out_fabric '"
  status=1
fi
if ! grep -q "^bidir_cell .*input register, output register, enable register" "$report"; then
  echo "io_plant: bidir_cell not seen with all three registers in its I/O cell"
  status=1
fi

# ----------------------------------------------------------------------------
# Setup paths grouped by unit
# ----------------------------------------------------------------------------
# Both source units fail into all eight captures of u_sink, and u_near
# meets its period, so the group table must hold exactly these two rows.
paths='--clock clk=^clk\$tr_io/O$ --period clk=4 --require clk'
report=$out/setup_plant/paths.txt
if ! python3 "$root/scripts/path_report.py" "$out/setup_plant" $paths > "$report"; then
  echo "setup_plant: path_report failed: $(tail -n 1 "$report")"
  status=1
fi
groups=$(sed -n '/failing paths by unit pair/,/^$/p' "$report" | grep -E '^ +[0-9]+ ' || true)
expected=$(printf '%s\n' "u_other -> u_sink" "u_source -> u_sink")
if [ "$(echo "$groups" | grep -E '^ +8 +8 +-[0-9.]+  ' | sed -E 's/^ +8 +8 +-[0-9.]+  //' | sort)" != "$expected" ] \
   || [ "$(echo "$groups" | wc -l)" -ne 2 ]; then
  echo "setup_plant: path_report groups differ from the two planted ones:"
  echo "$groups"
  status=1
fi

# ----------------------------------------------------------------------------
# Broken inputs, each of which must stop its check
# ----------------------------------------------------------------------------
broken=$out/broken
rm -rf "$broken"

spoil() {
  local name=$1 design=${2:-cross_plant}
  mkdir -p "$broken/$name"
  cp "$out/$design"/{pnr.log,report.json,routed.json,routed.sdf} "$broken/$name/"
  echo "$broken/$name"
}

expect_failure() {
  local label=$1
  shift
  if "$@" > "$broken/$label.txt" 2>&1; then
    echo "$label: the check passed"
    status=1
  else
    echo "$label: $(tail -n 1 "$broken/$label.txt")"
  fi
}

# The same, and the check must also give the expected reason
expect_reason() {
  local label=$1 reason=$2
  shift 2
  expect_failure "$label" "$@"
  if ! grep -q -- "$reason" "$broken/$label.txt"; then
    echo "$label: failed without \"$reason\""
    status=1
  fi
}

clocks='--clock clk_a=^clk_a\$tr_io/O$ --clock clk_b=^clk_b\$tr_io/O$ --require clk_a,clk_b'

dir=$(spoil no_sdf); rm "$dir/routed.sdf" "$dir/routed.json"
expect_failure no_sdf python3 "$root/scripts/check_hold.py" "$dir" $clocks

dir=$(spoil bad_sdf_line); sed -i '5a\  (INTERCONNECT broken' "$dir/routed.sdf"
expect_failure bad_sdf_line python3 "$root/scripts/check_hold.py" "$dir" $clocks

dir=$(spoil no_timing_section); grep -v "Max frequency" "$out/cross_plant/pnr.log" > "$dir/pnr.log"
expect_failure no_timing_section python3 "$root/scripts/check_hold.py" "$dir" $clocks

dir=$(spoil no_fmax); echo '{"utilization": {}}' > "$dir/report.json"
expect_failure no_fmax python3 "$root/scripts/check_timing.py" "$dir"

dir=$(spoil no_netlist); rm "$dir/routed.json"
expect_failure no_netlist python3 "$root/scripts/check_timing.py" "$dir" --no-targets \
  --clock 'clk_a=^clk_a\$tr_io/O$' --clock 'clk_b=^clk_b\$tr_io/O$' --period clk_a=8 --period clk_b=10

dir=$(spoil stale_rtl); sed -i -E 's/bit_sync\.sv:[0-9]+/bit_sync.sv:1/g' "$dir/routed.json"
expect_failure stale_rtl python3 "$root/scripts/check_timing.py" "$dir" --no-targets \
  --clock 'clk_a=^clk_a\$tr_io/O$' --clock 'clk_b=^clk_b\$tr_io/O$' --period clk_a=8 --period clk_b=10

dir=$(spoil no_io_netlist); rm "$dir/routed.json"
expect_failure no_io_netlist python3 "$root/scripts/check_io.py" "$dir" --pins "$probe/io_plant_pins.csv"

expect_failure unknown_port python3 "$root/scripts/check_io.py" "$out/cross_plant" --pins "$probe/io_plant_pins.csv" \
  --exempt clk=clock --clock 'clk_a=^clk_a\$tr_io/O$' --clock 'clk_b=^clk_b\$tr_io/O$'

dir=$(spoil cut_sdf setup_plant)
head -n $(( $(wc -l < "$out/setup_plant/routed.sdf") / 2 )) "$out/setup_plant/routed.sdf" > "$dir/routed.sdf"
expect_reason cut_sdf_hold 'truncated SDF' python3 "$root/scripts/check_hold.py" "$dir" --clock 'clk=^clk\$tr_io/O$' --require clk
expect_reason cut_sdf_paths 'truncated SDF' python3 "$root/scripts/path_report.py" "$dir" $paths

dir=$(spoil no_sdf_paths setup_plant); rm "$dir/routed.sdf"
expect_reason no_sdf_paths 'missing SDF file' python3 "$root/scripts/path_report.py" "$dir" $paths

# nextpnr's critical path made 0.2 ns longer than the routed delays give
dir=$(spoil moved_critical_path setup_plant)
python3 - "$dir/report.json" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
for path in report["critical_paths"]:
    if path["from"] == path["to"]:
        path["path"][1]["delay"] += 0.2
json.dump(report, open(sys.argv[1], "w"))
PY
expect_reason moved_critical_path 'worst path .* nextpnr' python3 "$root/scripts/path_report.py" "$dir" $paths

dir=$(spoil no_critical_paths setup_plant); echo '{"fmax": {}}' > "$dir/report.json"
expect_reason no_critical_paths 'cannot read critical paths' python3 "$root/scripts/path_report.py" "$dir" $paths

expect_reason clock_without_endpoint 'spare: no endpoint' python3 "$root/scripts/path_report.py" "$out/setup_plant" \
  --clock 'clk=^clk\$tr_io/O$' --clock 'spare=^e\$tr_io/O$' --period clk=4 --period spare=4 --require clk,spare

exit $status
