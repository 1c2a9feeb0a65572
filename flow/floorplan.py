# ============================================================================
# floorplan.py : nextpnr region constraints from the region table
# ============================================================================

import csv
import os
import re
from collections import Counter, OrderedDict, defaultdict

# Packed cell types that the placer moves. Pins, PLLs and clock buffers keep
# the sites that the LPF or the packer gave them.
PLACED_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD",
                "MULT18X18D", "ALU54B")

# Tiles outside every rectangle of the table
OPEN = "open"

# The packer puts eight carry cells (four CCU2C) in a tile, in +x order
CARRY_PER_TILE = 8

# The heap legaliser cycled without end in the MAC region, whose flip-flops
# needed 63% and 73% of its tiles by control set, on flip-flops of control
# sets with one to three members. Each such set needs a tile of its own.
CONTROL_SET_FILL = 0.6
SMALL_SET = 4

# Clock and constant nets do not pull an unnamed cell toward a region
QUIET_NETS = ("$glbnet$", "$PACKER_GND_NET", "$PACKER_VCC_NET")
RELAX_PASSES = 60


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
        if name == OPEN:
            raise FloorplanError(f"{path}: region name {OPEN} is reserved")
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


def centre(rects):
    area = sum((x1 - x0 + 1) * (y1 - y0 + 1) for x0, y0, x1, y1 in rects)
    x = sum((x0 + x1) / 2 * (x1 - x0 + 1) * (y1 - y0 + 1) for x0, y0, x1, y1 in rects)
    y = sum((y0 + y1) / 2 * (x1 - x0 + 1) * (y1 - y0 + 1) for x0, y0, x1, y1 in rects)
    return x / area, y / area


def distance(x, y, rects):
    return min(max(x0 - x, 0, x - x1) + max(y0 - y, 0, y - y1) for x0, y0, x1, y1 in rects)


# ============================================================================
# Clusters of the packed netlist
# ============================================================================
# The wrappers of nextpnr's maps cannot be iterated in a comprehension, so
# they are read with plain loops.
def net_of(cell, port):
    for name, info in cell.ports:
        if str(name) == port:
            return info.net
    return None


def port_nets(cell):
    nets = []
    for name, info in cell.ports:
        if info.net is not None:
            nets.append((str(name), info.net))
    return nets


def pins_of(net):
    pins = [net.driver.cell] if net.driver.cell is not None else []
    for user in net.users:
        pins.append(user.cell)
    return pins


def find_clusters(cells):
    """Groups of cells that nextpnr places as one cluster, and each carry
    chain in chain order. A chain runs in +x, CARRY_PER_TILE cells a tile;
    every other cluster sits in one tile."""
    parent = {name: name for name in cells}

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    def join(a, b):
        if a in parent and b in parent:
            parent[root(a)] = root(b)

    carry_next = {}
    carry_prev = set()
    for name, cell in cells.items():
        kind = str(cell.type)
        nets = port_nets(cell)
        if kind == "TRELLIS_COMB":
            for port, net in nets:
                # Carry chain
                if port == "FCO":
                    for user in net.users:
                        if str(user.port) == "FCI" and str(user.cell.name) in cells:
                            carry_next[name] = str(user.cell.name)
                            carry_prev.add(str(user.cell.name))
                            join(name, str(user.cell.name))
                # Wide LUT multiplexers
                if port in ("F1", "FXA", "FXB") and net.driver.cell is not None:
                    join(name, str(net.driver.cell.name))
            if name.endswith(("$RAMW_BLOCK0", "$RAMW_BLOCK1")):
                join(name, name[:-len("$RAMW_BLOCK0")] + "$RAMW_SLICE")
        elif kind == "TRELLIS_RAMW":
            # LUT RAM: write port and its four RAM LUTs
            for port, net in nets:
                if port.startswith(("WADO", "WDO")):
                    for user in net.users:
                        join(name, str(user.cell.name))
        elif kind == "TRELLIS_FF":
            # A flip-flop the packer paired with its LUT keeps the DI port
            net = net_of(cell, "DI")
            if net is not None and net.driver.cell is not None:
                join(name, str(net.driver.cell.name))

    groups = defaultdict(list)
    for name in cells:
        groups[root(name)].append(name)

    chains = []
    for name in cells:
        if name in carry_next and name not in carry_prev:
            chain = [name]
            while chain[-1] in carry_next and len(chain) <= len(cells):
                chain.append(carry_next[chain[-1]])
            chains.append(chain)
    return groups, chains


# ============================================================================
# Flip-flop control sets
# ============================================================================
def param(cell, name, default):
    return str(cell.params[name]) if name in cell.params else default


def tiles_for_flipflops(cells, names):
    """Fewest logic tiles that hold a set of flip-flops, the number of
    control sets, and the flip-flops of sets smaller than SMALL_SET. All
    eight flip-flops of a tile share CLK and LSR (with their inversion and
    the reset mode), and the two of a slice share CE as well."""
    slices = defaultdict(Counter)
    members = defaultdict(list)
    for name in names:
        cell = cells[name]
        nets = {port: str(net.name) for port, net in port_nets(cell)}
        tile_key = (nets.get("CLK"), param(cell, "CLKMUX", "CLK"), nets.get("LSR"),
                    param(cell, "LSRMUX", "LSR"), param(cell, "SRMODE", "LSR_OVER_CE"))
        slice_key = (nets.get("CE"), param(cell, "CEMUX", "1"), param(cell, "GSR", "DISABLED"))
        slices[tile_key][slice_key] += 1
        members[tile_key].append(name)
    tiles = 0
    for per_slice in slices.values():
        tiles += -(-sum(-(-count // 2) for count in per_slice.values()) // 4)
    small = sorted(name for group in members.values() if len(group) < SMALL_SET for name in group)
    return tiles, len(slices), small


# ============================================================================
# Cells without a region
# ============================================================================
def relax(cells, free_groups, group_of, position_of):
    """Position of each free group at the mean of the cells it shares nets
    with, a net of n pins weighing 1 / (n - 1) per pin, by Gauss-Seidel
    passes."""
    links = {}
    for key, members in free_groups.items():
        weights = Counter()
        member_set = set(members)
        for name in members:
            for _, net in port_nets(cells[name]):
                if str(net.name).startswith(QUIET_NETS):
                    continue
                pins = pins_of(net)
                if len(pins) < 2:
                    continue
                for other in pins:
                    other_name = str(other.name)
                    if other_name in member_set:
                        continue
                    if other_name in group_of and group_of[other_name] in free_groups:
                        weights[("group", group_of[other_name])] += 1.0 / (len(pins) - 1)
                        continue
                    fixed = position_of(other)
                    if fixed is not None:
                        weights[("fixed", fixed)] += 1.0 / (len(pins) - 1)
        links[key] = weights

    position = {}
    for _ in range(RELAX_PASSES):
        for key in free_groups:
            total = sx = sy = 0.0
            for (kind, target), weight in links[key].items():
                point = target if kind == "fixed" else position.get(target)
                if point is None:
                    continue
                total += weight
                sx += weight * point[0]
                sy += weight * point[1]
            if total > 0:
                position[key] = (sx / total, sy / total)
    return position


# ============================================================================
# Pre-placement in nextpnr
# ============================================================================
def apply(ctx, regions, source):
    # Sites of each type in each region and outside all of them
    capacity = {name: Counter() for name in regions}
    capacity[OPEN] = Counter()
    open_bels = []
    for bel in ctx.getBels():
        kind = str(ctx.getBelType(bel))
        if kind not in PLACED_TYPES:
            continue
        loc = ctx.getBelLocation(bel)
        owner = OPEN
        for name, region in regions.items():
            if inside(loc.x, loc.y, region["rects"]):
                owner = name
                capacity[name][kind] += 1
        if owner == OPEN:
            capacity[OPEN][kind] += 1
            open_bels.append((bel, loc.x, loc.y))

    # Cells by instance path
    cells = {}
    assigned = {}
    hits = Counter()
    for cell_name, cell in ctx.cells:
        if str(cell.type) not in PLACED_TYPES or cell.bel is not None and str(cell.bel) != "":
            continue
        cells[str(cell_name)] = cell
        region_name, pattern = region_of(str(cell_name), regions)
        if region_name is not None:
            assigned[str(cell_name)] = region_name
            hits[(region_name, pattern)] += 1

    # Every cell of a cluster goes to one region, that of most of its named
    # LUT and RAM cells (for a LUT-FF pair, the LUT), else that of its
    # named flip-flops. nextpnr cannot place a cluster whose cells lie in two
    # regions and keeps retrying it.
    groups, chains = find_clusters(cells)
    group_of = {name: key for key, members in groups.items() for name in members}
    rule = {}
    free_groups = OrderedDict()
    for key, members in groups.items():
        votes = Counter(assigned[m] for m in members
                        if m in assigned and str(cells[m].type) != "TRELLIS_FF")
        if not votes:
            votes = Counter(assigned[m] for m in members if m in assigned)
        if not votes:
            free_groups[key] = members
            continue
        order = {m: i for i, m in enumerate(members)}
        best = max(votes.values())
        target = min((r for r in votes if votes[r] == best),
                     key=lambda r: min(order[m] for m in members if assigned.get(m) == r))
        for m in members:
            if assigned.get(m) == target:
                continue
            kind = str(cells[m].type)
            if kind == "TRELLIS_FF":
                rule[m] = "paired"
            elif m not in assigned and param(cells[m], "MODE", "") == "CCU2":
                rule[m] = "carry"
            else:
                rule[m] = "cluster"
            assigned[m] = target

    # Cells that no row names (crossings, pipeline stages between units,
    # top-level glue) are constrained too, to the region under the mean
    # position of the cells they connect to. The refinement placer swaps a
    # cell without a region with any cell of a region and tests only the
    # region of the cell it moves, so an unconstrained cell can push a
    # constrained one out of its rectangle.
    open_tiles = {(x, y) for _, x, y in open_bels}
    anchor = {name: centre(region["rects"]) for name, region in regions.items()}

    def position_of(cell):
        name = str(cell.name)
        if name in assigned:
            return anchor[assigned[name]]
        if cell.bel is not None and str(cell.bel) != "":
            loc = ctx.getBelLocation(cell.bel)
            return (loc.x, loc.y)
        return None

    # Flip-flops without a row are kept out of regions whose own flip-flops
    # already need more than CONTROL_SET_FILL of the tiles, because the
    # crossings among them bring control sets of one to three members.
    named_flipflops = defaultdict(list)
    for name, region_name in assigned.items():
        if str(cells[name].type) == "TRELLIS_FF":
            named_flipflops[region_name].append(name)
    pressed = {name for name in regions
               if tiles_for_flipflops(cells, named_flipflops[name])[0] >
               CONTROL_SET_FILL * capacity[name]["TRELLIS_FF"] / 8}
    targets = [(name, region["rects"]) for name, region in regions.items()]
    if open_tiles:
        targets.append((OPEN, [(x, y, x, y) for x, y in sorted(open_tiles)]))

    position = relax(cells, free_groups, group_of, position_of)
    for key, members in free_groups.items():
        has_flipflop = any(str(cells[m].type) == "TRELLIS_FF" for m in members)
        allowed = [(name, rects) for name, rects in targets
                   if not (has_flipflop and name in pressed)] or targets
        if key in position:
            x, y = position[key]
            target = min(allowed, key=lambda shape: distance(x, y, shape[1]))[0]
        else:
            target = OPEN if open_tiles else max(
                regions, key=lambda name: capacity[name]["TRELLIS_COMB"])
        for m in members:
            assigned[m] = target
            rule[m] = "neighbours"

    # Regions, and for each chain root a copy shrunk by the chain's length.
    # nextpnr tests the region of every cell of a cluster, so a root placed
    # where the chain cannot fit only costs attempts, and a chain wider than
    # its region is never placed. The open area is a set of tiles.
    errors = []
    shapes = OrderedDict((name, region["rects"]) for name, region in regions.items())
    if OPEN in assigned.values():
        shapes[OPEN] = sorted(open_tiles)
    shrunk = {}
    longest = Counter()
    for chain in chains:
        extent = (len(chain) - 1) // CARRY_PER_TILE
        region_name = assigned.get(chain[0])
        if region_name is None or region_name not in shapes:
            continue
        longest[region_name] = max(longest[region_name], extent + 1)
        if extent == 0:
            continue
        key = f"{region_name}~{extent}"
        if key not in shapes:
            if region_name == OPEN:
                shapes[key] = [(x, y) for x, y in shapes[OPEN]
                               if all((x + step, y) in open_tiles for step in range(1, extent + 1))]
            else:
                shapes[key] = [(x0, y0, x1 - extent, y1) for x0, y0, x1, y1 in shapes[region_name]
                               if x1 - extent >= x0]
        if not shapes[key]:
            label = next((m for m in chain if not m.startswith("$")), chain[0])
            errors.append(f"carry chain {label} spans {extent + 1} tiles and region "
                          f"{region_name} has no row of that length")
            continue
        shrunk[chain[0]] = key

    placeable = defaultdict(list)
    for bel in ctx.getBels():
        if str(ctx.getBelType(bel)) in PLACED_TYPES:
            loc = ctx.getBelLocation(bel)
            placeable[(loc.x, loc.y)].append(bel)
    for name, shape in shapes.items():
        if not shape:
            continue
        rects = [item if len(item) == 4 else (item[0], item[1], item[0], item[1]) for item in shape]
        ctx.createRectangularRegion(name, *rects[0])
        for x0, y0, x1, y1 in rects[1:]:
            for x in range(x0, x1 + 1):
                for y in range(y0, y1 + 1):
                    for bel in placeable.get((x, y), ()):
                        ctx.addBelToRegion(name, bel)

    used = {name: Counter() for name in capacity}
    members_of = defaultdict(list)
    by_rule = Counter()
    free = Counter()
    for cell_name, cell in cells.items():
        kind = str(cell.type)
        region_name = assigned.get(cell_name)
        if region_name is None:
            free[kind] += 1
            continue
        ctx.constrainCellToRegion(cell_name, shrunk.get(cell_name, region_name))
        cell.setAttr("FLOORPLAN_REGION", region_name)
        cell.setAttr("FLOORPLAN_RULE", rule.get(cell_name, "name"))
        used[region_name][kind] += 1
        by_rule[region_name] += cell_name in rule
        if kind == "TRELLIS_FF":
            members_of[region_name].append(cell_name)

    # Counts and fill. The heap placer's legaliser gave up on a lane region
    # at 94% of its TRELLIS_COMB sites, so a fill above 90% is flagged.
    crowded = []
    print(f"floorplan: {source}")
    print(f"  {'region':<14} {'COMB':>14} {'fill':>6} {'FF':>14} {'FF tiles':>16} {'RAMW':>10} {'EBR':>8}"
          f" {'chain':>6} {'rule':>6}")
    for name in list(regions) + [OPEN]:
        cap, got = capacity[name], used[name]
        if name == OPEN and not sum(got.values()):
            continue
        fill = 100.0 * got["TRELLIS_COMB"] / cap["TRELLIS_COMB"] if cap["TRELLIS_COMB"] else 0.0
        tiles = -(-cap["TRELLIS_FF"] // 8)
        needed, sets, small = tiles_for_flipflops(cells, members_of[name])
        print(f"  {name:<14} {got['TRELLIS_COMB']:>6} / {cap['TRELLIS_COMB']:<6} {fill:5.1f}%"
              f" {got['TRELLIS_FF']:>6} / {cap['TRELLIS_FF']:<6} {needed:>4} / {tiles:<4} {sets:>4}"
              f" {got['TRELLIS_RAMW']:>4} / {cap['TRELLIS_RAMW']:<4}"
              f" {got['DP16KD']:>3} / {cap['DP16KD']:<3} {longest[name]:>5} {by_rule[name]:>6}")
        if 90.0 < fill <= 100.0:
            crowded.append(f"region {name} is {fill:.1f}% full")
        if needed > tiles:
            errors.append(f"region {name} has {tiles} tiles and its flip-flops need {needed} by control set")
        elif needed > CONTROL_SET_FILL * tiles and small:
            crowded.append(f"region {name}: flip-flops need {needed} of {tiles} tiles by control set, and"
                           f" {len(small)} are in sets of fewer than {SMALL_SET}, such as {small[0]}")
        for kind in PLACED_TYPES:
            if got[kind] > cap[kind]:
                errors.append(f"region {name} holds {got[kind]} {kind} cells and has {cap[kind]} sites")
        for pattern, _ in regions.get(name, {"patterns": []})["patterns"]:
            if hits[(name, pattern)] == 0:
                errors.append(f"region {name}: pattern {pattern} matches no cell")
    moved = Counter(rule.values())
    print("  rules: " + ", ".join(f"{moved[k]} {k}" for k in ("paired", "carry", "cluster", "neighbours")))
    print(f"  clusters: {sum(1 for m in groups.values() if len(m) > 1)}, carry chains: {len(chains)},"
          f" chain roots in a shrunk region: {len(shrunk)}")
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
