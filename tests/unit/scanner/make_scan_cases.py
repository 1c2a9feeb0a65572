#!/usr/bin/env python3
# ============================================================================
# make_scan_cases.py : block-scanner stimulus and expected events
# ============================================================================
"""Writes object streams and the scanner events they must produce, with
the candidates found by tb/models/scan_ref.py. The model's scanner is run on
the same objects, and any difference in validated candidates or segments
stops the generation."""

import argparse
import os
import random
import sys
import zlib

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "tb", "models"))
sys.path.insert(0, os.path.join(ROOT, "tests", "unit", "lane"))
import scan_ref  # noqa: E402

sys.path.insert(0, os.path.join(ROOT, "model"))
import cheju_model  # noqa: E402
from make_lane_cases import gzip_of, hexdump, text, random_bytes  # noqa: E402

EV_SEGMENT, EV_OBJ_START, EV_OBJ_END = 0, 1, 2
ST_OK, ST_FRAME_LOSS = 0, 1


def stored_gzip(payload):
    return gzip_of(payload, 0)


class Stream:
    def __init__(self, start):
        self.pos = start           # stream byte position, modulo 2**29
        self.lines = []

    def obj(self, oid, data, seg_min, status=ST_OK, cut=None):
        self.pos = (self.pos + 3) & ~3 & 0x1FFFFFFF
        base = self.pos
        body = data if cut is None else data[:cut]
        segs, found, _ = scan_ref.segments(body, seg_min)
        model = cheju_model.scan([body], seg_min).objects[0]
        if sorted(model.validated) != found or model.segments[1:] != segs:
            raise SystemExit("object %d: reference candidates %s and segments %s, model %s and %s"
                             % (oid, found[:8], segs[:8], sorted(model.validated)[:8], model.segments[1:9]))
        self.lines.append("obj id=%d base=%d status=%d data=%s" % (oid, base, status, body.hex() or "-"))
        bit0 = (base * 8) & 0xFFFFFFFF
        self.lines.append("ev %d %d %d %d" % (EV_OBJ_START, bit0, oid, 0))
        for p in segs:
            self.lines.append("ev %d %d %d %d" % (EV_SEGMENT, (bit0 + p) & 0xFFFFFFFF, oid, 0))
        end = (base + len(body)) & 0x1FFFFFFF
        self.lines.append("ev %d %d %d %d" % (EV_OBJ_END, (end * 8) & 0xFFFFFFFF, oid, status))
        self.pos = end


def build(rng):
    out = []
    t = text(rng, 60000)
    h = hexdump(rng, 160000)

    def test(name, seg_min, start, objs, rate=0):
        s = Stream(start)
        out.append("test name=%s seg_min=%d rate=%d" % (name, seg_min, rate))
        for o in objs:
            s.obj(*o[:2], seg_min, *o[2:])
        out.extend(s.lines)
        out.append("end")

    z6 = gzip_of(h, 6, 8)
    test("dynamic_blocks_default_seg_min", 8192, 4096, [(1, z6)])
    test("dynamic_blocks_small_seg_min", 64, 1 << 20, [(2, z6), (3, gzip_of(h[:70000] + t, 1, 8))])

    # Stored text: many prefilter passes, few or no candidates
    test("stored_text", 64, 7 << 20, [(4, stored_gzip(t[:60000]))])

    # A compressed file stored inside a gzip object
    inner = gzip_of(h, 6, 8)
    test("gzip_inside_stored", 256, 3 << 20, [(5, stored_gzip(inner))])

    # Back-to-back small objects, empty ones, random data
    small = [(10 + i, gzip_of(random_bytes(rng, rng.randint(0, 300)), 6)) for i in range(6)]
    small.append((20, gzip_of(b"")))
    small.append((21, gzip_of(random_bytes(rng, 5000), 6)))
    test("small_objects", 64, 12345, small)

    # An object cut short by framing: candidates must end before its end
    test("cut_object", 64, 9 << 20, [(30, z6, ST_FRAME_LOSS, len(z6) * 2 // 3 + 1)])

    # Stream positions wrapping past 2**29 bytes (2**32 bits)
    test("position_wrap", 64, (1 << 29) - 9000, [(40, gzip_of(h[:90000], 6, 8))])

    # Full-rate feed: the scanner must keep up with 2 bytes a cycle
    test("full_rate", 8192, 5 << 22, [(50, z6)], rate=1)
    return out


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("out")
    ap.add_argument("--seed", type=int, default=11)
    args = ap.parse_args()
    lines = build(random.Random(args.seed))
    with open(args.out, "w") as f:
        f.write("\n".join(lines) + "\n")
    print("%d lines written to %s" % (len(lines), args.out))


if __name__ == "__main__":
    main()
