#!/usr/bin/env python3
# ============================================================================
# check_regions.py : routed cells against their floorplan regions
# ============================================================================

import argparse
import json
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import floorplan  # noqa: E402

BEL = re.compile(r"X(\d+)/Y(\d+)/")


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("routed", help="nextpnr --write JSON")
    ap.add_argument("--floorplan", default=floorplan.default_table())
    ap.add_argument("--region", help="out-of-context run: every cell belongs to this region")
    ap.add_argument("--show", type=int, default=20, help="misplaced cells listed per region")
    args = ap.parse_args()

    try:
        regions = floorplan.read_regions(args.floorplan)
        if args.region:
            regions = floorplan.whole_region(regions, args.region)
    except (OSError, KeyError, floorplan.FloorplanError) as err:
        print(f"check_regions: FAIL cannot read {args.floorplan}: {err}")
        return 1
    try:
        with open(args.routed) as f:
            design = json.load(f)
        top = next(m for m in design["modules"].values()
                   if int(m.get("attributes", {}).get("top", "0"), 2))
    except (OSError, ValueError, KeyError, StopIteration) as err:
        print(f"check_regions: FAIL cannot read {args.routed}: {err}")
        return 1

    # Cells by region. The pre-placement records the region of every cell it
    # constrained, also of cells whose own name gives another region or none
    # (cluster members and cells placed by their neighbours), and "open" for
    # the tiles outside every rectangle.
    everywhere = [rect for region in regions.values() for rect in region["rects"]]
    inside, outside, unplaced, conflicts = Counter(), {}, [], []
    hits = Counter()
    for name, cell in top["cells"].items():
        if cell.get("type") not in floorplan.PLACED_TYPES:
            continue
        attributes = cell.get("attributes", {})
        region_name, pattern = floorplan.region_of(name, regions)
        recorded = attributes.get("FLOORPLAN_REGION")
        if region_name is None and recorded is None:
            continue
        rule = attributes.get("FLOORPLAN_RULE", "name")
        if region_name is not None:
            hits[(region_name, pattern)] += 1
        # "none" marks a flip-flop paired with an unconstrained LUT by an
        # earlier pre-placement
        if recorded == "none" and rule == "paired":
            continue
        if recorded is not None and recorded != region_name and \
                (recorded not in regions and recorded != floorplan.OPEN or
                 region_name is not None and rule not in ("carry", "paired", "cluster")):
            conflicts.append(f"{name} was placed for region {recorded}, table gives {region_name}")
            continue
        if recorded is not None:
            region_name = recorded
        match = BEL.match(attributes.get("NEXTPNR_BEL", ""))
        if not match:
            unplaced.append(name)
            continue
        x, y = int(match.group(1)), int(match.group(2))
        if region_name == floorplan.OPEN:
            good = not floorplan.inside(x, y, everywhere)
        else:
            good = floorplan.inside(x, y, regions[region_name]["rects"])
        if good:
            inside[region_name] += 1
        else:
            outside.setdefault(region_name, []).append(f"{name} at X{x}/Y{y}")

    # Report
    failed = False
    print(f"check_regions: {args.routed} against {args.floorplan}")
    rows = list(regions.items())
    if inside[floorplan.OPEN] or floorplan.OPEN in outside:
        rows.append((floorplan.OPEN, {"rects": [], "patterns": []}))
    for region_name, region in rows:
        misplaced = outside.get(region_name, [])
        rects = " ".join(f"({x0},{y0})-({x1},{y1})" for x0, y0, x1, y1 in region["rects"]) or "outside all"
        status = "FAIL" if misplaced else "ok"
        print(f"  {region_name:<14} {rects:<22} {inside[region_name]:>7} inside {len(misplaced):>5} outside  {status}")
        for line in misplaced[:args.show]:
            print(f"    outside {region_name}: {line}")
        if len(misplaced) > args.show:
            print(f"    ... and {len(misplaced) - args.show} more")
        failed |= bool(misplaced)
        for pattern, _ in region["patterns"]:
            if hits[(region_name, pattern)] == 0:
                print(f"  FAIL region {region_name}: pattern {pattern} matches no cell")
                failed = True
    if conflicts:
        print(f"  FAIL {len(conflicts)} cells were placed under another table, first {conflicts[0]}")
        failed = True
    if unplaced:
        print(f"  FAIL {len(unplaced)} constrained cells carry no placement, first {unplaced[0]}")
        failed = True

    print("check_regions: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
