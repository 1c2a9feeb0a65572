#!/usr/bin/env python3
# ============================================================================
# wire_map.py : routed wires per tile, by block and region
# ============================================================================

import argparse
import csv
import json
import re
import sys

WIRE = re.compile(r"^X(\d+)/Y(\d+)/")


def load_regions(path):
    regions = []
    with open(path) as handle:
        rows = [line for line in handle if line.strip() and not line.startswith("#")]
    for row in csv.DictReader(rows):
        regions.append((row["region"], int(row["x0"]), int(row["y0"]), int(row["x1"]), int(row["y1"])))
    return regions


def main():
    parser = argparse.ArgumentParser(description="count routed wires per tile of a routed netlist")
    parser.add_argument("routed", help="routed JSON written by nextpnr --write")
    parser.add_argument("--floorplan", help="region table for a per-region summary")
    parser.add_argument("--block", type=int, default=8, help="block size of the map in tiles")
    args = parser.parse_args()

    with open(args.routed) as handle:
        design = json.load(handle)
    top = next(iter(design["modules"].values()))

    # Wires of every routed net, by the tile that owns them
    count = {}
    routed_nets = 0
    for net in top["netnames"].values():
        routing = net.get("attributes", {}).get("ROUTING")
        if not routing:
            continue
        routed_nets += 1
        for wire in routing.split(";")[0::3]:
            match = WIRE.match(wire)
            if match:
                tile = (int(match.group(1)), int(match.group(2)))
                count[tile] = count.get(tile, 0) + 1
    if not count:
        print("wire_map: FAIL: no routed wires in " + args.routed, file=sys.stderr)
        return 1

    width = max(x for x, _ in count) + 1
    height = max(y for _, y in count) + 1
    size = args.block
    print(f"{sum(count.values())} wires of {routed_nets} routed nets, mean per tile in {size} x {size} blocks")
    print("  y\\x " + " ".join(f"{x:4d}" for x in range(0, width, size)))
    for y0 in range(0, height, size):
        cells = []
        for x0 in range(0, width, size):
            tiles = [(x, y) for x in range(x0, min(x0 + size, width)) for y in range(y0, min(y0 + size, height))]
            cells.append(sum(count.get(t, 0) for t in tiles) / len(tiles))
        print(f"{y0:5d} " + " ".join(f"{c:4.0f}" for c in cells))

    if args.floorplan:
        print("region           mean  peak tile")
        for name, x0, y0, x1, y1 in load_regions(args.floorplan):
            tiles = [(x, y) for x in range(x0, x1 + 1) for y in range(y0, y1 + 1)]
            values = [count.get(t, 0) for t in tiles]
            print(f"{name:15s} {sum(values) / len(values):5.0f}  {max(values):5d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
