# ============================================================================
# lane_region.py : lane and its symbol loop inside the lane rectangle
# ============================================================================
# Run as nextpnr --pre-place with FLOORPLAN_REGION naming a lane row of the
# region table. Every cell goes into that rectangle, and the cells of the
# symbol loop into a box beside the block RAM row.

import math
import os
import re
import sys
from collections import Counter, OrderedDict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import floorplan  # noqa: E402

# Registers of the loop: the window and its bit count, the position, which
# the loop's count also reaches, and the input words, which the word
# placement starts from
LOOP_REGISTERS = ("u_decode.window", "u_decode.window_bits", "u_decode.pos",
                  "u_fetch.queue0", "u_fetch.queue1")

# The loop is every logic cell on a path from one of these registers to
# another, and then from the registers that steer those cells as well. It
# is found on the packed netlist, so the box holds the same logic whatever
# names the mapper gives its cells, and the box is sized from its count.
# Boxes of 64% to 66% placed on every seed. At 75% and 83% some seeds found
# no legal placement.
LOOP_ROWS = 10
LOOP_FILL = 0.64

# Inputs through which a value passes to an output in the same cycle
COMB_INPUTS = ("A", "B", "C", "D", "M", "FCI", "FXA", "FXB", "F1")
FLIPFLOP_INPUTS = ("DI", "M", "CE")


class Members:
    """Region pattern that matches a fixed set of cell names."""

    def __init__(self, names):
        self.names = names

    def match(self, name):
        return name in self.names


def cone(cells, starts):
    # Logic reached forward from the registers' outputs
    ahead = set()
    stack = [floorplan.net_of(cells[name], "Q") for name in starts]
    seen = set()
    while stack:
        net = stack.pop()
        if net is None or str(net.name) in seen:
            continue
        seen.add(str(net.name))
        for user in net.users:
            name = str(user.cell.name)
            if name in ahead or name not in cells or str(user.cell.type) != "TRELLIS_COMB":
                continue
            if str(user.port) not in COMB_INPUTS:
                continue
            ahead.add(name)
            stack.extend(net_out for port, net_out in floorplan.port_nets(user.cell)
                         if port in ("F", "OFX", "FCO"))

    # Logic reached backward from the registers' inputs
    behind = set()
    stack = [net for name in starts for port, net in floorplan.port_nets(cells[name])
             if port in FLIPFLOP_INPUTS]
    seen = set()
    while stack:
        net = stack.pop()
        if str(net.name) in seen or net.driver.cell is None:
            continue
        seen.add(str(net.name))
        driver = net.driver.cell
        name = str(driver.name)
        if name in behind or name not in cells or str(driver.type) != "TRELLIS_COMB":
            continue
        behind.add(name)
        stack.extend(net_in for port, net_in in floorplan.port_nets(driver) if port in COMB_INPUTS)

    return ahead & behind


def loop_cells(cells):
    register = re.compile("(" + "|".join(re.escape(r) for r in LOOP_REGISTERS) + r")(\[\d+\])?\Z")
    seeds = Counter()
    starts = []
    for name, cell in cells.items():
        if str(cell.type) != "TRELLIS_FF":
            continue
        q = floorplan.net_of(cell, "Q")
        hit = re.match(r"(.*?)_TRELLIS_FF", name)
        for label in (str(q.name) if q is not None else "", hit.group(1) if hit else ""):
            found = register.match(label)
            if found:
                seeds[found.group(1)] += 1
                starts.append(name)
                break
    missing = [r for r in LOOP_REGISTERS if not seeds[r]]
    if missing:
        raise floorplan.FloorplanError("no flip-flop of loop register " + ", ".join(missing))

    loop = cone(cells, starts)

    # Registers that steer the loop cells (the count's mode, go and slow
    # consumption) join, with the logic that loads them
    steering = set()
    for name in loop:
        for port, net in floorplan.port_nets(cells[name]):
            driver = net.driver.cell
            if port in COMB_INPUTS and driver is not None and str(driver.type) == "TRELLIS_FF":
                steering.add(str(driver.name))
    seeds["steering"] = len(steering - set(starts))
    starts = sorted(set(starts) | steering)
    loop = cone(cells, starts)
    if not loop:
        raise floorplan.FloorplanError("no logic between the loop registers")
    return set(starts) | loop, seeds, len(loop)


table = floorplan.default_table()
name = os.environ.get("FLOORPLAN_REGION", "")
regions = floorplan.read_regions(table)
if name not in regions:
    raise floorplan.FloorplanError(f"no region {name} in {table}")
x0, y0, x1, y1 = regions[name]["rects"][0]

cells = {}
for cell_name, cell in ctx.cells:  # noqa: F821
    cells[str(cell_name)] = cell
members, seeds, logic = loop_cells(cells)
columns = math.ceil(logic / (8 * LOOP_FILL * LOOP_ROWS))
if columns > x1 - x0 + 1:
    raise floorplan.FloorplanError(f"loop of {logic} logic cells needs {columns} columns, region {name} has {x1 - x0 + 1}")
print(f"loop: {logic} logic cells between {sum(seeds.values())} register bits ("
      + ", ".join(f"{r} {seeds[r]}" for r in list(LOOP_REGISTERS) + ["steering"]) + f"), box {columns} x {LOOP_ROWS} tiles")

# Loop box on the side of the block RAM row with more room
ebr_rows = set()
for bel in ctx.getBels():  # noqa: F821
    loc = ctx.getBelLocation(bel)  # noqa: F821
    if str(ctx.getBelType(bel)) == "DP16KD" and x0 <= loc.x <= x1 and y0 <= loc.y <= y1:  # noqa: F821
        ebr_rows.add(loc.y)
if not ebr_rows:
    raise floorplan.FloorplanError(f"region {name} holds no block RAM row")
ebr = min(ebr_rows)
if ebr - y0 >= y1 - ebr:
    loop_y1 = ebr - 1
    loop_y0 = max(y0, loop_y1 - LOOP_ROWS + 1)
else:
    loop_y0 = ebr + 1
    loop_y1 = min(y1, loop_y0 + LOOP_ROWS - 1)
loop_x0 = max(x0, (x0 + x1) // 2 - columns // 2)
loop_x1 = min(x1, loop_x0 + columns - 1)

plan = OrderedDict()
plan[name + "_loop"] = {"rects": [(loop_x0, loop_y0, loop_x1, loop_y1)],
                        "patterns": [("symbol loop", Members(members))]}
plan[name] = {"rects": regions[name]["rects"], "patterns": [("*", re.compile(".*"))]}
floorplan.apply(ctx, plan, f"{table}, region {name} with its loop box")  # noqa: F821
