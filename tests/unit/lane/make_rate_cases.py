#!/usr/bin/env python3
# ============================================================================
# make_rate_cases.py : lane rate and zlib-wrapper cases
# ============================================================================
"""Writes cases for lane_tb in the format of make_lane_cases.py. Rate cases
run against a read server without stalls and carry the model's cycle count
for the same stream (cycle costs in model/cheju_model/lane.py), which the
testbench holds the lane to. Zlib cases check the wrapper that the gzip
cases leave out."""

import argparse
import os
import random
import sys
import zlib

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(ROOT, "tb", "models"))
sys.path.insert(0, os.path.join(ROOT, "model"))

import deflate_walk as dw             # noqa: E402
import make_lane_cases as lane_cases  # noqa: E402
from cheju_model import lane as model_lane  # noqa: E402


# ----------------------------------------------------------------------------
# Model cycle counts
# ----------------------------------------------------------------------------
def model_cycles(obj, zlib_wrapper=False):
    """Lane cycles of the model, and the number of codes longer than the
    root table."""
    def total():
        result = model_lane.run_lane(obj, zlib=zlib_wrapper, stats=True)
        return result, sum(step[1] for step in result.steps)

    result, cycles = total()

    # The model charges each code past the root table one of these costs, so
    # running it with all of them at 0 and then at 1 counts such codes
    names = ("CYCLE_LONG_LITERAL", "CYCLE_LONG_LENGTH", "CYCLE_LONG_DISTANCE", "CYCLE_SEARCH_CODE")
    saved = {name: getattr(model_lane, name) for name in names}
    counts = []
    try:
        for cost in (0, 1):
            for name in names:
                setattr(model_lane, name, cost)
            counts.append(total()[1])
    finally:
        for name, value in saved.items():
            setattr(model_lane, name, value)
    long_codes = int(round(counts[1] - counts[0]))
    return result, int(round(cycles)), long_codes


def record(name, obj, base, expect, eobs, members, units, extra):
    fields = [
        ("name", name), ("base", base), ("start", 0), ("objstart", 1),
        ("limit", len(obj) * 8), ("limit_end", 1), ("limit_steps", 1),
        ("squash_after", -1), ("check_out", 1), ("eobs", eobs), ("end", "DONE"),
        ("members", ",".join("%d:%d" % m for m in members) or "-"),
        ("targets", "-"), ("input", obj.hex()), ("history", "-"),
        ("expect", expect.hex() or "-"),
        ("units", "".join("%03x" % u for u in units) or "-"),
    ] + extra
    return " ".join("%s=%s" % (k, v) for k, v in fields)


# ----------------------------------------------------------------------------
# Rate cases
# ----------------------------------------------------------------------------
def rate_case(name, obj, base):
    w = dw.walk_gzip(obj)
    result, cycles, long_codes = model_cycles(obj)
    members = [(m["crc"], m["isize"]) for m in w.members if "crc" in m]
    return record(name, obj, base, bytes(w.output), len(w.blocks), members, result.units,
                  [("server", "fast"), ("model_cycles", cycles), ("long_codes", long_codes)])


# ----------------------------------------------------------------------------
# Zlib wrapper (ZLIB Compressed Data Format Specification version 3.3)
# ----------------------------------------------------------------------------
def zlib_case(name, data, level):
    obj = zlib.compress(data, level)
    result = model_lane.run_lane(obj, zlib=True)
    eobs = sum(1 for u in result.units if u == model_lane.UNIT_EOB)
    adler = zlib.adler32(data) & 0xFFFFFFFF
    return record(name, obj, 4096, data, eobs, [(adler, 0)], result.units, [("zlib", 1)])


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("out")
    ap.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"))
    args = ap.parse_args()
    rng = random.Random(11)

    text = lane_cases.text(rng, 60000)
    hexdump = lane_cases.hexdump(rng, 40000)
    lines = [
        rate_case("rate_text_l6", lane_cases.gzip_of(text, 6), 0x40),
        rate_case("rate_text_l1", lane_cases.gzip_of(text, 1), 0x1000),
        rate_case("rate_hexdump_l6", lane_cases.gzip_of(hexdump, 6), 0x2000),
        rate_case("rate_huffman_only", lane_cases.gzip_of(text[:30000], 6, strategy=zlib.Z_HUFFMAN_ONLY), 0x3000),
        rate_case("rate_fixed_text", lane_cases.gzip_of(text[:30000], 6, strategy=zlib.Z_FIXED), 0x4000),
        rate_case("rate_stored", lane_cases.gzip_of(text[:30000], 0), 0x5000),
        rate_case("rate_fixed_only", open(os.path.join(args.cases, "fixed_only.gz"), "rb").read(), 0x6000),
        zlib_case("zlib_text_l6", text[:20000], 6),
        zlib_case("zlib_text_l1", text[20000:30000], 1),
        zlib_case("zlib_stored", text[:5000], 0),
    ]
    with open(args.out, "w") as f:
        for line in lines:
            f.write(line + "\n")
    print("%d rate and zlib cases written to %s" % (len(lines), args.out))


if __name__ == "__main__":
    main()
