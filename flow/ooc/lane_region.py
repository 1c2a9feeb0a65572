# ============================================================================
# lane_region.py : lane and its symbol loop inside the lane rectangle
# ============================================================================
# Run as nextpnr --pre-place with FLOORPLAN_REGION naming a lane row of the
# region table. Every cell goes into that rectangle, and the cells of the
# symbol loop into a box of LOOP_COLUMNS x LOOP_ROWS beside the block RAM row.

import os
import re
import sys
from collections import OrderedDict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import floorplan  # noqa: E402

# A box of 20 x 10 tiles holds the loop at about two thirds full. At 14 x 12
# (83%) one seed of three found no legal placement.
LOOP_COLUMNS = 20
LOOP_ROWS = 10

# Packed cell names of the window, its shifts, the root tables, the select,
# the position register, which the loop's count also reaches, and the input
# word registers, which the word placement starts from
LOOP_CELLS = ("u_decode.window*", "u_decode.table_entry*", "u_decode.g_loop*",
              "u_decode.bits_after*", "u_decode.pos_TRELLIS_FF*", "u_fetch.queue*")


def pattern(text):
    return (text, re.compile(".*".join(re.escape(part) for part in text.split("*")) + r"\Z"))


table = floorplan.default_table()
name = os.environ.get("FLOORPLAN_REGION", "")
regions = floorplan.read_regions(table)
if name not in regions:
    raise floorplan.FloorplanError(f"no region {name} in {table}")
x0, y0, x1, y1 = regions[name]["rects"][0]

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
loop_x0 = max(x0, (x0 + x1) // 2 - LOOP_COLUMNS // 2)
loop_x1 = min(x1, loop_x0 + LOOP_COLUMNS - 1)

plan = OrderedDict()
plan[name + "_loop"] = {"rects": [(loop_x0, loop_y0, loop_x1, loop_y1)],
                        "patterns": [pattern(p) for p in LOOP_CELLS]}
plan[name] = {"rects": regions[name]["rects"], "patterns": [pattern("*")]}
floorplan.apply(ctx, plan, f"{table}, region {name} with its loop box")  # noqa: F821
