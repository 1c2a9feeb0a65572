#!/usr/bin/env python3
# ============================================================================
# path_report.py : setup slack of every endpoint per clock
# ============================================================================

import argparse
import collections
import csv
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_hold  # noqa: E402
from check_hold import CheckError  # noqa: E402

# Largest difference from the critical path in nextpnr's own report
AGREEMENT_NS = 0.05

NEGATIVE_INFINITY = float("-inf")


# ============================================================================
# Instance paths
# ============================================================================
def unit_of(cell, depth=0):
    """Instance path of a packed cell, from its name"""
    parts = re.findall(r"(?:[^.\[]|\[[^\]]*\])+", cell)

    # Memory cells end in row and column numbers (ring.0.1, out_mem.0.4$DPRAM_COMB3)
    while len(parts) > 1 and parts[-1][0].isdigit():
        parts.pop()
    parts.pop()
    if depth:
        parts = parts[:depth]
    return ".".join(parts) or "(top)"


def cell_of(pin_name):
    return pin_name.rsplit("/", 1)[0]


# ============================================================================
# Longest arrival per launch clock
# ============================================================================
def topological_order(graph):
    """Data pins in an order where every arc runs forward"""
    count = len(graph.pin_name)
    pending = [0] * count
    for pin in range(count):
        if pin in graph.clock_pins:
            continue
        pending[pin] = len(graph.arcs_in[pin])
    order = [pin for pin in range(count) if pending[pin] == 0 and pin not in graph.clock_pins]
    position = 0
    while position < len(order):
        pin = order[position]
        position += 1
        for sink, _, _, _ in graph.arcs_out[pin]:
            if sink in graph.clock_pins:
                continue
            pending[sink] -= 1
            if pending[sink] == 0:
                order.append(sink)
    looped = [pin for pin in range(count) if pending[pin] > 0 and pin not in graph.clock_pins]
    if looped:
        raise CheckError(f"combinational loop through {len(looped)} pins, "
                         f"for example {graph.pin_name[looped[0]]}")
    return order


def max_arrivals(graph, clocks, order, domain):
    """Latest arrival (max corner) at every pin from registers of one clock"""
    count = len(graph.pin_name)
    arrival = [NEGATIVE_INFINITY] * count
    cell_delay = [0.0] * count
    source = [-1] * count
    levels = [0] * count
    launch = {}

    for clock_pin, out_pin, _, delay_max in graph.cell_arcs:
        clock_domain, _, _, insertion = clocks[clock_pin]
        if clock_domain != domain:
            continue
        start = insertion + delay_max
        if start > arrival[out_pin]:
            arrival[out_pin] = start
            cell_delay[out_pin] = delay_max
            source[out_pin] = out_pin
            launch[out_pin] = (insertion, start)

    for pin in order:
        time_here = arrival[pin]
        if time_here == NEGATIVE_INFINITY:
            continue
        for sink, _, delay_max, kind in graph.arcs_out[pin]:
            if sink in graph.clock_pins:
                continue
            value = time_here + delay_max
            if value > arrival[sink]:
                arrival[sink] = value
                source[sink] = source[pin]
                if kind == "cell":
                    cell_delay[sink] = cell_delay[pin] + delay_max
                    levels[sink] = levels[pin] + 1
                else:
                    cell_delay[sink] = cell_delay[pin]
                    levels[sink] = levels[pin]
    return arrival, cell_delay, source, levels, launch


def failing_sources(graph, arrival, launch, endpoint, limit):
    """Worst slack from every launch pin with a failing path into an endpoint"""
    # Walk back only through pins whose latest arrival plus the longest
    # delay still to go misses the limit, so the search stays in the
    # failing part of the cone
    to_go = {endpoint: 0.0}
    stack = [endpoint]
    sources = {}
    while stack:
        pin = stack.pop()
        remaining = to_go[pin]
        if pin in launch:
            slack = limit - launch[pin][1] - remaining
            if slack < 0:
                sources[pin] = min(slack, sources.get(pin, 0.0))
        for driver, _, delay_max, _ in graph.arcs_in[pin]:
            further = remaining + delay_max
            if arrival[driver] + further <= limit or further <= to_go.get(driver, NEGATIVE_INFINITY):
                continue
            to_go[driver] = further
            stack.append(driver)
    return sources


def endpoint_rows(graph, clocks, order, periods, depth):
    """One row per checked pin that its own clock reaches"""
    by_domain = collections.defaultdict(list)
    for data, clock, setup, _ in graph.checks:
        by_domain[clocks[clock][0]].append((data, clock, setup[1]))

    rows = []
    for domain in sorted(d for d in by_domain if d is not None):
        arrival, cell_delay, source, levels, launch = max_arrivals(graph, clocks, order, domain)
        if not launch:
            continue
        if domain not in periods:
            raise CheckError(f"clock {domain} has no period (give --period {domain}=NS)")
        period = periods[domain]
        for data, clock, setup in by_domain[domain]:
            if arrival[data] == NEGATIVE_INFINITY:
                continue
            capture = clocks[clock][3]
            start = launch[source[data]][0]
            data_delay = arrival[data] - start
            skew = capture - start
            source_name = graph.pin_name[source[data]]
            endpoint_name = graph.pin_name[data]
            rows.append({
                "domain": domain,
                "endpoint": endpoint_name,
                "source": source_name,
                "endpoint_pin": data,
                "period": period,
                "delay": data_delay,
                "logic": cell_delay[data],
                "route": data_delay - cell_delay[data],
                "setup": setup,
                "skew": skew,
                "required": data_delay + setup - skew,
                "slack": period + skew - data_delay - setup,
                "levels": levels[data],
                "source_unit": unit_of(cell_of(source_name), depth),
                "endpoint_unit": unit_of(cell_of(endpoint_name), depth),
                "failing_sources": {},
            })
            if rows[-1]["slack"] < 0:
                limit = period + capture - setup
                found = failing_sources(graph, arrival, launch, data, limit)
                if not found or abs(min(found.values()) - rows[-1]["slack"]) > 1e-6:
                    raise CheckError(f"backward search at {endpoint_name} disagrees with the forward arrival")
                rows[-1]["failing_sources"] = {
                    graph.pin_name[pin]: (unit_of(cell_of(graph.pin_name[pin]), depth), slack)
                    for pin, slack in found.items()}
    return rows


# ============================================================================
# nextpnr critical paths
# ============================================================================
def nextpnr_paths(report_path, graph, clocks):
    """Critical path of each clock to itself in nextpnr's report, by domain"""
    try:
        report = json.load(open(report_path))
        paths = report["critical_paths"]
    except (OSError, ValueError, KeyError) as exc:
        raise CheckError(f"cannot read critical paths from {report_path}: {exc}")

    checked_clocks = collections.defaultdict(set)
    for data, clock, _, _ in graph.checks:
        checked_clocks[data].add(clock)

    found = {}
    for path in paths:
        if path.get("from") != path.get("to") or path.get("from", "").startswith("<"):
            continue
        try:
            end = path["path"][-1]["to"]
            delay = sum(step["delay"] for step in path["path"])
            kinds = collections.Counter()
            for step in path["path"]:
                kinds[step["type"]] += step["delay"]
        except (KeyError, IndexError, TypeError) as exc:
            raise CheckError(f"{report_path}: unreadable critical path {path.get('from')}: {exc}")
        pin = graph.pin_id.get(end["cell"] + "/" + end["port"])
        if pin is None:
            raise CheckError(f"{report_path}: endpoint {end['cell']}/{end['port']} is not in the SDF")
        domains = {clocks[clock][0] for clock in checked_clocks.get(pin, ())}
        if len(domains) != 1:
            raise CheckError(f"{report_path}: endpoint {end['cell']}/{end['port']} has clocks {sorted(domains)}")
        domain = domains.pop()

        # A clock made in the fabric is its own clock to nextpnr, so one
        # domain can have several critical paths, and the longest counts
        clocks_seen = [path["from"]]
        if domain in found:
            clocks_seen = found[domain]["clocks"] + clocks_seen
            found[domain]["clocks"] = clocks_seen
            if delay <= found[domain]["delay"]:
                continue
        found[domain] = {
            "clocks": clocks_seen,
            "delay": delay,
            "kinds": kinds,
            "endpoint_pin": pin,
            "endpoint": end["cell"] + "/" + end["port"],
        }
    return found


# ============================================================================
# Printing
# ============================================================================
def print_summary(rows_by_domain):
    print("clock       period ns  endpoints  failing  worst slack ns  total negative ns")
    for domain, rows in sorted(rows_by_domain.items()):
        failing = [r for r in rows if r["slack"] < 0]
        worst = min(r["slack"] for r in rows)
        total = sum(r["slack"] for r in failing)
        print(f"{domain:<10} {rows[0]['period']:>10.3f} {len(rows):>10} {len(failing):>8} "
              f"{worst:>15.3f} {total:>18.3f}")


def print_worst(domain, rows, top):
    print()
    print(f"{domain}: {min(top, len(rows))} worst of {len(rows)} endpoints "
          f"(ns, logic includes clock to output)")
    print("   slack   delay   logic   route  setup  levels  source unit -> endpoint unit")
    for row in rows[:top]:
        print(f"{row['slack']:>8.3f} {row['delay']:>7.3f} {row['logic']:>7.3f} {row['route']:>7.3f} "
              f"{row['setup']:>6.3f} {row['levels']:>7}  {row['source_unit']} -> {row['endpoint_unit']}")
        print(f"{'':>16}from {row['source']}")
        print(f"{'':>16}to   {row['endpoint']}")


def print_groups(domain, rows):
    """Failing paths by unit pair, every failing source of an endpoint counted"""
    groups = {}
    for row in rows:
        if row["slack"] >= 0:
            break
        for source, (source_unit, slack) in row["failing_sources"].items():
            key = (source_unit, row["endpoint_unit"])
            entry = groups.setdefault(key, [set(), set(), 0.0])
            entry[0].add(row["endpoint"])
            entry[1].add(cell_of(source))
            entry[2] = min(entry[2], slack)
    print()
    if not groups:
        print(f"{domain}: no failing endpoint")
        return
    print(f"{domain}: failing paths by unit pair, worst first")
    print("endpoints  sources  worst slack  source unit -> endpoint unit")
    for (source_unit, endpoint_unit), (endpoints, sources, worst) in sorted(groups.items(), key=lambda g: g[1][2]):
        print(f"{len(endpoints):>9} {len(sources):>8} {worst:>12.3f}  {source_unit} -> {endpoint_unit}")


def write_csv(path, rows):
    columns = ["domain", "slack", "required", "delay", "logic", "route", "setup", "skew", "levels",
               "source_unit", "endpoint_unit", "source", "endpoint"]
    with open(path, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(columns)
        for row in rows:
            writer.writerow([f"{row[c]:.3f}" if isinstance(row[c], float) else row[c] for c in columns])


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="place and route folder with routed.sdf and report.json")
    parser.add_argument("--top", type=int, default=30, help="worst endpoints listed per clock")
    parser.add_argument("--csv", help="write every endpoint, worst first, here")
    parser.add_argument("--depth", type=int, default=0, help="instance levels kept in a unit name (0 all)")
    parser.add_argument("--clock", action="append", help="NAME=REGEX of a clock root pin (replaces the design's)")
    parser.add_argument("--period", action="append", help="NAME=NS of a clock that is not in constr/clocks.csv")
    parser.add_argument("--require", default="rx_clk,tx_clk,mem_clk,dec_clk,host_clk",
                        help="clocks that must have endpoints and a critical path in the report")
    args = parser.parse_args()
    start_time = time.time()

    periods = check_hold.load_periods() if not args.clock else dict(check_hold.EXTRA_PERIODS)
    for option in args.period or []:
        name, _, value = option.partition("=")
        try:
            periods[name] = float(value)
        except ValueError:
            raise CheckError(f"bad --period {option!r}, expected NAME=NS")
    roots = check_hold.parse_roots(args.clock)
    required = [d for d in args.require.split(",") if d]
    errors = []

    sdf_path = os.path.join(args.run, "routed.sdf")
    if not os.path.isfile(sdf_path):
        raise CheckError(f"missing SDF file {sdf_path}")
    graph = check_hold.read_sdf(sdf_path)
    clocks = check_hold.clock_insertion(graph, roots)
    unknown = sorted({root for domain, root, _, _ in clocks.values() if domain is None})
    if unknown:
        raise CheckError(f"clock roots that are no listed clock: {unknown}")
    order = topological_order(graph)
    rows = endpoint_rows(graph, clocks, order, periods, args.depth)
    reference = nextpnr_paths(os.path.join(args.run, "report.json"), graph, clocks)

    rows.sort(key=lambda r: (r["domain"], r["slack"], r["endpoint"]))
    rows_by_domain = collections.OrderedDict()
    for row in rows:
        rows_by_domain.setdefault(row["domain"], []).append(row)
    for domain in required:
        if domain not in rows_by_domain:
            errors.append(f"{domain}: no endpoint reached from its own clock")

    print_summary(rows_by_domain)

    # ------------------------------------------------------------------------
    # Agreement with nextpnr
    # ------------------------------------------------------------------------
    print()
    print(f"Critical path against nextpnr's report (delay with setup less skew, ns, bound {AGREEMENT_NS})")
    print("clock       nextpnr  this tool  difference  same endpoint  at its endpoint  skew")
    for domain in sorted(set(rows_by_domain) | set(reference)):
        own = rows_by_domain.get(domain)
        theirs = reference.get(domain)
        if theirs is None:
            if domain in required:
                errors.append(f"{domain}: no critical path in the report to compare with")
            print(f"{domain:<10} {'none':>8}")
            continue
        if own is None:
            errors.append(f"{domain}: the report has a critical path but no endpoint was found")
            print(f"{domain:<10} {theirs['delay']:>8.3f} {'none':>10}")
            continue
        worst = own[0]
        at_theirs = [r for r in own if r["endpoint_pin"] == theirs["endpoint_pin"]]
        at_value = max(r["required"] for r in at_theirs) if at_theirs else None
        difference = round(worst["required"] - theirs["delay"], 3) + 0.0
        same = worst["endpoint_pin"] == theirs["endpoint_pin"]
        at_text = f"{at_value:>15.3f}" if at_value is not None else f"{'none':>15}"
        print(f"{domain:<10} {theirs['delay']:>8.3f} {worst['required']:>10.3f} {difference:>11.3f}"
              f"  {'yes' if same else 'no':>13} {at_text} {worst['skew']:>5.3f}")
        if abs(difference) > AGREEMENT_NS:
            errors.append(f"{domain}: worst path {worst['required']:.3f} ns, nextpnr {theirs['delay']:.3f} ns "
                          f"({theirs['endpoint']})")
        if at_value is None:
            errors.append(f"{domain}: nextpnr's endpoint {theirs['endpoint']} is not reached from its clock")
        elif abs(at_value - theirs["delay"]) > AGREEMENT_NS:
            errors.append(f"{domain}: {at_value:.3f} ns at nextpnr's endpoint {theirs['endpoint']}, "
                          f"nextpnr {theirs['delay']:.3f} ns")
        if len(theirs["clocks"]) > 1:
            print(f"{'':>10} nextpnr times this clock as {len(theirs['clocks'])} clocks: "
                  f"{', '.join(sorted(theirs['clocks']))}")
        skew_steps = {k: round(v, 3) for k, v in theirs["kinds"].items() if "skew" in k or "clk-to-clk" in k}
        if skew_steps:
            print(f"{'':>10} nextpnr counts clock steps in its delay: {skew_steps}")

    # ------------------------------------------------------------------------
    # Worst endpoints and failing groups per clock
    # ------------------------------------------------------------------------
    for domain, domain_rows in rows_by_domain.items():
        print_worst(domain, domain_rows, args.top)
        print_groups(domain, domain_rows)

    if args.csv:
        write_csv(args.csv, rows)

    print()
    for error in errors:
        print(f"path_report: {error}")
    failing = sum(1 for r in rows if r["slack"] < 0)
    print(f"path_report: {len(rows)} endpoints, {failing} failing, {len(errors)} errors "
          f"({time.time() - start_time:.0f} s)")
    return 1 if errors else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as exc:
        print(f"path_report: FAIL: {exc}")
        sys.exit(2)
