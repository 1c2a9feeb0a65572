#!/usr/bin/env bash
# ============================================================================
# lane_link_ooc.sh : one lane and its arbiter link, out of context
# ============================================================================
# The lane's out_take comes from the link, so the path from out_count through
# the link's send decision back into the staging output is inside the netlist.
# Both modules keep their hierarchy, as in the full-design synthesis. With
# REPORT_ONLY=1 the runs already in OUT are reported again.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL:-$root/rtl}
out=${OUT:-$root/build/ooc/lane_link}
seeds=${SEEDS:-"1 2"}
freq=${FREQ:-120}
region=${REGION:-lane_d_left}
budget=${BUDGET:-5000}
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
if [ -z "${REPORT_ONLY:-}" ]; then
yosys -q -l "$out/yosys.log" -p "
  read_slang --keep-hierarchy --top lane_link_ooc_wrap \
    $rtl/pkg/cheju_pkg.sv \
    $rtl/lane/lane_fetch.sv \
    $rtl/lane/lane_stage.sv \
    $rtl/lane/lane_decode.sv \
    $rtl/lane/inflate_lane.sv \
    $rtl/arb/arb_lane_link.sv \
    $root/flow/ooc/lane_link_ooc_wrap.sv
  hierarchy -top lane_link_ooc_wrap
  setattr -mod -set keep_hierarchy 1 inflate_lane* arb_lane_link*
  synth_ecp5 -nowidelut -top lane_link_ooc_wrap -json $out/lane_link.json
  tee -o $out/utilization.txt stat
"

# ----------------------------------------------------------------------------
# Place and route in the lane rectangle, one seed per job
# ----------------------------------------------------------------------------
export out freq region root
export FLOORPLAN_REGION=$region
printf '%s\n' $seeds | xargs -P "${JOBS:-2}" -I{} sh -c '
  mkdir -p "$out/seed{}"
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
    --freq "$freq" --seed {} --json "$out/lane_link.json" \
    --pre-place "$root/flow/ooc/region_ooc.py" \
    --report "$out/seed{}/report.json" --detailed-timing-report \
    --sdf "$out/seed{}/routed.sdf" \
    --log "$out/seed{}/pnr.log" > "$out/seed{}/place.txt" 2>&1 || true'
fi

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
# The worst path through out_take is the launch arrival at the link's take
# drivers plus the longest delay from there to a checked flip-flop input,
# both taken from the routed SDF.
status=0
for seed in $seeds; do
  run=$out/seed$seed
  line=$(grep "Max frequency for clock" "$run/pnr.log" | tail -n 1 || true)
  comb=$(grep -m 1 "TRELLIS_COMB:" "$run/pnr.log" | awk '{print $3}' | cut -d/ -f1 || true)
  echo "seed $seed: ${line:-no frequency reported}"
  echo "seed $seed: TRELLIS_COMB ${comb:-not reported}, budget $budget (lane with its link)"
  test -n "$line" || status=1
  test -n "$comb" || status=1
  if ! PYTHONPATH=$root/scripts python3 - "$run" "$freq" <<'PY'
import sys
import check_hold
import path_report

run, freq = sys.argv[1], float(sys.argv[2])
graph = check_hold.read_sdf(f"{run}/routed.sdf")
clocks = check_hold.clock_insertion(graph, [("clk", r".")])
domains = {c[0] for c in clocks.values()}
if domains != {"clk"}:
    raise SystemExit(f"take path: clock roots not recognised: {sorted(domains, key=str)}")
order = path_report.topological_order(graph)
arrival, logic, source, levels, _ = path_report.max_arrivals(graph, clocks, order, "clk")

# Longest delay to a checked input, with setup less the capture insertion
to_go = [float("-inf")] * len(graph.pin_name)
cells_to_go = [0] * len(graph.pin_name)
for data, clock, setup, _ in graph.checks:
    value = setup[1] - clocks[clock][2]
    if value > to_go[data]:
        to_go[data] = value
for pin in reversed(order):
    for sink, _, delay, kind in graph.arcs_out[pin]:
        if sink in graph.clock_pins or to_go[sink] == float("-inf"):
            continue
        if to_go[sink] + delay > to_go[pin]:
            to_go[pin] = to_go[sink] + delay
            cells_to_go[pin] = cells_to_go[sink] + (kind == "cell")

through = [p for p, name in enumerate(graph.pin_name)
           if name.startswith("u_link.out_take_") and graph.arcs_in[p] and graph.arcs_out[p]
           and any(kind == "net" for _, _, _, kind in graph.arcs_out[p])]
if not through:
    raise SystemExit("take path: no out_take driver found in the SDF")
worst = max(through, key=lambda p: arrival[p] + to_go[p])
delay = arrival[worst] + to_go[worst]
if delay == float("-inf"):
    raise SystemExit("take path: out_take reaches no checked input")
print(f"  out_take path {delay:.3f} ns ({1000.0 / delay:.1f} MHz, target {freq:g}), "
      f"{levels[worst] + cells_to_go[worst]} logic levels, from {graph.pin_name[source[worst]]} "
      f"through {graph.pin_name[worst]}")
if delay > 1000.0 / freq:
    raise SystemExit("take path: misses the target")
PY
  then
    status=1
  fi
done

first=${seeds%% *}
comb=$(grep -m 1 "TRELLIS_COMB:" "$out/seed$first/pnr.log" | awk '{print $3}' | cut -d/ -f1 || true)
if [ -n "$comb" ] && [ "$comb" -gt "$budget" ]; then
  echo "TRELLIS_COMB: $comb, above the budget of $budget"
  status=1
fi
exit $status
