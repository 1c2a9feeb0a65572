# ============================================================================
# deflate_walk.py : gzip and Deflate walker recording field positions
# ============================================================================
"""Walks a gzip object bit by bit and records where every field starts and
ends, so testbenches can place speculative starts, hit and pass targets and
truncation points. It is written from the DEFLATE Compressed Data Format
Specification version 1.3 and the GZIP file format specification version 4.3,
independently of the project's model, and decodes only legal input."""

import zlib

# ----------------------------------------------------------------------------
# Fixed tables (DEFLATE specification version 1.3, section 3.2.5)
# ----------------------------------------------------------------------------
LEN_BASE = [3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 15, 17, 19, 23, 27, 31,
            35, 43, 51, 59, 67, 83, 99, 115, 131, 163, 195, 227, 258]
LEN_EXTRA = [0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2,
             3, 3, 3, 3, 4, 4, 4, 4, 5, 5, 5, 5, 0]
DIST_BASE = [1, 2, 3, 4, 5, 7, 9, 13, 17, 25, 33, 49, 65, 97, 129, 193,
             257, 385, 513, 769, 1025, 1537, 2049, 3073, 4097, 6145,
             8193, 12289, 16385, 24577]
DIST_EXTRA = [0, 0, 0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6,
              7, 7, 8, 8, 9, 9, 10, 10, 11, 11, 12, 12, 13, 13]
CL_ORDER = [16, 17, 18, 0, 8, 7, 9, 6, 10, 5, 11, 4, 12, 3, 13, 2, 14, 1, 15]


class WalkError(Exception):
    pass


class Bits:
    def __init__(self, data, pos=0):
        self.data = data
        self.pos = pos
        self.end = len(data) * 8

    def get(self, n):
        if self.pos + n > self.end:
            raise WalkError("input ends inside a field")
        v = 0
        for i in range(n):
            p = self.pos + i
            v |= ((self.data[p >> 3] >> (p & 7)) & 1) << i
        self.pos += n
        return v

    def align(self):
        self.pos = (self.pos + 7) & ~7


def build_decoder(lengths):
    """Canonical code (section 3.2.2) as a dict {(length, code): symbol}."""
    max_len = max(lengths) if lengths else 0
    count = [0] * (max_len + 2)
    for n in lengths:
        if n:
            count[n] += 1
    code, next_code = 0, [0] * (max_len + 2)
    for n in range(1, max_len + 1):
        code = (code + count[n - 1]) << 1
        next_code[n] = code
    table = {}
    for sym, n in enumerate(lengths):
        if n:
            table[(n, next_code[n])] = sym
            next_code[n] += 1
    return table, max_len


def read_symbol(bits, table):
    decoder, max_len = table
    code = 0
    for n in range(1, max_len + 1):
        code = (code << 1) | bits.get(1)
        sym = decoder.get((n, code))
        if sym is not None:
            return sym
    raise WalkError("no code")


FIXED_LIT = build_decoder([8] * 144 + [9] * 112 + [7] * 24 + [8] * 8)
FIXED_DIST = build_decoder([5] * 30)


# ----------------------------------------------------------------------------
# Walk
# ----------------------------------------------------------------------------
class Walk:
    """Result of walking one gzip object.

    blocks  : dicts with pos (header bit), btype, final, out (output offset),
              end (bit after the block), member (index)
    members : dicts with start, header_end, trailer (bit), crc, isize, out
    fields  : (start bit, end bit, kind, output offset) for every field read
    output  : the decompressed bytes
    """

    def __init__(self):
        self.blocks, self.members, self.fields = [], [], []
        self.output = bytearray()


def walk_gzip(data):
    w = Walk()
    bits = Bits(data)
    while bits.pos < bits.end:
        walk_member(bits, w)
    return w


def field(w, bits, start, kind):
    w.fields.append((start, bits.pos, kind, len(w.output)))


def walk_member(bits, w):
    # Header (GZIP specification version 4.3, section 2.3)
    start = bits.pos
    head = bits.get(80)
    b = head.to_bytes(10, "little")
    if b[0] != 0x1F or b[1] != 0x8B or b[2] != 8 or b[3] & 0xE0:
        raise WalkError("bad member header")
    field(w, bits, start, "header")
    flags = b[3]
    if flags & 4:
        s = bits.pos
        xlen = bits.get(16)
        bits.get(8 * xlen)
        field(w, bits, s, "header")
    for flag in (8, 16):
        if flags & flag:
            s = bits.pos
            while bits.get(8):
                pass
            field(w, bits, s, "header")
    if flags & 2:
        s = bits.pos
        bits.get(16)
        field(w, bits, s, "header")
    member = {"start": start, "header_end": bits.pos, "out": len(w.output)}
    w.members.append(member)

    # Blocks (DEFLATE specification version 1.3, section 3.2.3)
    while True:
        pos = bits.pos
        final = bits.get(1)
        btype = bits.get(2)
        field(w, bits, pos, "block_header")
        block = {"pos": pos, "btype": btype, "final": final,
                 "out": len(w.output), "member": len(w.members) - 1}
        if btype == 0:
            bits.align()
            s = bits.pos
            length = bits.get(16)
            nlen = bits.get(16)
            if length != (~nlen & 0xFFFF):
                raise WalkError("stored length")
            field(w, bits, s, "stored_len")
            for _ in range(length):
                s = bits.pos
                value = bits.get(8)
                field(w, bits, s, "stored_byte")
                w.output.append(value)
        elif btype == 1:
            inflate_block(bits, w, FIXED_LIT, FIXED_DIST)
        elif btype == 2:
            lit, dist = read_dynamic_header(bits, w)
            inflate_block(bits, w, lit, dist)
        else:
            raise WalkError("BTYPE 3")
        block["end"] = bits.pos
        w.blocks.append(block)
        if final:
            break

    # Trailer (GZIP specification version 4.3, section 2.3.1)
    bits.align()
    member["trailer"] = bits.pos
    s = bits.pos
    member["crc"] = bits.get(32)
    field(w, bits, s, "trailer")
    s = bits.pos
    member["isize"] = bits.get(32)
    field(w, bits, s, "trailer")
    body = bytes(w.output[member["out"]:])
    if zlib.crc32(body) != member["crc"] or len(body) & 0xFFFFFFFF != member["isize"]:
        member["check_ok"] = False
    else:
        member["check_ok"] = True
    member["end"] = bits.pos


def read_dynamic_header(bits, w):
    s = bits.pos
    hlit = bits.get(5) + 257
    hdist = bits.get(5) + 1
    hclen = bits.get(4) + 4
    cl = [0] * 19
    for i in range(hclen):
        cl[CL_ORDER[i]] = bits.get(3)
    cl_table = build_decoder(cl)
    lengths = []
    while len(lengths) < hlit + hdist:
        sym = read_symbol(bits, cl_table)
        if sym < 16:
            lengths.append(sym)
        elif sym == 16:
            if not lengths:
                raise WalkError("repeat with no previous length")
            lengths += [lengths[-1]] * (3 + bits.get(2))
        elif sym == 17:
            lengths += [0] * (3 + bits.get(3))
        else:
            lengths += [0] * (11 + bits.get(7))
    if len(lengths) > hlit + hdist:
        raise WalkError("repeat overruns")
    field(w, bits, s, "dynamic_header")
    return build_decoder(lengths[:hlit]), build_decoder(lengths[hlit:])


def inflate_block(bits, w, lit, dist):
    while True:
        s = bits.pos
        sym = read_symbol(bits, lit)
        if sym < 256:
            field(w, bits, s, "symbol")
            w.output.append(sym)
            continue
        if sym == 256:
            field(w, bits, s, "symbol")
            return
        sym -= 257
        if sym >= 29:
            raise WalkError("bad length symbol")
        # The length symbol with its extra bits is one field, the distance
        # symbol with its extra bits the next
        length = LEN_BASE[sym] + bits.get(LEN_EXTRA[sym])
        field(w, bits, s, "symbol")
        s = bits.pos
        dsym = read_symbol(bits, dist)
        if dsym >= 30:
            raise WalkError("bad distance symbol")
        distance = DIST_BASE[dsym] + bits.get(DIST_EXTRA[dsym])
        field(w, bits, s, "distance")
        if distance > len(w.output):
            raise WalkError("distance before the start")
        for _ in range(length):
            w.output.append(w.output[-distance])


def truncation_point(w, end_bit):
    """First field that needs bits at or past end_bit: (start, kind, out)."""
    for start, stop, kind, out in w.fields:
        if stop > end_bit:
            return start, kind, out
    return None
