# ============================================================================
# floorplan.py : nextpnr region constraints from the region table
# ============================================================================

import csv
import os
import re
from collections import Counter, OrderedDict

# Packed cell types that the placer moves. Pins, PLLs and clock buffers keep
# the sites that the LPF or the packer gave them.
PLACED_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD",
                "MULT18X18D", "ALU54B")


class FloorplanError(Exception):
    pass


# ============================================================================
# Region table
# ============================================================================
def read_regions(path):
    """Regions in table order, each with its rectangles and patterns."""
    regions = OrderedDict()
    with open(path, newline="") as f:
        rows = [line for line in f if line.strip() and not line.lstrip().startswith("#")]
    for row in csv.DictReader(rows):
        name = row["region"].strip()
        try:
            rect = tuple(int(row[k]) for k in ("x0", "y0", "x1", "y1"))
        except (TypeError, ValueError):
            raise FloorplanError(f"{path}: region {name}: bad coordinates")
        if rect[0] > rect[2] or rect[1] > rect[3]:
            raise FloorplanError(f"{path}: region {name}: empty rectangle {rect}")
        region = regions.setdefault(name, {"rects": [], "patterns": []})
        region["rects"].append(rect)
        for pattern in (row["cells"] or "").split():
            region["patterns"].append((pattern, re.compile(
                ".*".join(re.escape(part) for part in pattern.split("*")) + r"\Z")))
    if not regions:
        raise FloorplanError(f"{path}: no regions")

    # Overlaps would make the site counts below meaningless
    names = list(regions)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            for a in regions[first]["rects"]:
                for b in regions[second]["rects"]:
                    if a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]:
                        raise FloorplanError(f"{path}: regions {first} and {second} overlap")
    return regions


def region_of(name, regions):
    """First region and pattern in table order that match a cell name."""
    for region_name, region in regions.items():
        for pattern, regex in region["patterns"]:
            if regex.match(name):
                return region_name, pattern
    return None, None


def inside(x, y, rects):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in rects)


def whole_region(regions, name):
    """One region of the table holding every cell, for out-of-context runs."""
    if name not in regions:
        raise FloorplanError(f"no region {name} in the table")
    return OrderedDict([(name, {"rects": regions[name]["rects"],
                                "patterns": [("*", re.compile(".*"))]})])


def default_table():
    return os.environ.get("FLOORPLAN_CSV", os.path.join("flow", "floorplan.csv"))


# ============================================================================
# Pre-placement in nextpnr
# ============================================================================
def carry_neighbours(cell):
    names = []
    for port in ("FCI", "FCO"):
        net = cell.ports[port].net if port in cell.ports else None
        if net is None:
            continue
        if net.driver.cell is not None:
            names.append(str(net.driver.cell.name))
        for user in net.users:
            names.append(str(user.cell.name))
    return names


def apply(ctx, regions, source):
    # Sites of each type in each region
    capacity = {name: Counter() for name in regions}
    for bel in ctx.getBels():
        kind = str(ctx.getBelType(bel))
        if kind not in PLACED_TYPES:
            continue
        loc = ctx.getBelLocation(bel)
        for name, region in regions.items():
            if inside(loc.x, loc.y, region["rects"]):
                capacity[name][kind] += 1

    # Regions
    for name, region in regions.items():
        x0, y0, x1, y1 = region["rects"][0]
        ctx.createRectangularRegion(name, x0, y0, x1, y1)
        for x0, y0, x1, y1 in region["rects"][1:]:
            for bel in ctx.getBels():
                loc = ctx.getBelLocation(bel)
                if x0 <= loc.x <= x1 and y0 <= loc.y <= y1:
                    ctx.addBelToRegion(name, bel)

    # Cells by instance path
    assigned = {}
    rule = {}
    released = []
    unnamed = []
    hits = Counter()
    for cell_name, cell in ctx.cells:
        kind = str(cell.type)
        if kind not in PLACED_TYPES or cell.bel is not None and str(cell.bel) != "":
            continue
        region_name, pattern = region_of(str(cell_name), regions)
        if region_name is None:
            unnamed.append(cell)
            continue
        assigned[str(cell_name)] = region_name
        hits[(region_name, pattern)] += 1

    # The packer adds carry cells without a path at the ends of chains
    # (named $nextpnr_CCU2C_N), so they take the region of their chain.
    changed = True
    while changed:
        changed = False
        for cell in unnamed:
            if str(cell.name) in assigned or str(cell.type) != "TRELLIS_COMB":
                continue
            for neighbour in carry_neighbours(cell):
                if neighbour in assigned:
                    assigned[str(cell.name)] = assigned[neighbour]
                    rule[str(cell.name)] = "carry"
                    changed = True
                    break

    # The packer pairs a flip-flop with the LUT that feeds its DI input in one
    # slice, also across a unit border (the arbiter's command RAM into the
    # window's register), so such a flip-flop follows the region of its LUT.
    for cell_name, cell in ctx.cells:
        if str(cell.type) != "TRELLIS_FF" or "DI" not in cell.ports:
            continue
        net = cell.ports["DI"].net
        if net is None or net.driver.cell is None or str(net.driver.cell.type) != "TRELLIS_COMB":
            continue
        lut = str(net.driver.cell.name)
        if lut in assigned:
            if assigned.get(str(cell_name)) != assigned[lut]:
                rule[str(cell_name)] = "paired"
            assigned[str(cell_name)] = assigned[lut]
        elif str(cell_name) in assigned:
            del assigned[str(cell_name)]
            released.append(cell)

    for cell in released:
        cell.setAttr("FLOORPLAN_REGION", "none")
        cell.setAttr("FLOORPLAN_RULE", "paired")

    used = {name: Counter() for name in regions}
    free = Counter()
    for cell_name, cell in ctx.cells:
        kind = str(cell.type)
        if kind not in PLACED_TYPES or cell.bel is not None and str(cell.bel) != "":
            continue
        region_name = assigned.get(str(cell_name))
        if region_name is None:
            free[kind] += 1
            continue
        ctx.constrainCellToRegion(cell_name, region_name)
        cell.setAttr("FLOORPLAN_REGION", region_name)
        cell.setAttr("FLOORPLAN_RULE", rule.get(str(cell_name), "name"))
        used[region_name][kind] += 1

    # Counts and fill. The heap placer's legaliser gave up on a lane region
    # at 94% of its TRELLIS_COMB sites, so a fill above 90% is flagged.
    errors = []
    crowded = []
    print(f"floorplan: {source}")
    print(f"  {'region':<14} {'COMB':>14} {'fill':>6} {'FF':>14} {'RAMW':>10} {'EBR':>8}")
    for name in regions:
        cap, got = capacity[name], used[name]
        fill = 100.0 * got["TRELLIS_COMB"] / cap["TRELLIS_COMB"] if cap["TRELLIS_COMB"] else 0.0
        print(f"  {name:<14} {got['TRELLIS_COMB']:>6} / {cap['TRELLIS_COMB']:<6} {fill:5.1f}%"
              f" {got['TRELLIS_FF']:>6} / {cap['TRELLIS_FF']:<6}"
              f" {got['TRELLIS_RAMW']:>4} / {cap['TRELLIS_RAMW']:<4}"
              f" {got['DP16KD']:>3} / {cap['DP16KD']:<3}")
        if 90.0 < fill <= 100.0:
            crowded.append(f"region {name} is {fill:.1f}% full")
        for kind in PLACED_TYPES:
            if got[kind] > cap[kind]:
                errors.append(f"region {name} holds {got[kind]} {kind} cells and has {cap[kind]} sites")
        for pattern, _ in regions[name]["patterns"]:
            if hits[(name, pattern)] == 0:
                errors.append(f"region {name}: pattern {pattern} matches no cell")
    print("  unconstrained: " + (", ".join(f"{free[k]} {k}" for k in PLACED_TYPES if free[k]) or "none"))

    for line in crowded:
        print("floorplan: WARNING " + line)
    if errors:
        for line in errors:
            print("floorplan: ERROR " + line)
        raise FloorplanError(f"{len(errors)} floorplan error(s), see above")


# ============================================================================
# Entry from nextpnr
# ============================================================================
# Under --pre-place the netlist is packed. Under --run it is not, so it is
# packed here and the table is checked without placing anything.
if "ctx" in globals():
    packed = True
    for _, cell in ctx.cells:  # noqa: F821
        if str(cell.type) in ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "PFUMX", "L6MUX21"):
            packed = False
            break
    if not packed:
        ctx.pack()  # noqa: F821
    apply(ctx, read_regions(default_table()), default_table())  # noqa: F821
