#!/usr/bin/env python3
# ============================================================================
# plot_placement.py : PNG of cell placement coloured by unit
# ============================================================================

import argparse
import json
import os
import re
import struct
import sys
import zlib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import floorplan  # noqa: E402

# Unit colours, matched on the instance path
UNITS = [
    (r"g_lane\[0\]|g_lane\.0\.|lane_0", (230, 25, 75)),
    (r"g_lane\[1\]|g_lane\.1\.|lane_1", (245, 130, 48)),
    (r"g_lane\[2\]|g_lane\.2\.|lane_2", (255, 225, 25)),
    (r"g_lane\[3\]|g_lane\.3\.|lane_3", (210, 245, 60)),
    (r"g_lane\[4\]|g_lane\.4\.|lane_4", (60, 180, 75)),
    (r"g_lane\[5\]|g_lane\.5\.|lane_5", (70, 240, 240)),
    (r"g_lane\[6\]|g_lane\.6\.|lane_6", (0, 130, 200)),
    (r"g_lane\[7\]|g_lane\.7\.|lane_7", (145, 30, 180)),
    (r"u_scanner", (240, 50, 230)),
    (r"u_arbiter", (128, 0, 0)),
    (r"u_window", (170, 110, 40)),
    (r"u_mac_rx|u_mac_tx", (0, 128, 128)),
    (r"u_dma|u_sdram", (128, 128, 0)),
    (r"u_bridge", (0, 0, 128)),
]
OTHER = (128, 128, 128)
OUTLINE = (0, 0, 0)
SCALE = 4
GRID_W, GRID_H = 127, 96


def png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as f:
        f.write(b"\x89PNG\r\n\x1a\n")
        f.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        f.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        f.write(chunk(b"IEND", b""))


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("routed", help="nextpnr --write JSON")
    ap.add_argument("out", help="PNG file")
    ap.add_argument("--floorplan", help="region table whose outlines are drawn")
    args = ap.parse_args()

    design = json.load(open(args.routed))
    top = next(m for m in design["modules"].values() if m.get("cells"))
    width, height = GRID_W * SCALE, GRID_H * SCALE
    pixels = bytearray([255] * width * height * 3)
    counts = {}

    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        m = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not m:
            continue
        x, y = int(m.group(1)), int(m.group(2))
        colour = next((c for p, c in UNITS if re.search(p, name)), OTHER)
        counts[colour] = counts.get(colour, 0) + 1
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                px, py = x * SCALE + dx, y * SCALE + dy
                if 0 <= px < width and 0 <= py < height:
                    i = (py * width + px) * 3
                    pixels[i:i + 3] = bytes(colour)

    # Region outlines
    regions = floorplan.read_regions(args.floorplan) if args.floorplan else {}
    for region in regions.values():
        for x0, y0, x1, y1 in region["rects"]:
            left, upper = x0 * SCALE - 1, y0 * SCALE - 1
            right, lower = (x1 + 1) * SCALE - 1, (y1 + 1) * SCALE - 1
            edge = [(px, upper) for px in range(left, right + 1)] + \
                   [(px, lower) for px in range(left, right + 1)] + \
                   [(left, py) for py in range(upper, lower + 1)] + \
                   [(right, py) for py in range(upper, lower + 1)]
            for px, py in edge:
                if 0 <= px < width and 0 <= py < height:
                    i = (py * width + px) * 3
                    pixels[i:i + 3] = bytes(OUTLINE)

    png(args.out, width, height, pixels)
    print(f"plot_placement: {sum(counts.values())} placed cells and {len(regions)} regions drawn to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
