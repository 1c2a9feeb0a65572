#!/usr/bin/env python3
# ============================================================================
# make_lane_cases.py : decode-lane test cases from Python's zlib
# ============================================================================
"""Writes one case per line for lane_tb. Every expectation comes from
Python's zlib and the independent walker in tb/models/deflate_walk.py, from
the stream writer in tests/gen/ that built the case, or from the JSON beside
a case in tests/cases/."""

import argparse
import glob
import json
import os
import random
import struct
import sys
import zlib

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "tb", "models"))
sys.path.insert(0, os.path.join(ROOT, "tests", "gen"))
sys.path.insert(0, os.path.join(ROOT, "model"))
import cheju_model               # noqa: E402
import deflate_walk as dw        # noqa: E402
import deflate_writer as writer  # noqa: E402

ST_BAD_LITLEN_CODE = 0x16
ST_TRUNCATED       = 0x19
LANE_CODES = set(range(0x10, 0x1A)) | {0x1D}


# ----------------------------------------------------------------------------
# Data sources
# ----------------------------------------------------------------------------
def text(rng, size):
    syll = ["ka", "lo", "mi", "ne", "ru", "sa", "to", "vi", "ze", "chu", "ju", "pe"]
    words = ["".join(rng.choice(syll) for _ in range(rng.randint(1, 4))) for _ in range(800)]
    out, n = [], 0
    while n < size:
        line = "%04d-%02d-%02d %s: %s\n" % (
            rng.randint(2000, 2026), rng.randint(1, 12), rng.randint(1, 28),
            rng.choice(["fix", "add", "drop", "move"]),
            " ".join(rng.choice(words) for _ in range(rng.randint(3, 14))))
        out.append(line)
        n += len(line)
    return "".join(out).encode()[:size]


def random_bytes(rng, size):
    return bytes(rng.getrandbits(8) for _ in range(size))


def wide_alphabet(rng, size):
    """Every byte value with skewed weights, and copies of every length and
    distance class, so that a dynamic table header runs to about 110 bytes."""
    weights = [1.0 / (i + 1) ** 0.9 for i in range(256)]
    values = list(range(256))
    rng.shuffle(values)
    out = bytearray()
    while len(out) < size:
        if len(out) > 300 and rng.random() < 0.08:
            distance = rng.randint(1, min(len(out), 30000))
            for _ in range(rng.randint(3, 258)):
                out.append(out[-distance])
        else:
            out.append(rng.choices(values, weights)[0])
    return bytes(out[:size])


def hexdump(rng, size):
    out, addr = [], 0
    while sum(map(len, out)) < size:
        row = bytes(rng.getrandbits(8) for _ in range(16))
        out.append(("%08x  %s\n" % (addr, " ".join("%02x" % b for b in row))).encode())
        addr += 16
    return b"".join(out)[:size]


def gzip_of(data, level=6, mem=8, strategy=zlib.Z_DEFAULT_STRATEGY, flushes=()):
    c = zlib.compressobj(level, zlib.DEFLATED, 31, mem, strategy)
    out, last = [], 0
    for at, mode in flushes:
        out.append(c.compress(data[last:at]))
        out.append(c.flush(mode))
        last = at
    out.append(c.compress(data[last:]))
    out.append(c.flush())
    return b"".join(out)


def gzip_header_options(body_gz, name=b"", extra=b"", comment=b"", hcrc=False):
    """Rebuilds a gzip member header with optional fields around the same
    Deflate data and trailer (GZIP specification version 4.3, section 2.3)."""
    deflate_and_trailer = body_gz[10:]
    flags = (4 if extra else 0) | (8 if name else 0) | (16 if comment else 0) | (2 if hcrc else 0)
    head = bytes([0x1F, 0x8B, 8, flags]) + struct.pack("<I", 0x5F3759DF) + bytes([0, 3])
    if extra:
        head += struct.pack("<H", len(extra)) + extra
    if name:
        head += name + b"\0"
    if comment:
        head += comment + b"\0"
    if hcrc:
        head += struct.pack("<H", zlib.crc32(head) & 0xFFFF)
    return head + deflate_and_trailer


# ----------------------------------------------------------------------------
# Case records
# ----------------------------------------------------------------------------
class Cases:
    def __init__(self, rng):
        self.rng = rng
        self.lines = []

    def base(self):
        r = self.rng.random()
        if r < 0.15:
            return (0x1000000 - self.rng.randint(1, 64) * 4) & 0x1FFFFFFF   # ring wrap
        if r < 0.25:
            return (0x20000000 - self.rng.randint(1, 64) * 4)               # position wrap
        return self.rng.randrange(0, 1 << 29, 4)

    def add(self, name, obj, start=0, objstart=1, history=b"", expect_out=b"",
            end="DONE", eobs=0, members=(), targets=(), limit=None,
            limit_end=1, limit_steps=1, squash_after=-1, base=None, check_out=1,
            tail=b"", hold=None, reads="-", delay="-", wrapped=0):
        base = self.base() if base is None else base
        units = "-"
        if squash_after < 0 and limit_steps == 1:
            # The model's units for the same start, targets and end
            lane = cheju_model.run_lane(obj, start=start, obj_start=bool(objstart), zlib=False,
                                        targets=[(t[0], t[1]) for t in targets], base=base * 8,
                                        end=len(obj) * 8 if limit is None else limit)
            units = "".join("%03x" % u for u in lane.units) or "-"
        rec = {
            "name": name,
            "base": base,
            "start": start,
            "objstart": objstart,
            "limit": len(obj) * 8 if limit is None else limit,
            "limit_end": limit_end,
            "limit_steps": limit_steps,
            "squash_after": squash_after,
            "check_out": check_out,
            "eobs": eobs,
            "end": end,
            "members": "*" if members is None else ",".join("%d:%d" % m for m in members) or "-",
            "targets": ";".join(":".join(str(x) for x in t) for t in targets) or "-",
            "hold": "%d:%d" % hold if hold else "-",
            "input": obj.hex() or "-",
            "tail": tail.hex() or "-",
            "history": history[-40000:].hex() or "-",
            "expect": expect_out.hex() or "-",
            "units": units,
            "reads": reads,
            "delay": delay,
            "wrapped": wrapped,
        }
        self.lines.append(" ".join("%s=%s" % (k, v) for k, v in rec.items()))


def member_list(walk, upto_member=None):
    ms = walk.members if upto_member is None else walk.members[:upto_member]
    return [(m["crc"], m["isize"]) for m in ms if "crc" in m]


# A passed target's CTL_PASS follows the output of every field that starts at
# or before the target, and comes before the output of the next of these
PASS_POINTS = ("block_header", "symbol", "distance", "stored_byte")


def pass_out(w, position):
    """Output bytes written before the CTL_PASS of a target at position."""
    for start, _, kind, out in w.fields:
        if start > position and kind in PASS_POINTS:
            return out
    return len(w.output)


def whole_object(cases, name, obj, **extra):
    w = dw.walk_gzip(obj)
    cases.add(name, obj, expect_out=bytes(w.output), eobs=len(w.blocks),
              members=member_list(w), **extra)
    return w


def speculative(cases, name, obj, w, rng):
    """Starts at dynamic block starts with no target, a hit and a pass."""
    dyn = [i for i, b in enumerate(w.blocks) if b["btype"] == 2 and i > 0]
    out = bytes(w.output)
    made = 0
    for i in dyn[:3]:
        b = w.blocks[i]
        hist = out[:b["out"]]
        later_members = [m for m in w.members if m["start"] > b["pos"]]
        # No target: runs to the object end
        cases.add(name + "_spec%d_free" % i, obj, start=b["pos"], objstart=0, history=hist,
                  expect_out=out[b["out"]:], eobs=len(w.blocks) - i,
                  members=[(m["crc"], m["isize"]) for m in w.members
                           if m["trailer"] > b["pos"]])
        made += 1
        if i + 1 < len(w.blocks) and w.blocks[i + 1]["member"] == b["member"]:
            nb = w.blocks[i + 1]
            slot = rng.randrange(16)
            cases.add(name + "_spec%d_hit" % i, obj, start=b["pos"], objstart=0, history=hist,
                      expect_out=out[b["out"]:nb["out"]], end="HIT:%d" % slot, eobs=1,
                      targets=[(nb["pos"], slot, "hit")])
            # Pass: a target inside the next block, then a hit after it
            nb2 = w.blocks[i + 2] if i + 2 < len(w.blocks) else None
            inner = [f for f in w.fields if f[2] == "symbol" and nb2 is not None
                     and nb["pos"] + 200 < f[0] < nb2["pos"] - 16]
            if inner and nb2["member"] == b["member"]:
                p = inner[len(inner) // 3][0] + rng.randrange(1, 5)
                s1, s2 = rng.randrange(16), rng.randrange(16)
                cases.add(name + "_spec%d_pass_hit" % i, obj, start=b["pos"], objstart=0,
                          history=hist, expect_out=out[b["out"]:nb2["out"]],
                          end="HIT:%d" % s2, eobs=2,
                          targets=[(p, s1, "pass", pass_out(w, p) - b["out"]), (nb2["pos"], s2, "hit")])
    return made


# ----------------------------------------------------------------------------
# Build the set
# ----------------------------------------------------------------------------
def build(rng, with_cases_dir):
    cases = Cases(rng)
    t = text(rng, 180000)
    bigt = text(rng, 400000)

    # Levels and window sizes
    for level, mem in ((1, 8), (6, 8), (9, 8), (1, 9), (6, 9)):
        obj = gzip_of(bigt if level == 1 else t, level, mem)
        w = whole_object(cases, "text_l%d_m%d" % (level, mem), obj)
        speculative(cases, "text_l%d_m%d" % (level, mem), obj, w, rng)

    # Fixed-only, stored, incompressible, hex dump
    whole_object(cases, "fixed_only", gzip_of(t[:60000], 6, 8, zlib.Z_FIXED))
    whole_object(cases, "stored_l0", gzip_of(t[:150000], 0))
    whole_object(cases, "random_bytes", gzip_of(random_bytes(rng, 70000), 6))
    obj = gzip_of(hexdump(rng, 200000), 6, 8)
    w = whole_object(cases, "hexdump_l6", obj)
    speculative(cases, "hexdump_l6", obj, w, rng)

    # Flush points leave empty stored blocks and byte alignment
    flushes = [(5000, zlib.Z_SYNC_FLUSH), (5001, zlib.Z_SYNC_FLUSH), (20000, zlib.Z_FULL_FLUSH),
               (40000, zlib.Z_SYNC_FLUSH), (40007, zlib.Z_FULL_FLUSH)]
    obj = gzip_of(t[:90000], 6, 8, flushes=flushes)
    w = whole_object(cases, "flush_points", obj)
    speculative(cases, "flush_points", obj, w, rng)

    # Copies reaching the whole window back
    chunk = random_bytes(rng, 32768)
    reach = chunk + text(rng, 3000) + chunk[:3000] + chunk[-200:]
    whole_object(cases, "distance_32768", gzip_of(chunk + chunk[:300] + reach, 9, 9))

    # Short distances and long runs
    runs = b"a" * 3000 + b"ab" * 900 + b"abc" * 700 + bytes(range(8)) * 400 + b"xyzxyzq" * 500
    whole_object(cases, "short_distances", gzip_of(runs, 9))

    # Empty, one byte, header options
    whole_object(cases, "empty_object", gzip_of(b""))
    whole_object(cases, "one_byte", gzip_of(b"Z"))
    body = gzip_of(t[:20000], 6)
    whole_object(cases, "header_fields", gzip_header_options(
        body, name=b"log.txt", extra=b"XY\x04\x00abcd", comment=b"nightly", hcrc=True))

    # Multi-member: the hit test at a member's first block
    m1, m2, m3 = gzip_of(t[:30000], 6), gzip_of(b""), gzip_of(t[30000:70000], 6)
    obj = m1 + m2 + m3
    w = whole_object(cases, "multi_member", obj)
    out = bytes(w.output)
    third = w.members[2]
    first_block = [b for b in w.blocks if b["member"] == 2][0]
    slot = rng.randrange(16)
    cases.add("multi_member_hit_member_start", obj, expect_out=out[:first_block["out"]],
              end="HIT:%d" % slot, eobs=sum(1 for b in w.blocks if b["member"] < 2),
              members=member_list(w, 2), targets=[(first_block["pos"], slot, "hit")])
    # A target at the object's own first block hits after the member header
    cases.add("hit_first_block", obj, expect_out=b"", end="HIT:%d" % 5, eobs=0,
              targets=[(w.blocks[0]["pos"], 5, "hit")])
    # The position after a final block is never a block header
    final = [b for b in w.blocks if b["final"]][0]
    cases.add("pass_after_final_block", obj, expect_out=out, eobs=len(w.blocks),
              members=member_list(w), targets=[(final["end"], 9, "pass", pass_out(w, final["end"]))])

    # Limit not yet at the object end: the lane waits, bytes past it unwritten
    obj = gzip_of(t[:60000], 6)
    w = dw.walk_gzip(obj)
    cases.add("limit_waits", obj, expect_out=bytes(w.output), eobs=len(w.blocks),
              members=member_list(w), limit_steps=6)

    # Truncation in the middle of Huffman data
    obj = gzip_of(t[:50000], 6)
    w = dw.walk_gzip(obj)
    made = 0
    for frac in (0.1, 0.33, 0.5, 0.77, 0.9, 0.97):
        cut = int(len(obj) * frac)
        tp = dw.truncation_point(w, cut * 8)
        if tp is None or tp[1] not in ("symbol", "distance"):
            continue
        cases.add("truncated_%d" % cut, obj[:cut], expect_out=bytes(w.output[:tp[2]]),
                  end="ERR:%d:%d" % (ST_TRUNCATED, tp[0]),
                  eobs=sum(1 for b in w.blocks if b["end"] <= tp[0]))
        made += 1

    # Squash in mid-decode, then a normal case with stale data in flight
    obj = gzip_of(t[:80000], 6)
    for k, after in enumerate((40, 700, 3000)):
        cases.add("squash_%d" % after, obj, end="SQUASH", squash_after=after)
        w2 = whole_object(cases, "after_squash_%d" % k, gzip_of(t[k * 1000:k * 1000 + 15000], 6))

    stale_read_cases(cases, t)

    # Corrupt and legal cases from the project's case set
    if with_cases_dir:
        for path in sorted(glob.glob(os.path.join(with_cases_dir, "*.json"))):
            add_case_file(cases, path)

    object_end_cases(cases, t)
    inner_target_cases(cases, rng, t)
    return cases


# ----------------------------------------------------------------------------
# Read data that outlives its generation
# ----------------------------------------------------------------------------
# The lane's generation has 4 bits and steps at each start and each squash,
# so after 8 restarts it is back at the value of a burst still in flight.
def stale_read_cases(cases, t):
    # Reads of one start held while the lane is squashed and started 7 more
    # times, then answered in the next start, which has the same generation
    obj = gzip_of(t[:80000], 6)
    cases.add("wrap_held", obj, end="SQUASH", squash_after=60, reads="hold", base=0x200000)
    for k in range(7):
        cases.add("wrap_restart_%d" % k, obj, end="SQUASH", squash_after=12, base=0x240000 + 0x10000 * k)
    whole_object(cases, "wrap_decode", gzip_of(t[7000:27000], 6), reads="release:40", wrapped=1,
                 base=0x300000)

    # Twelve squashed starts whose reads are answered late and out of step
    # with the restarts, so that bursts of several generations, some cut by
    # a restart in mid-burst, are in flight when the next start decodes.
    # That start has the generation of the fifth, whose bursts are among them.
    for k, after in enumerate((120, 35, 300, 20, 180, 60, 250, 15, 90, 40, 130, 25)):
        cases.add("stale_mix_%d" % k, obj, end="SQUASH", squash_after=after, delay="0.15:50:400",
                  base=0x400000 + 0x10000 * k)
    whole_object(cases, "stale_mix_decode", gzip_of(t[30000:50000], 6), delay="0.1:20:300", wrapped=1,
                 base=0x500000 + 37 * 4)


# ----------------------------------------------------------------------------
# Objects cut at a field, with the next object's bytes after the end
# ----------------------------------------------------------------------------
NEXT_OBJECT = bytes.fromhex("1f8b08000000000000ff")


def cut_case(cases, name, obj, w, cut, tail):
    tp = dw.truncation_point(w, cut * 8)
    cases.add(name, obj[:cut], expect_out=bytes(w.output[:tp[2]]),
              end="ERR:%d:%d" % (ST_TRUNCATED, tp[0]),
              eobs=sum(1 for b in w.blocks if b["end"] <= tp[0]), members=[], tail=tail)


def object_end_cases(cases, t):
    # One final stored block of 600 bytes, cut in its LEN field and in its
    # data at every alignment. The lane reads the burst that holds the end.
    obj = gzip_of(t[:600], 0)
    w = dw.walk_gzip(obj)
    for cut in (13, 100, 101, 102, 103, 114, 160, 347):
        cut_case(cases, "stored_cut_%d" % cut, obj, w, cut, NEXT_OBJECT)

    # Fixed-Huffman data cut where a literal/length symbol starts on a word
    # boundary. The next byte, 0x63, begins the 8-bit fixed code of symbol
    # 286, so only the field check tells the truncation from a bad symbol.
    obj = gzip_of(t[:20000], 6, 8, zlib.Z_FIXED)
    w = dw.walk_gzip(obj)
    starts = [f[0] for f in w.fields if f[2] == "symbol" and f[0] % 32 == 0 and f[0] > 2000]
    for start in starts[::max(1, len(starts) // 4)][:4]:
        cut_case(cases, "fixed_cut_%d" % (start // 8), obj, w, start // 8, b"\x63" + NEXT_OBJECT)

    # Cut one or two bits into a fixed distance code whose bits so far are
    # ones. The ones after the end complete the code of distance symbol 31,
    # which a lane must not take for a bad symbol with fewer than 5 bits left.
    def bit(position):
        return (obj[position >> 3] >> (position & 7)) & 1

    made = 0
    for start, _, kind, _ in w.fields:
        left = 8 - start % 8
        if kind == "distance" and left <= 2 and all(bit(start + i) for i in range(left)):
            cut_case(cases, "fixed_cut_distance_%d" % (start // 8 + 1), obj, w, start // 8 + 1, b"\xff" * 12)
            made += 1
            if made == 3:
                break

    # A block whose distance lengths are all zero, cut where a length symbol
    # ends. The distance symbol after it starts at the object end.
    for pad in range(64):
        literals = list(b"no distance code, then a match at the end" + b"xyzw" * (pad // 4) + b"xyzw"[:pad % 4])
        lit_lengths, _ = writer.block_lengths(literals + [(5, 4)])
        bits = writer.BitWriter()
        writer.write_header(bits, 1, 2)
        writer.write_table_header(bits, lit_lengths, [0])
        codes = writer.canonical_codes(lit_lengths)
        for byte in literals:
            bits.code(codes[byte], lit_lengths[byte])
        bits.code(codes[259], lit_lengths[259])
        if bits.count % 8 == 0:
            break
    else:
        raise SystemExit("no padding puts the length symbol's end on a byte boundary")
    head = writer.gzip_header()
    cases.add("no_distance_code_cut", head + bits.getvalue(), expect_out=bytes(literals),
              end="ERR:%d:%d" % (ST_TRUNCATED, 8 * len(head) + bits.count), eobs=0, members=[],
              tail=NEXT_OBJECT, base=4096)


# ----------------------------------------------------------------------------
# Targets inside blocks and member headers
# ----------------------------------------------------------------------------
# A target every 150 to 400 bytes, each passed inside its block. The limit is
# held below the target that follows the first 17 until those have been
# passed, as when the arbiter's table is full and the next segment waits in
# its queue.
HELD_PASSES = 17


def spread_targets(w, rng, first, last, inside=None):
    targets, position = [], first
    while position < last:
        if inside is None:
            target = position + rng.randrange(8)
        else:
            fields = [f for f in inside if f[0] >= position]
            if not fields:
                break
            target = fields[0][0] + rng.randrange(0, 3)
        targets.append((target, rng.randrange(16), "pass", pass_out(w, target)))
        position = target + 8 * rng.randint(150, 400)
    return targets


def inner_target_case(cases, name, obj, w, targets):
    hold = (targets[HELD_PASSES][0], HELD_PASSES) if len(targets) > HELD_PASSES else None
    cases.add(name, obj, expect_out=bytes(w.output), eobs=len(w.blocks),
              members=member_list(w), targets=targets, hold=hold)


def inner_target_cases(cases, rng, t):
    # One stored block of 24 KB
    obj = gzip_of(t[:24000], 0)
    w = dw.walk_gzip(obj)
    block = w.blocks[0]
    inner_target_case(cases, "targets_in_stored_block", obj, w,
                      spread_targets(w, rng, block["pos"] + 160, block["end"] - 800))

    # The first dynamic block, with targets inside symbols and matches
    obj = gzip_of(t[:60000], 6)
    w = dw.walk_gzip(obj)
    block = w.blocks[0]
    symbols = [f for f in w.fields if f[2] in ("symbol", "distance") and block["pos"] < f[0] < block["end"]]
    inner_target_case(cases, "targets_in_dynamic_block", obj, w,
                      spread_targets(w, rng, symbols[0][0] + 800, block["end"] - 800, symbols))

    # Fixed-Huffman data
    obj = gzip_of(t[:30000], 6, 8, zlib.Z_FIXED)
    w = dw.walk_gzip(obj)
    symbols = [f for f in w.fields if f[2] in ("symbol", "distance")]
    inner_target_case(cases, "targets_in_fixed_block", obj, w,
                      spread_targets(w, rng, symbols[0][0] + 800, w.blocks[0]["end"] - 800, symbols))

    # A target inside a dynamic block's table header, and the next one 128
    # bytes on at the last byte of a burst, so that the header runs past the
    # last burst below the held limit
    obj = gzip_of(wide_alphabet(rng, 60000), 6)
    w = dw.walk_gzip(obj)
    header = [f for f in w.fields if f[2] == "dynamic_header"][0]
    first = header[0] + 24
    queued = (first // 8 + 128) | 3
    base = rng.randrange(0, 1 << 22, 64) + (63 - queued % 64)
    targets = [(first, rng.randrange(16), "pass", pass_out(w, first)),
               (8 * queued, rng.randrange(16), "pass", pass_out(w, 8 * queued))]
    cases.add("target_in_table_header", obj, expect_out=bytes(w.output), eobs=len(w.blocks),
              members=member_list(w), targets=targets, hold=(8 * queued, 1), base=base)

    # A member name of 8 KB
    name = t[30000:38000].replace(b"\n", b" ")
    obj = gzip_header_options(gzip_of(t[:3000], 6), name=name)
    w = dw.walk_gzip(obj)
    inner_target_case(cases, "targets_in_member_name", obj, w,
                      spread_targets(w, rng, 200, 8 * (10 + len(name)) - 400))

    # Targets inside the code lengths of a table whose literal/length code is
    # incomplete. Both are passed before the ERROR at the first code length.
    tokens = writer.greedy_tokens(t[:4000])
    lit_lengths, dist_lengths = writer.block_lengths(tokens)
    lit_lengths[min(symbol for symbol in range(256) if lit_lengths[symbol])] = 0
    bits = writer.BitWriter()
    writer.write_header(bits, 1, 2)
    writer.write_table_header(bits, lit_lengths, dist_lengths)
    head = writer.gzip_header()
    block = 8 * len(head)
    obj = head + bits.getvalue() + bytes(64)
    hclen = (int.from_bytes(obj[block // 8:block // 8 + 4], "little") >> (block % 8 + 13)) & 15
    first_length = block + 17 + 3 * (hclen + 4)
    lengths_end = block + bits.count
    targets = [(first_length + 1, rng.randrange(16), "pass", 0),
               (lengths_end - 1, rng.randrange(16), "pass", 0)]
    cases.add("targets_in_rejected_table", obj, end="ERR:%d:%d" % (ST_BAD_LITLEN_CODE, first_length),
              members=[], targets=targets)


def model_output(obj):
    """Bytes the model delivers for an object."""
    result, _ = cheju_model.decode(obj)
    return bytes(result.output)


def add_case_file(cases, path):
    """A committed case: the lane alone decodes it from the object start."""
    meta = json.load(open(path))
    if meta.get("wrapper", "gzip") != "gzip":
        return
    data_path = os.path.join(os.path.dirname(path), meta["file"])
    obj = open(data_path, "rb").read()
    status = meta["status"]
    name = "case_" + os.path.splitext(meta["file"])[0]
    # The lane writes the trailer's fields; the bridge compares them later
    members = [(m["expected"], m["expected_size"]) for m in meta.get("member_ends", [])]
    if status in LANE_CODES:
        cases.add(name, obj, end="ERR:%d:%d" % (status, meta["error_bit_offset"]), eobs=-1,
                  expect_out=model_output(obj), members=members)
    elif status == 0 or status in (0x1B, 0x1C):
        w = dw.walk_gzip(obj)
        cases.add(name, obj, expect_out=bytes(w.output), eobs=len(w.blocks),
                  members=member_list(w))
    else:
        # A distance before the member start is the commit engine's to find
        cases.add(name, obj, end="DONE", eobs=-1, check_out=0, members=None)


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("out")
    ap.add_argument("--seed", type=int, default=7)
    ap.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"))
    args = ap.parse_args()
    rng = random.Random(args.seed)
    cases = build(rng, args.cases if os.path.isdir(args.cases) else None)
    with open(args.out, "w") as f:
        for line in cases.lines:
            f.write(line + "\n")
    print("%d lane cases written to %s" % (len(cases.lines), args.out))


if __name__ == "__main__":
    main()
