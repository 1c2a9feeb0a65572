#!/usr/bin/env python3
# ============================================================================
# check_hold.py : hold and removal checks from the routed delays
# ============================================================================

import argparse
import csv
import heapq
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Clock roots, matched against the pin where each clock path begins
CLOCK_ROOTS = [
    ("tx_clk",    r"u_pll_tx\.u_pll/CLKOP$"),
    ("mem_clk",   r"u_pll_mem\.u_pll/CLKOP$"),
    ("sdram_clk", r"u_pll_mem\.u_pll/CLKOS$"),
    ("dec_clk",   r"u_pll_dec\.u_pll/CLKOP$"),
    ("rx_clk",    r"^rgmii_rxc\$tr_io/O$"),
    ("host_clk",  r"^host_clk\$tr_io/O$"),
]

# The shifted SDRAM pin clock only clocks the pin's output DDR cell
EXTRA_PERIODS = {"sdram_clk": 7.5}

DEVICE = ["--85k", "--package", "CABGA381", "--speed", "8"]


class CheckError(Exception):
    pass


# ============================================================================
# SDF reader
# ============================================================================
TRIPLE = r"\((-?\d+):(-?\d+):(-?\d+)\)"
RE_INSTANCE = re.compile(r"^\s*\(INSTANCE\s*(.*)\)\s*$")
RE_INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s+" + TRIPLE + r"\s*" + TRIPLE + r"\)\s*$")
RE_IOPATH = re.compile(r"^\s*\(IOPATH\s+(\((?:posedge|negedge)\s+\S+\)|\S+)\s+(\S+)\s+" + TRIPLE + r"\s*" + TRIPLE + r"\)\s*$")
RE_SETUPHOLD = re.compile(r"^\s*\(SETUPHOLD\s+\((posedge|negedge)\s+(\S+)\)\s+\((posedge|negedge)\s+(\S+)\)\s+"
                          + TRIPLE + r"\s*" + TRIPLE + r"\)\s*$")
RE_CELLTYPE = re.compile(r'^\s*\(CELLTYPE\s+"(\w+)"\)\s*$')
RE_FRAME = re.compile(r"^\s*(\)|\(DELAYFILE|\(SDFVERSION .*\)|\(DESIGN .*\)|\(VENDOR .*\)|\(PROGRAM .*\)|"
                      r"\(DIVIDER /\)|\(TIMESCALE 1ps\)|\(CELL|\(DELAY|\(ABSOLUTE|\(TIMINGCHECK)\s*$")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(text):
    # The port follows the last unescaped slash
    match = re.match(r"^(.*[^\\])/([^/]+)$", text)
    if not match:
        raise CheckError(f"cannot split pin {text!r}")
    return unescape(match.group(1)), match.group(2)


def corner_pair(t1, t2):
    values = [int(v) for v in t1 + t2]
    return min(values[0], values[3]) / 1000.0, max(values[2], values[5]) / 1000.0


class TimingGraph:
    """Pins, routed net arcs, cell arcs and checks of one SDF file"""

    def __init__(self):
        self.pin_id = {}
        self.pin_name = []
        self.arcs_in = []
        self.arcs_out = []
        self.checks = []
        self.clock_pins = set()
        self.cell_arcs = []
        self.cell_type = {}

    def pin(self, cell, port):
        key = cell + "/" + port
        index = self.pin_id.get(key)
        if index is None:
            index = len(self.pin_name)
            self.pin_id[key] = index
            self.pin_name.append(key)
            self.arcs_in.append([])
            self.arcs_out.append([])
        return index

    def add_arc(self, source, sink, delay_min, delay_max, kind):
        self.arcs_in[sink].append((source, delay_min, delay_max, kind))
        self.arcs_out[source].append((sink, delay_min, delay_max, kind))


def ensure_sdf(run):
    """The run's SDF, written from its routed JSON when the run has none"""
    path = os.path.join(run, "routed.sdf")
    if os.path.isfile(path):
        return path
    routed = os.path.join(run, "routed.json")
    if not os.path.isfile(routed):
        raise CheckError(f"missing SDF file {path} and no routed.json to write it from")
    if shutil.which("nextpnr-ecp5") is None:
        raise CheckError("nextpnr-ecp5 not found, cannot write the SDF")
    partial = f"{path}.{os.getpid()}"
    command = ["nextpnr-ecp5", *DEVICE, "--json", routed, "--no-pack", "--no-place", "--no-route",
               "--sdf", partial, "--log", os.path.join(run, "sdf.log")]
    print(f"writing {path}: {' '.join(command)}")
    result = subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if result.returncode != 0 or not os.path.isfile(partial):
        raise CheckError(f"nextpnr-ecp5 could not write the SDF (exit {result.returncode}, see sdf.log)")
    os.replace(partial, path)
    return path


def read_sdf(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing SDF file {path}")
    graph = TimingGraph()
    instance = None
    celltype = None
    cell_paths = []
    check_index = {}
    depth = 0
    with open(path) as sdf:
        for number, line in enumerate(sdf, 1):
            match = RE_INTERCONNECT.match(line)
            if match:
                source = graph.pin(*split_pin(match.group(1)))
                sink = graph.pin(*split_pin(match.group(2)))
                delay_min, delay_max = corner_pair(match.group(3, 4, 5), match.group(6, 7, 8))
                graph.add_arc(source, sink, delay_min, delay_max, "net")
                continue
            match = RE_IOPATH.match(line)
            if match:
                if instance is None:
                    raise CheckError(f"{path}:{number}: IOPATH outside a cell")
                source_port = match.group(1).strip("()").split()[-1]
                delay_min, delay_max = corner_pair(match.group(3, 4, 5), match.group(6, 7, 8))
                cell_paths.append((instance, source_port, match.group(2), delay_min, delay_max))
                continue
            match = RE_SETUPHOLD.match(line)
            if match:
                if instance is None:
                    raise CheckError(f"{path}:{number}: SETUPHOLD outside a cell")
                data = graph.pin(instance, match.group(2))
                clock = graph.pin(instance, match.group(4))
                setup = corner_pair(match.group(5, 6, 7), match.group(5, 6, 7))
                hold = corner_pair(match.group(8, 9, 10), match.group(8, 9, 10))
                key = (data, clock)
                if key in check_index:
                    _, _, old_setup, old_hold = graph.checks[check_index[key]]
                    setup = (min(setup[0], old_setup[0]), max(setup[1], old_setup[1]))
                    hold = (min(hold[0], old_hold[0]), max(hold[1], old_hold[1]))
                    graph.checks[check_index[key]] = (data, clock, setup, hold)
                else:
                    check_index[key] = len(graph.checks)
                    graph.checks.append((data, clock, setup, hold))
                graph.clock_pins.add(clock)
                continue
            match = RE_INSTANCE.match(line)
            if match:
                instance = unescape(match.group(1).strip())
                graph.cell_type[instance] = celltype
                continue
            match = RE_CELLTYPE.match(line)
            if match:
                celltype = match.group(1)
                continue
            if RE_FRAME.match(line) or not line.strip():
                depth += line.count("(") - line.count(")")
                continue
            raise CheckError(f"{path}:{number}: unparsed SDF line: {line.strip()[:120]}")

    # A file cut at a line end parses line by line, so the frame must close
    if depth != 0:
        raise CheckError(f"{path}: {depth} unclosed groups at the end, truncated SDF")

    # An IOPATH from a checked clock pin is a clock-to-output arc, not logic
    for cell, source_port, sink_port, delay_min, delay_max in cell_paths:
        source = graph.pin(cell, source_port)
        sink = graph.pin(cell, sink_port)
        if source in graph.clock_pins:
            graph.cell_arcs.append((source, sink, delay_min, delay_max))
        else:
            graph.add_arc(source, sink, delay_min, delay_max, "cell")
    if not graph.checks:
        raise CheckError(f"{path}: no timing checks, not a routed SDF")
    return graph


# ============================================================================
# Clock tree
# ============================================================================
def domain_of_root(root_name, roots):
    found = [name for name, pattern in roots if re.search(pattern, root_name)]
    if len(found) != 1:
        return None
    return found[0]


def clock_insertion(graph, roots):
    """Domain and (min, max) insertion delay of every clock pin"""
    memo = {}

    def walk(pin, depth):
        if pin in memo:
            return memo[pin]
        if depth > 64:
            raise CheckError(f"clock path too deep at {graph.pin_name[pin]}")
        if not graph.arcs_in[pin]:
            domain = domain_of_root(graph.pin_name[pin], roots)
            result = (domain, graph.pin_name[pin], 0.0, 0.0)
        else:
            results = []
            for source, delay_min, delay_max, _ in graph.arcs_in[pin]:
                domain, root, low, high = walk(source, depth + 1)
                results.append((domain, root, low + delay_min, high + delay_max))
            roots_seen = {r[1] for r in results}
            if len(roots_seen) != 1:
                raise CheckError(f"clock pin {graph.pin_name[pin]} has several roots: {sorted(roots_seen)}")
            result = (results[0][0], results[0][1], min(r[2] for r in results), max(r[3] for r in results))
        memo[pin] = result
        return result

    clocks = {}
    for pin in graph.clock_pins:
        clocks[pin] = walk(pin, 0)
    return clocks


# ============================================================================
# Minimum arrival per launch domain
# ============================================================================
def min_arrivals(graph, clocks, corner):
    """Earliest arrival at every pin, per launch domain, in one corner (0 min, 1 max)"""
    best = {}
    heap = []
    for clock_pin, out_pin, delay_min, delay_max in graph.cell_arcs:
        domain, _, ins_min, ins_max = clocks[clock_pin]
        start = (ins_min + delay_min) if corner == 0 else (ins_max + delay_max)
        key = (out_pin, domain)
        if start < best.get(key, float("inf")):
            best[key] = start
            heapq.heappush(heap, (start, out_pin, domain))
    while heap:
        arrival, pin, domain = heapq.heappop(heap)
        if arrival > best.get((pin, domain), float("inf")):
            continue
        for sink, delay_min, delay_max, _ in graph.arcs_out[pin]:
            if sink in graph.clock_pins:
                continue
            value = arrival + (delay_min if corner == 0 else delay_max)
            key = (sink, domain)
            if value < best.get(key, float("inf")):
                best[key] = value
                heapq.heappush(heap, (value, sink, domain))
    return best


def hold_report(graph, clocks):
    """Worst hold (or removal) slack of every checked pin against its own clock"""
    rows = []
    arrivals = [min_arrivals(graph, clocks, corner) for corner in (0, 1)]
    for data, clock, _, hold in graph.checks:
        domain, _, ins_min, ins_max = clocks[clock]
        slacks = []
        for corner, arrival_map in enumerate(arrivals):
            arrival = arrival_map.get((data, domain))
            if arrival is None:
                continue
            required = (ins_min + hold[0]) if corner == 0 else (ins_max + hold[1])
            slacks.append((arrival - required, corner, arrival, required))
        if slacks:
            rows.append((domain, graph.pin_name[data], min(slacks)))
    return rows


# ============================================================================
# nextpnr log
# ============================================================================
def nextpnr_hold_count(log_path):
    """Hold violations that nextpnr itself reported after routing"""
    if not os.path.isfile(log_path):
        raise CheckError(f"missing nextpnr log {log_path}")
    text = open(log_path, errors="replace").read()
    if "Routing complete" not in text:
        raise CheckError(f"{log_path}: routing did not finish")
    routed = text[text.rindex("Routing complete"):]
    if "Max frequency for clock" not in routed:
        raise CheckError(f"{log_path}: no timing report section after routing")
    counts = re.findall(r"^Info: (\d+) Hold/min time violations", routed, re.M)
    return int(counts[-1]) if counts else 0


def load_periods():
    path = os.path.join(ROOT, "constr", "clocks.csv")
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    periods = dict(EXTRA_PERIODS)
    for row in csv.DictReader(open(path)):
        periods[row["Domain"]] = 1000.0 / float(row["Frequency (MHz)"])
    return periods


def parse_roots(options):
    if not options:
        return CLOCK_ROOTS
    roots = []
    for option in options:
        name, _, pattern = option.partition("=")
        if not pattern:
            raise CheckError(f"bad --clock {option!r}, expected NAME=REGEX")
        roots.append((name, pattern))
    return roots


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="place and route folder with routed.sdf and pnr.log")
    parser.add_argument("--clock", action="append", help="NAME=REGEX of a clock root pin (replaces the design's)")
    parser.add_argument("--require", default="rx_clk,tx_clk,mem_clk,dec_clk,host_clk",
                        help="domains that must have checked endpoints")
    parser.add_argument("--csv", help="write the worst hold slack of every checked pin here")
    args = parser.parse_args()

    start = time.time()
    roots = parse_roots(args.clock)
    errors = []

    own_count = nextpnr_hold_count(os.path.join(args.run, "pnr.log"))
    if own_count:
        errors.append(f"nextpnr reports {own_count} hold violations")

    graph = read_sdf(ensure_sdf(args.run))
    clocks = clock_insertion(graph, roots)
    unknown = sorted({root for domain, root, _, _ in clocks.values() if domain is None})
    if unknown:
        raise CheckError(f"clock roots that are no listed clock: {unknown}")

    rows = hold_report(graph, clocks)

    # ------------------------------------------------------------------------
    # Per clock summary
    # ------------------------------------------------------------------------
    summary = {}
    for domain, pin, slack in rows:
        entry = summary.setdefault(domain, [0, 0, None])
        entry[0] += 1
        if slack[0] < 0:
            entry[1] += 1
            errors.append(f"{domain}: hold violated at {pin}, slack {slack[0]:.3f} ns")
        if entry[2] is None or slack[0] < entry[2][1][0]:
            entry[2] = (pin, slack)

    print(f"nextpnr hold/min violations in its own report: {own_count}")
    print("domain      checked  violations  worst slack ns  corner  worst pin")
    for domain in sorted(summary):
        checked, failed, (pin, slack) = summary[domain]
        corner = "min" if slack[1] == 0 else "max"
        print(f"{domain:<10} {checked:>8} {failed:>11} {slack[0]:>15.3f}  {corner:<6}  {pin}")
    for domain in [d for d in args.require.split(",") if d]:
        if domain not in summary:
            errors.append(f"{domain}: no hold check found")

    if args.csv:
        with open(args.csv, "w", newline="") as out:
            writer = csv.writer(out)
            writer.writerow(["domain", "pin", "slack_ns", "corner", "arrival_ns", "required_ns"])
            for domain, pin, slack in sorted(rows, key=lambda r: r[2][0]):
                writer.writerow([domain, pin, f"{slack[0]:.3f}", "min" if slack[1] == 0 else "max",
                                 f"{slack[2]:.3f}", f"{slack[3]:.3f}"])

    for e in errors[:50]:
        print(f"check_hold: {e}")
    if len(errors) > 50:
        print(f"check_hold: ... {len(errors) - 50} more")
    print(f"check_hold: {len(errors)} errors ({time.time() - start:.0f} s)")
    return 1 if errors else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as exc:
        print(f"check_hold: FAIL: {exc}")
        sys.exit(2)
