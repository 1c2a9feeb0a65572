#!/usr/bin/env python3
# ============================================================================
# check_timing.py : clock targets and routed crossings from nextpnr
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

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# nextpnr clock net name patterns for each domain
DOMAIN_NETS = {
    "rx_clk":   r"rgmii_rxc",
    "tx_clk":   r"(^|[.$])tx_clk|u_pll_tx|dom_clk\[2\]",
    "mem_clk":  r"(^|[.$])mem_clk|u_pll_mem|dom_clk\[0\]",
    "dec_clk":  r"(^|[.$])dec_clk|u_pll_dec|dom_clk\[1\]",
    "host_clk": r"host_clk",
}

# ============================================================================
# Crossing cells
# ============================================================================
# Each rule names the always_ff block of the capturing register and of the
# launching register by one signal that the block assigns.
GRAY_RULES = [
    ("async_fifo.sv",   "wr_gray_meta",     "async_fifo.sv",   "wr_gray"),
    ("async_fifo.sv",   "rd_gray_meta",     "async_fifo.sv",   "rd_gray"),
    ("mac_rx_frame.sv", "read_gray_meta",   "mac_fb_reader.sv", "read_count_gray"),
    ("mac_fb_reader.sv", "frames_gray_meta", "mac_rx_frame.sv", "frames_gray"),
]

HANDSHAKE_RULES = [
    ("reg_cdc.sv",  "d_wdata",   "reg_cdc.sv",  "h_wdata_hold"),
    ("reg_cdc.sv",  "h_rdata",   "reg_cdc.sv",  "d_rdata_hold"),
    ("word_cdc.sv", "dst_value", "word_cdc.sv", "hold"),
]

# The receive side's open-object record is read by the link watchdog only
# after the receive clock has stopped for 134 mem_clk cycles, and it changes
# only at a receive clock edge (Specification, Section 7.1)
STOPPED_CLOCK_RULES = [
    ("mac_link_watchdog.sv", "name_record", "mac_rx_frame.sv", "record_open"),
    ("mac_link_watchdog.sv", "down_id",     "mac_rx_frame.sv", "record_open"),
]

SYNC_FIRST = ("bit_sync.sv", "meta")
RESET_SYNC = ("reset_sync.sv", "chain")
STORAGE_OWNERS = ("async_fifo.sv", "mac_frame_buffer.sv")

# Handshake data and FIFO storage are taken two destination edges after the
# first edge that can see the toggle or pointer. Settling within one
# destination period leaves a whole period spare.
SETTLE_PERIODS = 1.0

RAM_NAME = re.compile(r"^(.*)\.\d+\.\d+(\$.*)?$")


def domain_of(clock):
    for domain, pattern in DOMAIN_NETS.items():
        if re.search(pattern, clock):
            return domain
    return None


def load_targets():
    path = os.path.join(ROOT, "constr", "clocks.csv")
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    rows = csv.DictReader(open(path))
    return {r["Domain"]: float(r["Frequency (MHz)"]) for r in rows}


# ============================================================================
# Netlist and RTL
# ============================================================================
def load_cells(path):
    """Type and RTL source of every cell, and the cells with an asynchronous set or reset"""
    if not os.path.isfile(path):
        raise CheckError(f"missing routed netlist {path}")
    try:
        design = json.load(open(path))
        module = next(iter(design["modules"].values()))
        cells = module["cells"]
    except (ValueError, KeyError, StopIteration) as exc:
        raise CheckError(f"cannot read {path}: {exc}")
    result = {}
    asynchronous = set()
    for name, cell in cells.items():
        src = cell.get("attributes", {}).get("src", "")
        rtl_src = [s for s in src.split("|") if re.match(r"^(.*/)?rtl/.*\.sv:\d+", s)]
        result[name] = (cell["type"], rtl_src[0] if rtl_src else "")
        if cell.get("parameters", {}).get("SRMODE") == "ASYNC" and cell.get("connections", {}).get("LSR"):
            asynchronous.add(name)
    return result, asynchronous


class RtlBlocks:
    """Signals assigned by the always block that starts at a source line"""

    def __init__(self, rtl_root):
        self.rtl_root = rtl_root
        self.cache = {}

    def lookup(self, src, inferred=True):
        # An inferred register always points at its always block, so any
        # other line means that the RTL tree is not the one that was routed
        if not src:
            return None
        if src in self.cache:
            return self.cache[src]
        match = re.match(r"^(.*\.sv):(\d+)", src)
        path, line = match.group(1), int(match.group(2))
        full = path if os.path.isabs(path) else os.path.join(self.rtl_root, path)
        if not os.path.isfile(full) and "rtl/" in path:
            full = os.path.join(self.rtl_root, path[path.rindex("rtl/"):])
        if not os.path.isfile(full):
            raise CheckError(f"RTL file {full} of {src} not found (give --rtl-root)")
        lines = open(full).read().split("\n")
        if line > len(lines) or not re.match(r"^\s*always", lines[line - 1]):
            if not inferred:
                return None
            raise CheckError(f"{src} is not an always block in {full}; the RTL does not match the netlist")
        text = "\n".join(lines[line - 1:line + 400])
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        result = (os.path.basename(path), frozenset(self.assigned(text)))
        self.cache[src] = result
        return result

    @staticmethod
    def assigned(text):
        # Skip the sensitivity list, then read one statement
        start = text.index("@")
        depth, position = 0, start + 1
        while position < len(text):
            if text[position] == "(":
                depth += 1
            elif text[position] == ")":
                depth -= 1
                if depth == 0:
                    break
            position += 1
        body = text[position + 1:]
        tokens = re.findall(r"\bbegin\b|\bend\b|\bcase\b|\bendcase\b|\belse\b|<=|;|\(|\)|\[[^\]]*\]|\w+", body)
        names, block_depth, paren_depth, previous = [], 0, 0, None
        for index, token in enumerate(tokens):
            if token in ("begin", "case"):
                block_depth += 1
            elif token in ("end", "endcase"):
                block_depth -= 1
                if block_depth == 0 and not (index + 1 < len(tokens) and tokens[index + 1] == "else"):
                    break
            elif token == "(":
                paren_depth += 1
            elif token == ")":
                paren_depth -= 1
            elif token == "<=" and paren_depth == 0 and previous:
                names.append(previous)
            elif token == ";" and block_depth == 0 and paren_depth == 0:
                if not (index + 1 < len(tokens) and tokens[index + 1] == "else"):
                    break
            if re.match(r"^\w+$", token) and token not in ("begin", "end", "case", "endcase", "else"):
                previous = token
            elif not token.startswith("["):
                previous = None if token != "<=" else previous
        return names


def owner_files(cells):
    """Source files of the cells below each hierarchy prefix"""
    files = collections.defaultdict(set)
    for name, (_, src) in cells.items():
        if not src:
            continue
        base = os.path.basename(src.split(":")[0])
        parts = name.split(".")
        for depth in range(1, len(parts)):
            files[".".join(parts[:depth])].add(base)
    return files


def storage_owner(ram_cell, files):
    """The storage module that holds a RAM, from its nearest enclosing instance"""
    match = RAM_NAME.match(ram_cell)
    parts = (match.group(1) if match else ram_cell).split(".")[:-1]
    while parts:
        found = files.get(".".join(parts), set()) & set(STORAGE_OWNERS)
        if found:
            return sorted(found)[0], ".".join(parts)
        parts.pop()
    return None, None


# ============================================================================
# Crossing analysis
# ============================================================================
def find_crossings(graph, clocks):
    """Every checked pin reached from another clock, with its launch points"""
    domains = sorted({c[0] for c in clocks.values()}) + ["async"]
    bit = {d: 1 << i for i, d in enumerate(domains)}
    roots = {c[1] for c in clocks.values()}

    # Launch points: register outputs, LUT RAM outputs and unclocked sources
    launches = collections.defaultdict(list)
    for clock_pin, out_pin, delay_min, delay_max in graph.cell_arcs:
        domain, _, ins_min, ins_max = clocks[clock_pin]
        launches[out_pin].append((domain, "reg", ins_min + delay_min, ins_max + delay_max, clock_pin))
    for clock_pin in graph.clock_pins:
        cell, port = graph.pin_name[clock_pin].rsplit("/", 1)
        if port == "WCK":
            out_pin = graph.pin_id.get(cell + "/F")
            if out_pin is not None:
                launches[out_pin].append((clocks[clock_pin][0], "ram", 0.0, 0.0, clock_pin))
    sequential_outputs = {arc[1] for arc in graph.cell_arcs}
    for pin, name in enumerate(graph.pin_name):
        if graph.arcs_in[pin] or not graph.arcs_out[pin] or pin in sequential_outputs or name in roots:
            continue
        cell = name.rsplit("/", 1)[0]
        if graph.cell_type.get(cell) in ("TRELLIS_IO", "EHXPLLL"):
            launches[pin].append(("async", "pin", 0.0, 0.0, None))

    # Domains that reach each pin
    mask = [0] * len(graph.pin_name)
    work = []
    for pin, entries in launches.items():
        for entry in entries:
            mask[pin] |= bit[entry[0]]
        work.append(pin)
    while work:
        pin = work.pop()
        for sink, _, _, _ in graph.arcs_out[pin]:
            if sink in graph.clock_pins:
                continue
            merged = mask[sink] | mask[pin]
            if merged != mask[sink]:
                mask[sink] = merged
                work.append(sink)

    # Paths back from each crossing endpoint to its foreign launch points
    memo = {}

    def back(pin, domain):
        key = (pin, domain)
        if key in memo:
            return memo[key]
        result = {}
        own = [e for e in launches.get(pin, []) if e[0] == domain]
        if own:
            result[pin] = (0.0, 0.0, 0)
        else:
            for source, delay_min, delay_max, kind in graph.arcs_in[pin]:
                if not mask[source] & bit[domain] or source in graph.clock_pins:
                    continue
                for launch, (low, high, logic) in back(source, domain).items():
                    step = (low + delay_min, high + delay_max, logic + (kind == "cell"))
                    if launch in result:
                        old = result[launch]
                        step = (min(old[0], step[0]), max(old[1], step[1]), max(old[2], step[2]))
                    result[launch] = step
        memo[key] = result
        return result

    crossings = []
    for data, clock, setup, _ in graph.checks:
        capture = clocks[clock][0]
        foreign = mask[data] & ~bit[capture]
        for domain in domains:
            if not foreign & bit[domain]:
                continue
            for launch, (low, high, logic) in back(data, domain).items():
                for entry in launches[launch]:
                    if entry[0] != domain:
                        continue
                    crossings.append({
                        "from": domain, "to": capture, "endpoint": data, "launch": launch,
                        "kind": entry[1], "min": entry[2] + low, "max": entry[3] + high,
                        "logic": logic, "setup": setup[1], "capture_ins": clocks[clock][2:4],
                    })
    return crossings


def classify(crossing, graph, cells, rtl, files):
    endpoint_cell, endpoint_port = graph.pin_name[crossing["endpoint"]].rsplit("/", 1)
    launch_cell = graph.pin_name[crossing["launch"]].rsplit("/", 1)[0]
    endpoint_type, endpoint_src = cells.get(endpoint_cell, ("", ""))
    launch_type, launch_src = cells.get(launch_cell, ("", ""))
    endpoint_block = rtl.lookup(endpoint_src, endpoint_type == "TRELLIS_FF")
    launch_block = rtl.lookup(launch_src, launch_type == "TRELLIS_FF") if crossing["kind"] == "reg" else None

    def block_is(block, rule):
        return block is not None and block[0] == rule[0] and rule[1] in block[1]

    if endpoint_port == "LSR" and block_is(endpoint_block, RESET_SYNC):
        return "reset synchronizer", None
    if endpoint_port == "LSR":
        return None, "reset into a register that is no reset synchronizer"
    if block_is(endpoint_block, SYNC_FIRST):
        return "synchronizer first stage", None
    for rule in GRAY_RULES:
        if block_is(endpoint_block, rule[:2]) and block_is(launch_block, rule[2:]):
            if crossing["logic"]:
                return None, "Gray pointer bit passes through logic"
            return "Gray pointer", None
    for rule in HANDSHAKE_RULES:
        if block_is(endpoint_block, rule[:2]) and block_is(launch_block, rule[2:]):
            return "handshake data", None
    for rule in STOPPED_CLOCK_RULES:
        if block_is(endpoint_block, rule[:2]) and block_is(launch_block, rule[2:]):
            return "record read with its clock stopped", None
    if crossing["kind"] == "ram":
        owner, _ = storage_owner(launch_cell, files)
        if owner in STORAGE_OWNERS:
            return "FIFO storage", None
        return None, f"LUT RAM written in another clock, owned by {owner}"
    return None, "no crossing cell"


# ============================================================================
# Reset assertion crossings
# ============================================================================
# Clock arcs give no launch at an asynchronous set or reset, so a register
# whose set or reset is asserted from another clock's reset synchronizer, or
# from a PLL lock, starts paths of its own. A reset synchronizer chain may
# take locks and other clocks' registers, because its output is the reset of
# its own clock. Any other register is only reset by a chain of its own clock.
# Such a path must end in a synchronizer, in a register of the clock whose
# reset asserted it, or in a register that takes that reset itself.
def reset_crossings(graph, clocks, cells, asynchronous, rtl):
    """Paths from a register asserted by another domain's reset, each classified"""
    outputs = collections.defaultdict(list)
    clock_of = {}
    for clock_pin, out_pin, _, _ in graph.cell_arcs:
        cell = graph.pin_name[out_pin].rsplit("/", 1)[0]
        outputs[cell].append(out_pin)
        clock_of[cell] = clocks[clock_pin][0]
    owner = {pin: cell for cell, pins in outputs.items() for pin in pins}

    def block_is(cell, rule):
        kind, src = cells.get(cell, ("", ""))
        block = rtl.lookup(src, kind == "TRELLIS_FF")
        return block is not None and block[0] == rule[0] and rule[1] in block[1]

    chain_memo = {}

    def is_chain(cell):
        if cell not in chain_memo:
            chain_memo[cell] = block_is(cell, RESET_SYNC)
        return chain_memo[cell]

    def drivers(pin):
        """Register outputs, pins, locks and constants whose logic reaches pin"""
        if pin is None:
            return frozenset()
        seen, stack, found = {pin}, [pin], set()
        while stack:
            for source, _, _, _ in graph.arcs_in[stack.pop()]:
                if source in seen:
                    continue
                seen.add(source)
                if source in owner or not graph.arcs_in[source]:
                    found.add(source)
                else:
                    stack.append(source)
        return frozenset(found)

    def lsr_of(cell):
        pin = graph.pin_id.get(cell + "/LSR")
        return pin if pin is not None and graph.arcs_in[pin] else None

    reset_of = {}
    for cell in asynchronous:
        if cell in outputs and lsr_of(cell) is not None:
            reset_of[cell] = drivers(lsr_of(cell))

    # Registers asserted from another domain, to a fixed point, each with the
    # reset outputs or locks that assert it
    suspect = {}

    def roots_of(pin, cell):
        if pin in owner:
            source = owner[pin]
            if source in suspect:
                return suspect[source]
            if clock_of[source] != clock_of[cell] and (is_chain(source) or not is_chain(cell)):
                return {pin}
            return set()
        if graph.cell_type.get(graph.pin_name[pin].rsplit("/", 1)[0]) == "EHXPLLL" and not is_chain(cell):
            return {pin}
        return set()

    changed = True
    while changed:
        changed = False
        for cell, sources in reset_of.items():
            if cell in suspect:
                continue
            roots = set()
            for source in sources:
                roots |= roots_of(source, cell)
            if roots:
                suspect[cell] = frozenset(roots)
                changed = True

    def domain_of_root(pin):
        return clock_of[owner[pin]] if pin in owner else "async"

    checked = collections.defaultdict(list)
    inputs_of = collections.defaultdict(list)
    for data, clock, setup, _ in graph.checks:
        checked[data].append((clock, setup))
        inputs_of[graph.pin_name[data].rsplit("/", 1)[0]].append(data)

    # Outputs of reset synchronizers and synchronizers that reach a set or
    # reset input, in either mode
    reset_outputs = set()
    for cell in outputs:
        reset_outputs |= {pin for pin in drivers(lsr_of(cell))
                          if pin in owner and (is_chain(owner[pin]) or block_is(owner[pin], SYNC_FIRST))}

    # Resets that a register takes: through its set or reset, whatever the
    # mode, or as a reset output that its logic reads, which is how a
    # synchronous reset folded into the logic appears. From there back
    # through the reset inputs of the registers that drive it and through
    # registers fed by one register alone (synchronizer stages).
    taken_memo = {}

    def taken(cell):
        if cell in taken_memo:
            return taken_memo[cell]
        taken_memo[cell] = frozenset()
        work = list(drivers(lsr_of(cell)))
        for pin in inputs_of[cell]:
            work.extend(d for d in drivers(pin) if d in reset_outputs and owner[d] not in suspect)
        found = set()
        while work:
            pin = work.pop()
            if pin in found:
                continue
            found.add(pin)
            source = owner.get(pin)
            if source is None:
                continue
            work.extend(drivers(lsr_of(source)))
            for port in ("DI", "M", "TXDATA0"):
                data = drivers(graph.pin_id.get(source + "/" + port))
                if len(data) == 1 and next(iter(data)) in owner:
                    work.extend(data)
        taken_memo[cell] = frozenset(found)
        return taken_memo[cell]

    rows, held = [], 0
    for cell, roots in sorted(suspect.items()):
        origin = "+".join(sorted({domain_of_root(r) for r in roots}))
        for launch in outputs[cell]:
            # Combinational cone ahead of the launch, then the spread of
            # routed delays to each endpoint in it
            reach, stack = {launch}, [launch]
            while stack:
                for sink, _, _, _ in graph.arcs_out[stack.pop()]:
                    if sink not in reach and sink not in graph.clock_pins and sink not in owner:
                        reach.add(sink)
                        if sink not in checked:
                            stack.append(sink)
            memo = {launch: (0.0, 0.0, 0)}

            def delay(pin):
                if pin in memo:
                    return memo[pin]
                memo[pin] = None
                low, high, logic = None, None, 0
                for source, delay_min, delay_max, kind in graph.arcs_in[pin]:
                    if source not in reach or source in graph.clock_pins:
                        continue
                    found = delay(source)
                    if found is None:
                        continue
                    low = found[0] + delay_min if low is None else min(low, found[0] + delay_min)
                    high = found[1] + delay_max if high is None else max(high, found[1] + delay_max)
                    logic = max(logic, found[2] + (kind == "cell"))
                memo[pin] = None if low is None else (low, high, logic)
                return memo[pin]

            for endpoint in sorted(p for p in reach if p in checked):
                endpoint_cell, endpoint_port = graph.pin_name[endpoint].rsplit("/", 1)
                if endpoint_port == "LSR":
                    continue
                timing = delay(endpoint)
                if timing is None:
                    continue
                for clock, setup in checked[endpoint]:
                    capture = clocks[clock][0]
                    if block_is(endpoint_cell, SYNC_FIRST):
                        kind, note = "synchronizer first stage", f"asserted by a reset through {cell}"
                    elif all(r in owner and is_chain(owner[r]) and clock_of[owner[r]] == capture for r in roots) \
                            or roots <= taken(endpoint_cell):
                        held += 1
                        continue
                    else:
                        kind = "unclassified"
                        note = (f"asynchronous reset from {origin} through the set or reset of {cell}, into a "
                                f"register that neither takes that reset nor synchronizes it")
                    rows.append({
                        "from": origin, "to": capture, "endpoint": endpoint, "launch": launch, "kind": "reset",
                        "min": timing[0], "max": timing[1], "logic": timing[2], "setup": setup[1],
                        "capture_ins": clocks[clock][2:4], "class": kind, "note": note,
                    })
    return rows, len(suspect), held


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="place and route folder: report.json, routed.json, routed.sdf, pnr.log")
    parser.add_argument("--rtl-root", default=ROOT, help="tree whose rtl/ was placed and routed")
    parser.add_argument("--crossings", help="write the crossing table (CSV) here")
    parser.add_argument("--clock", action="append", help="NAME=REGEX of a clock root pin (replaces the design's)")
    parser.add_argument("--period", action="append", help="NAME=NS of a clock that is not in constr/clocks.csv")
    parser.add_argument("--no-targets", action="store_true", help="skip the clock target table (planted designs)")
    parser.add_argument("--unrouted", action="store_true",
                        help="classify the crossings of a packed netlist (nextpnr --pack-only --sdf), bound none")
    args = parser.parse_args()
    start = time.time()
    if args.unrouted:
        args.no_targets = True

    targets = load_targets()
    periods = {d: 1000.0 / f for d, f in targets.items()}
    periods.update(check_hold.EXTRA_PERIODS)
    for option in args.period or []:
        name, _, value = option.partition("=")
        try:
            periods[name] = float(value)
        except ValueError:
            raise CheckError(f"bad --period {option!r}, expected NAME=NS")
    errors = []

    # ------------------------------------------------------------------------
    # Clock targets
    # ------------------------------------------------------------------------
    if not args.no_targets:
        report_path = os.path.join(args.run, "report.json")
        try:
            report = json.load(open(report_path))
            fmax = report["fmax"]
        except (OSError, ValueError, KeyError) as exc:
            raise CheckError(f"cannot read {report_path}: {exc}")
        seen = {}
        for clock, figures in fmax.items():
            domain = domain_of(clock)
            if domain is None:
                errors.append(f"clock {clock} belongs to no listed domain")
                continue
            seen[domain] = figures["achieved"]
        print("domain     target MHz  achieved MHz  result")
        for domain, target in targets.items():
            achieved = seen.get(domain)
            if achieved is None:
                errors.append(f"{domain}: no figure in the report")
                print(f"{domain:<10} {target:>10.2f}  {'none':>12}  FAIL")
                continue
            ok = achieved >= target
            if not ok:
                errors.append(f"{domain}: {achieved:.2f} MHz against {target:.2f} MHz")
            print(f"{domain:<10} {target:>10.2f}  {achieved:>12.2f}  {'met' if ok else 'FAIL'}")

    # ------------------------------------------------------------------------
    # Routed crossings
    # ------------------------------------------------------------------------
    graph = check_hold.read_sdf(check_hold.ensure_sdf(args.run))
    routed = any(arc[2] for arcs in graph.arcs_in for arc in arcs if arc[3] == "net")
    if routed == args.unrouted:
        raise CheckError("the SDF has routed net delays, so --unrouted does not apply" if routed else
                         "the SDF has no routed net delays; give --unrouted to classify a packed netlist")
    roots = check_hold.parse_roots(args.clock)
    clocks = check_hold.clock_insertion(graph, roots)
    unknown = sorted({c[1] for c in clocks.values() if c[0] is None})
    if unknown:
        raise CheckError(f"clock roots that are no listed clock: {unknown}")
    for name, _ in roots:
        if name not in periods:
            raise CheckError(f"clock {name} has no period in constr/clocks.csv")
    cells, asynchronous = load_cells(os.path.join(args.run, "routed.json"))
    rtl = RtlBlocks(args.rtl_root)
    files = owner_files(cells)

    rows = []
    for crossing in find_crossings(graph, clocks):
        kind, reason = classify(crossing, graph, cells, rtl, files)
        crossing["class"] = kind or "unclassified"
        crossing["note"] = reason or ""
        crossing["bound"] = None
        crossing["margin"] = None
        if kind is None:
            errors.append(f"unclassified crossing {crossing['from']}->{crossing['to']}: "
                          f"{graph.pin_name[crossing['launch']]} -> {graph.pin_name[crossing['endpoint']]} ({reason})")
        rows.append(crossing)

    reset_rows, asserted, held = reset_crossings(graph, clocks, cells, asynchronous, rtl)
    for crossing in reset_rows:
        crossing["bound"] = None
        crossing["margin"] = None
        if crossing["class"] == "unclassified":
            errors.append(f"unsynchronized reset {crossing['from']}->{crossing['to']}: "
                          f"{graph.pin_name[crossing['launch']]} -> {graph.pin_name[crossing['endpoint']]}")
        rows.append(crossing)

    # Handshake data and FIFO storage: settled a destination period early.
    # An unrouted netlist has no delays to bound.
    for row in rows:
        if args.unrouted:
            continue
        if row["class"] in ("handshake data", "FIFO storage"):
            row["bound"] = SETTLE_PERIODS * periods[row["to"]]
            row["margin"] = row["bound"] - row["max"] - row["setup"]
            if row["margin"] < 0:
                errors.append(f"{row['class']} {graph.pin_name[row['endpoint']]}: settles {row['max']:.2f} ns "
                              f"after launch, {row['bound']:.2f} ns allowed")
        elif row["class"] == "synchronizer first stage" and row["kind"] in ("reg", "reset"):
            row["bound"] = periods[row["to"]]
            row["margin"] = row["bound"] - row["max"]
            if row["logic"]:
                row["note"] = "source passes through logic"
            if row["margin"] < 0:
                errors.append(f"synchronizer {graph.pin_name[row['endpoint']]}: {row['max']:.2f} ns over "
                              f"{row['bound']:.2f} ns")

    # Gray pointers: bit skew within the shorter of the two periods
    groups = collections.defaultdict(list)
    for row in rows:
        if row["class"] != "Gray pointer" or args.unrouted:
            continue
        endpoint_cell = graph.pin_name[row["endpoint"]].rsplit("/", 1)[0]
        signal = re.sub(r"(_TRELLIS_FF_Q)?(_\d+)?$", "", endpoint_cell)
        if not re.search(r"_gray_meta$", signal):
            errors.append(f"cannot group Gray pointer bit {endpoint_cell}")
            continue
        groups[signal].append(row)
    gray_summary = []
    for signal, members in sorted(groups.items()):
        early = min(r["min"] - r["capture_ins"][1] for r in members)
        late = max(r["max"] - r["capture_ins"][0] for r in members)
        skew = late - early
        bound = min(periods[members[0]["from"]], periods[members[0]["to"]])
        gray_summary.append((signal, len(members), skew, bound, max(r["max"] for r in members)))
        for r in members:
            r["bound"], r["margin"] = bound, bound - skew
        if skew > bound:
            errors.append(f"Gray pointer {signal}: bit skew {skew:.2f} ns over {bound:.2f} ns")

    # Block RAM written in one clock and read in another
    ram_rows = []
    for cell, kind in graph.cell_type.items():
        if kind != "DP16KD":
            continue
        ports = {}
        for port in ("CLKA", "CLKB"):
            pin = graph.pin_id.get(cell + "/" + port)
            if pin in clocks:
                ports[port] = clocks[pin][0]
        if len(set(ports.values())) == 2:
            owner, _ = storage_owner(cell, files)
            ram_rows.append((cell, ports["CLKA"], ports["CLKB"], owner))
            if owner not in STORAGE_OWNERS:
                errors.append(f"block RAM {cell} spans {ports['CLKA']} and {ports['CLKB']}, owned by {owner}")

    # ------------------------------------------------------------------------
    # Summary
    # ------------------------------------------------------------------------
    by_class = collections.defaultdict(list)
    for row in rows:
        by_class[row["class"]].append(row)
    print(f"{len(rows)} crossing paths into {len({r['endpoint'] for r in rows})} endpoints, "
          f"worst routed delay {max((r['max'] for r in rows), default=0.0):.2f} ns")
    print("class                      paths  endpoints  worst max ns  least margin ns")
    for kind in sorted(by_class):
        members = by_class[kind]
        margins = [r["margin"] for r in members if r["margin"] is not None]
        least = f"{min(margins):>15.2f}" if margins else f"{'none':>15}"
        print(f"{kind:<26} {len(members):>5}  {len({r['endpoint'] for r in members}):>9}  "
              f"{max(r['max'] for r in members):>12.2f}  {least}")
    print(f"{asserted} registers asserted from another domain's reset, {held} of their paths end in a "
          f"register held by the same reset")
    if args.unrouted:
        print("netlist not routed: crossings classified, no bound checked")
    print("Gray pointer                bits  skew ns  bound ns  worst max ns")
    for signal, bits, skew, bound, worst in gray_summary:
        print(f"{signal:<26} {bits:>5}  {skew:>7.2f}  {bound:>8.2f}  {worst:>12.2f}")
    print(f"{len(ram_rows)} block RAMs written and read in different clocks")
    through_logic = [r for r in rows if r["class"] == "synchronizer first stage" and r["logic"]]
    if through_logic:
        print(f"{len(through_logic)} paths into synchronizers pass through logic in the source clock:")
        for r in through_logic[:20]:
            print(f"  {graph.pin_name[r['launch']]} -> {graph.pin_name[r['endpoint']]}")

    if args.crossings:
        with open(args.crossings, "w", newline="") as out:
            writer = csv.writer(out)
            writer.writerow(["class", "from", "to", "launch", "endpoint", "min_ns", "max_ns", "logic_cells",
                             "bound_ns", "margin_ns", "note"])
            for r in sorted(rows, key=lambda r: (r["class"], r["from"], r["to"], graph.pin_name[r["endpoint"]])):
                writer.writerow([r["class"], r["from"], r["to"], graph.pin_name[r["launch"]],
                                 graph.pin_name[r["endpoint"]], f"{r['min']:.3f}", f"{r['max']:.3f}", r["logic"],
                                 "" if r["bound"] is None else f"{r['bound']:.3f}",
                                 "" if r["margin"] is None else f"{r['margin']:.3f}", r["note"]])
            for cell, clock_a, clock_b, owner in ram_rows:
                writer.writerow(["block RAM storage", clock_a, clock_b, cell + "/CLKA", cell + "/CLKB",
                                 "", "", "", "", "", f"owned by {owner}"])

    for e in errors:
        print(f"check_timing: {e}")
    print(f"check_timing: {len(errors)} errors ({time.time() - start:.0f} s)")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    try:
        sys.exit(main())
    except CheckError as exc:
        print(f"check_timing: FAIL: {exc}")
        sys.exit(2)
