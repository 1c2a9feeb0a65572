#!/usr/bin/env python3
# ============================================================================
# make_scan_cases.py : block-scanner stimulus and expected events
# ============================================================================
"""Writes object streams and the scanner events they must produce, with
the candidates found by tb/models/scan_ref.py. The model's scanner is run on
the same objects, and any difference in validated candidates or segments
stops the generation. Where a case expects scan gaps, only the segments
are compared."""

import argparse
import os
import random
import struct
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
        self.passes = 0            # modulo-256 prefilter passes, as PREFILTER_PASSES counts

    def obj(self, oid, data, seg_min, status=ST_OK, cut=None, gaps=False):
        self.pos = (self.pos + 3) & ~3 & 0x1FFFFFFF
        base = self.pos
        body = data if cut is None else data[:cut]
        segs, found, _ = scan_ref.segments(body, seg_min)
        model = cheju_model.scan([body], seg_min).objects[0]
        if gaps and not model.gaps:
            raise SystemExit("object %d: the model finds no scan gap" % oid)
        if gaps:
            found = sorted(model.validated)
        if sorted(model.validated) != found or model.segments[1:] != segs:
            raise SystemExit("object %d: reference candidates %s and segments %s, model %s and %s"
                             % (oid, found[:8], segs[:8], sorted(model.validated)[:8], model.segments[1:9]))
        self.passes += model.loose
        self.lines.append("obj id=%d base=%d status=%d data=%s" % (oid, base, status, body.hex() or "-"))
        bit0 = (base * 8) & 0xFFFFFFFF
        self.lines.append("ev %d %d %d %d" % (EV_OBJ_START, bit0, oid, 0))
        for p in segs:
            self.lines.append("ev %d %d %d %d" % (EV_SEGMENT, (bit0 + p) & 0xFFFFFFFF, oid, 0))
        end = (base + len(body)) & 0x1FFFFFFF
        self.lines.append("ev %d %d %d %d" % (EV_OBJ_END, (end * 8) & 0xFFFFFFFF, oid, status))
        self.pos = end


def crossing_pair(rng, crossing):
    """Two objects. The first ends with a prefilter pass whose code length
    lengths run past its end, where the stream buffer holds the first bytes
    of the second object from either write. The second object starts with a
    stored block and then a true dynamic header."""
    page = hexdump(rng, 48000)
    packer = zlib.compressobj(6, zlib.DEFLATED, -15)
    stored = bytes([0x00, 200, 0, 0x37, 0xFF]) + bytes(200)
    payload = bytes(200) + page
    second = (bytes([0x1F, 0x8B, 8, 0, 0, 0, 0, 0, 0, 3]) + stored + packer.compress(page) + packer.flush()
              + struct.pack("<II", zlib.crc32(payload), len(payload)))

    for seed in range(20000):
        first = bytearray(random.Random(seed).getrandbits(8) for _ in range(6000))
        first[6000 - 4096:6000 - 4092] = second[:4]
        end = len(first) * 8
        passes = cheju_model.scanner.loose_positions(bytes(first), end)
        if not passes or passes[-1] < end - 60:
            continue
        last = passes[-1]
        count = cheju_model.scanner._bits(first, last + 13, 4) + 4
        if last + 17 + 3 * count <= end:
            continue

        # The stale Kraft sum must survive seven doublings of 18 bits
        tail = bytes(first) + second[:8]
        lengths = [cheju_model.scanner._bits(tail, last + 17 + 3 * k, 3) for k in range(count)]
        if sum(128 >> n for n in lengths if n) % 16 == 0:
            continue
        if not crossing:
            first[-12:] = bytes(12)
        return bytes(first), second
    raise SystemExit("no object ends with a crossing pass")


def long_header():
    """A valid dynamic header whose 316 code lengths are all written out
    (226 literal lengths of 8 and 60 of 9, 2 distance lengths of 4 and 28
    of 5, each code length symbol 2 bits long), 89 bytes in all."""
    bits = [1, 0, 1] + [1, 0, 1, 1, 1] * 2 + [1, 1, 1, 1]
    order = [16, 17, 18, 0, 8, 7, 9, 6, 10, 5, 11, 4, 12, 3, 13, 2, 14, 1, 15]
    code = {4: 0, 5: 1, 8: 2, 9: 3}
    for symbol in order:
        length = 2 if symbol in code else 0
        bits += [(length >> k) & 1 for k in range(3)]
    lengths = [8] * 226 + [9] * 60 + [4] * 2 + [5] * 28
    for length in lengths:
        # Huffman codes go out from their first bit
        value = code[length]
        bits += [(value >> 1) & 1, value & 1]
    bits += [0] * (-len(bits) % 8)
    return bytes(sum(bits[k + j] << j for j in range(8)) for k in range(0, len(bits), 8))


def queue_wait_object(rng, count):
    """A stored block packed with long headers, each costing a decoder thread
    644 cycles, then zeros and a true dynamic block past seg_min. Queued
    passes fall behind the input until they are given up as gaps, and the
    queue must have drained by the time the true header arrives."""
    body = long_header() * count + bytes(7000)
    tail = text(rng, 20000)
    packer = zlib.compressobj(6, zlib.DEFLATED, -15)
    stored = bytes([0x00]) + struct.pack("<HH", len(body), len(body) ^ 0xFFFF)
    payload = body + tail
    return (bytes([0x1F, 0x8B, 8, 0, 0, 0, 0, 0, 0, 3]) + stored + body + packer.compress(tail) + packer.flush()
            + struct.pack("<II", zlib.crc32(payload), len(payload) & 0xFFFFFFFF))


def build(rng):
    out = []
    t = text(rng, 60000)
    h = hexdump(rng, 160000)

    def test(name, seg_min, start, objs, rate=0, gaps=0):
        s = Stream(start)
        for o in objs:
            s.obj(*o[:2], seg_min, *o[2:], gaps=bool(gaps))
        out.append("test name=%s seg_min=%d rate=%d gaps=%d passes=%d" % (name, seg_min, rate, gaps, s.passes))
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

    # A setup pass that reads past its object's end must not leave its sum
    # to the next candidate, the true header of the next object
    first, second = crossing_pair(random.Random(5), True)
    test("end_crossing_bad", 128, 1 << 16, [(60, first), (61, second)])
    first, second = crossing_pair(random.Random(5), False)
    test("end_crossing_good", 128, 1 << 16, [(62, first), (63, second)])

    # Passes that wait in the queue past the stream buffer become gaps
    test("queue_wait", 8192, (1 << 29) - 6000, [(70, queue_wait_object(rng, 60))], rate=1, gaps=1)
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
