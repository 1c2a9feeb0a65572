#!/usr/bin/env python3
# ============================================================================
# check_io.py : pin registers placed in their I/O cells
# ============================================================================

import argparse
import collections
import csv
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_hold  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Ports with no pin register, and why
EXEMPT = {
    "host_clk":    "clock",
    "rgmii_rxc":   "clock",
    "osc_clk":     "clock",
    "host_rst_n":  "asynchronous reset",
    "board_rst_n": "asynchronous reset",
}

IOLOGIC_TYPES = ("IOLOGIC", "SIOLOGIC")

# Port groups of the routed I/O figures
INTERFACES = [
    ("RGMII receive",  r"^rgmii_(rxd|rx_ctl)"),
    ("RGMII transmit", r"^rgmii_(txd|tx_ctl|txc)"),
    ("SDRAM",          r"^sdram_"),
    ("host bridge",    r"^host_"),
    ("other",          r""),
]


CheckError = check_hold.CheckError


def load_design(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing routed netlist {path}")
    try:
        design = json.load(open(path))
        module = next(iter(design["modules"].values()))
        return module["cells"], module["ports"]
    except (ValueError, KeyError, StopIteration) as exc:
        raise CheckError(f"cannot read {path}: {exc}")


def load_pins(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing pin list {path}")
    rows = list(csv.DictReader(open(path)))
    if not rows or "Port" not in rows[0] or "Direction" not in rows[0]:
        raise CheckError(f"{path}: no Port and Direction columns")
    return rows


def interface_of(port):
    return next(name for name, pattern in INTERFACES if re.search(pattern, port))


def connected(cell, port):
    bits = cell["connections"].get(port, [])
    return bits[0] if bits else None


# ============================================================================
# One pad
# ============================================================================
def check_pad(pad, cells, drivers, sinks):
    """Registers of one pad, or the reason it has none in its I/O cell"""
    direction = pad["parameters"].get("DIR", "")
    found, problems = [], []

    def logic_behind(net, port):
        source = drivers.get(net)
        if source is None or cells[source[0]]["type"] not in IOLOGIC_TYPES or source[1] != port:
            return None
        return cells[source[0]]

    # Input side
    pad_out = connected(pad, "O")
    if pad_out is not None and sinks.get(pad_out):
        users = sinks[pad_out]
        fabric = [f"{c}.{p}" for c, p in users if cells[c]["type"] not in IOLOGIC_TYPES or p != "PADDI"]
        if fabric:
            problems.append(f"pad input goes to the fabric ({', '.join(fabric[:3])})")
        for cell_name, port in users:
            cell = cells[cell_name]
            if cell["type"] not in IOLOGIC_TYPES or port != "PADDI":
                continue
            if connected(cell, "INFF") is not None and cell["parameters"].get("FF.INREGMODE", "FF") == "FF":
                found.append("input register")
            elif connected(cell, "RXDATA0") is not None and connected(cell, "RXDATA1") is not None:
                found.append("input DDR")
            else:
                problems.append(f"{cell_name} passes the input through unregistered")

    # Output side
    if direction in ("OUTPUT", "BIDIR"):
        if connected(pad, "I") is not None:
            source = drivers.get(connected(pad, "I"))
            problems.append(f"pad driven from the fabric ({source[0] if source else 'undriven'})")
        data = connected(pad, "IOLDO")
        logic = logic_behind(data, "IOLDO") if data is not None else None
        if data is not None and logic is None:
            problems.append("IOLDO does not come from an I/O logic cell")
        if logic is not None:
            ddr = logic["parameters"].get("MODE") == "IDDRX1_ODDRX1" and pad["parameters"].get("DATAMUX_ODDR") == "IOLDO"
            if ddr and connected(logic, "TXDATA0") is not None and connected(logic, "TXDATA1") is not None:
                found.append("output DDR")
            elif (pad["parameters"].get("DATAMUX_OREG") == "IOLDO"
                  and logic["parameters"].get("OUTREG.OUTREGMODE") == "FF"
                  and connected(logic, "TXDATA0") is not None):
                found.append("output register")
            else:
                problems.append("I/O logic cell drives the pad without its output register")
        if connected(pad, "T") is not None:
            problems.append("output enable comes from the fabric")
        enable = connected(pad, "IOLTO")
        if direction == "BIDIR":
            logic = logic_behind(enable, "IOLTO") if enable is not None else None
            if (logic is None or logic["parameters"].get("TSREG.OUTREGMODE") != "FF"
                    or pad["parameters"].get("TRIMUX_TSREG") != "IOLTO"):
                problems.append("output enable is not registered in the I/O cell")
            else:
                found.append("enable register")
    return direction, found, problems


# ============================================================================
# Routed figures of the I/O cells
# ============================================================================
def io_figures(graph, clocks, logic_cells):
    """Clock insertion, checks and adjacent routing of each group's I/O cells"""
    figures = collections.defaultdict(lambda: collections.defaultdict(list))
    check_of = collections.defaultdict(list)
    for data, clock, setup, hold in graph.checks:
        check_of[graph.pin_name[data].rsplit("/", 1)[0]].append((graph.pin_name[data], setup, hold))
    clock_to_out = collections.defaultdict(list)
    for _, out_pin, low, high in graph.cell_arcs:
        clock_to_out[graph.pin_name[out_pin].rsplit("/", 1)[0]].append((low, high))

    for group, port, cell in logic_cells:
        entry = figures[group]
        clock = graph.pin_id.get(cell + "/CLK")
        if clock in clocks:
            entry["clock"].append(clocks[clock][0])
            entry["insertion"].extend(clocks[clock][2:4])
        for name, setup, hold in check_of.get(cell, []):
            if name.endswith(("/LSR", "/CE")):
                continue
            entry["setup"].extend(setup)
            entry["hold"].extend(hold)
        for low, high in clock_to_out.get(cell, []):
            entry["clock to output"].extend((low, high))
        for port_name in ("PADDI",):
            pin = graph.pin_id.get(cell + "/" + port_name)
            for _, low, high, _ in graph.arcs_in[pin] if pin is not None else []:
                entry["pad to cell"].extend((low, high))
        for port_name in ("IOLDO", "IOLTO"):
            pin = graph.pin_id.get(cell + "/" + port_name)
            for _, low, high, _ in graph.arcs_out[pin] if pin is not None else []:
                entry["cell to pad"].extend((low, high))
        for port_name in ("TXDATA0", "TXDATA1", "TSDATA0"):
            pin = graph.pin_id.get(cell + "/" + port_name)
            for source, low, high, _ in graph.arcs_in[pin] if pin is not None else []:
                if not graph.pin_name[source].startswith(("$PACKER_GND", "$PACKER_VCC")):
                    entry["fabric to cell"].extend((low, high))
        for port_name in ("INFF", "RXDATA0", "RXDATA1"):
            pin = graph.pin_id.get(cell + "/" + port_name)
            for _, low, high, _ in graph.arcs_out[pin] if pin is not None else []:
                entry["cell to fabric"].extend((low, high))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="place and route folder with routed.json")
    parser.add_argument("--pins", default=os.path.join(ROOT, "constr", "pins.csv"))
    parser.add_argument("--exempt", action="append", help="PORT=REASON of a port with no pin register "
                        "(replaces the design's list)")
    parser.add_argument("--clock", action="append", help="NAME=REGEX of a clock root pin (replaces the design's)")
    args = parser.parse_args()

    exempt = EXEMPT
    if args.exempt:
        exempt = dict(option.split("=", 1) for option in args.exempt)

    cells, ports = load_design(os.path.join(args.run, "routed.json"))
    pins = load_pins(args.pins)

    drivers, sinks = {}, collections.defaultdict(list)
    for cell_name, cell in cells.items():
        for port, bits in cell["connections"].items():
            direction = cell.get("port_directions", {}).get(port)
            for net in bits:
                if not isinstance(net, int):
                    continue
                if direction == "output":
                    drivers[net] = (cell_name, port)
                else:
                    sinks[net].append((cell_name, port))
    pad_of_net = {}
    for cell_name, cell in cells.items():
        if cell["type"] == "TRELLIS_IO" and connected(cell, "B") is not None:
            pad_of_net[connected(cell, "B")] = cell_name

    errors = []
    counts = collections.Counter()
    logic_cells = set()
    print("port              direction  registers in the I/O cell")
    for row in pins:
        port = row["Port"]
        match = re.match(r"^(\w+)(?:\[(\d+)\])?$", port)
        if not match or match.group(1) not in ports:
            errors.append(f"{port}: not a port of the routed design")
            continue
        bits = ports[match.group(1)]["bits"]
        index = int(match.group(2) or 0)
        if index >= len(bits) or bits[index] not in pad_of_net:
            errors.append(f"{port}: no pad in the routed design")
            continue
        pad = cells[pad_of_net[bits[index]]]

        if port in exempt:
            reason = exempt[port]
            if reason == "clock":
                users = sinks.get(connected(pad, "O"), [])
                others = [c for c, _ in users if cells[c]["type"] not in ("DCCA", "EHXPLLL")]
                if not users or others:
                    errors.append(f"{port}: exempt as a clock but feeds {others[:3] or 'nothing'}")
            elif reason != "asynchronous reset":
                errors.append(f"{port}: exemption {reason!r} not understood")
            counts["exempt"] += 1
            print(f"{port:<17} {row['Direction']:<10} none, {reason}")
            continue

        direction, found, problems = check_pad(pad, cells, drivers, sinks)
        for net in (connected(pad, "O"), connected(pad, "IOLDO"), connected(pad, "IOLTO")):
            for cell_name, _ in sinks.get(net, []) + ([drivers[net]] if net in drivers else []):
                if cells[cell_name]["type"] in IOLOGIC_TYPES:
                    logic_cells.add((interface_of(port), port, cell_name))
        wanted = {"input": ("INPUT",), "output": ("OUTPUT",), "inout": ("BIDIR",)}.get(row["Direction"])
        if wanted is None:
            errors.append(f"{port}: direction {row['Direction']!r} not understood")
            continue
        if direction not in wanted:
            problems.append(f"pad direction {direction} against {row['Direction']}")
        need = {"input": 1, "output": 1, "inout": 3}[row["Direction"]]
        if len(found) < need and not problems:
            problems.append("no pin register found")
        for problem in problems:
            errors.append(f"{port}: {problem}")
        counts["checked"] += 1
        print(f"{port:<17} {row['Direction']:<10} {', '.join(found) if found else 'NONE'}"
              f"{'  FAIL' if problems else ''}")

    print(f"{counts['checked']} ports checked, {counts['exempt']} exempt")
    if not counts["checked"]:
        errors.append("no port checked")

    # ------------------------------------------------------------------------
    # Routed figures of the pin registers, ns
    # ------------------------------------------------------------------------
    graph = check_hold.read_sdf(check_hold.ensure_sdf(args.run))
    clocks = check_hold.clock_insertion(graph, check_hold.parse_roots(args.clock))
    unknown = sorted({c[1] for c in clocks.values() if c[0] is None})
    if unknown:
        raise CheckError(f"clock roots that are no listed clock: {unknown}")
    figures = io_figures(graph, clocks, sorted(logic_cells))
    print("interface       figure            min ns  max ns")
    for group, _ in INTERFACES:
        if group not in figures:
            continue
        entry = figures[group]
        print(f"{group:<15} clock             {', '.join(sorted(set(entry.pop('clock', [])))) or 'none'}")
        for figure in ("insertion", "pad to cell", "setup", "hold", "clock to output", "cell to pad",
                       "fabric to cell", "cell to fabric"):
            values = entry.get(figure)
            if values:
                print(f"{'':<15} {figure:<16} {min(values):>7.3f} {max(values):>7.3f}")
    for e in errors:
        print(f"check_io: {e}")
    print(f"check_io: {len(errors)} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as exc:
        print(f"check_io: FAIL: {exc}")
        sys.exit(2)
