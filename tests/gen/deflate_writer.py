# ============================================================================
# deflate_writer.py : Deflate, gzip and zlib writer for crafted streams
# ============================================================================

import struct
import zlib

LENGTH_BASE = [3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 15, 17, 19, 23, 27, 31,
               35, 43, 51, 59, 67, 83, 99, 115, 131, 163, 195, 227, 258]
LENGTH_EXTRA = [0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2,
                3, 3, 3, 3, 4, 4, 4, 4, 5, 5, 5, 5, 0]
DIST_BASE = [1, 2, 3, 4, 5, 7, 9, 13, 17, 25, 33, 49, 65, 97, 129, 193,
             257, 385, 513, 769, 1025, 1537, 2049, 3073, 4097, 6145,
             8193, 12289, 16385, 24577]
DIST_EXTRA = [0, 0, 0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6,
              7, 7, 8, 8, 9, 9, 10, 10, 11, 11, 12, 12, 13, 13]
CL_ORDER = [16, 17, 18, 0, 8, 7, 9, 6, 10, 5, 11, 4, 12, 3, 13, 2, 14, 1, 15]
FIXED_LIT = [8] * 144 + [9] * 112 + [7] * 24 + [8] * 8
FIXED_DIST = [5] * 32


# ----------------------------------------------------------------------------
# Bit writer
# ----------------------------------------------------------------------------
class BitWriter:
    def __init__(self):
        self.value = 0
        self.count = 0

    def bits(self, value, width):
        self.value |= (value & ((1 << width) - 1)) << self.count
        self.count += width

    def code(self, code, width):
        reversed_code = int(format(code, "0%db" % width)[::-1], 2) if width else 0
        self.bits(reversed_code, width)

    def align(self):
        self.count = (self.count + 7) & ~7

    def raw(self, data):
        self.align()
        for byte in data:
            self.bits(byte, 8)

    def getvalue(self):
        return self.value.to_bytes((self.count + 7) // 8, "little")


# ----------------------------------------------------------------------------
# Codes
# ----------------------------------------------------------------------------
def canonical_codes(lengths):
    largest = max(lengths) if lengths else 0
    counts = [0] * (largest + 1)
    for length in lengths:
        if length:
            counts[length] += 1
    next_code = [0] * (largest + 2)
    code = 0
    for bits in range(1, largest + 1):
        code = (code + counts[bits - 1]) << 1
        next_code[bits] = code
    codes = [0] * len(lengths)
    for symbol, length in enumerate(lengths):
        if length:
            codes[symbol] = next_code[length]
            next_code[length] += 1
    return codes


def huffman_lengths(freqs, limit):
    """Length-limited Huffman code lengths by package-merge; complete
    whenever two or more symbols are used."""
    used = [(weight, symbol) for symbol, weight in enumerate(freqs) if weight > 0]
    lengths = [0] * len(freqs)
    if not used:
        return lengths
    if len(used) == 1:
        lengths[used[0][1]] = 1
        return lengths
    leaves = sorted((weight, (symbol,)) for weight, symbol in used)
    current = list(leaves)
    for _ in range(limit - 1):
        packages = []
        for index in range(0, len(current) - 1, 2):
            packages.append((current[index][0] + current[index + 1][0],
                             current[index][1] + current[index + 1][1]))
        current = sorted(leaves + packages, key=lambda item: item[0])
    for _, symbols in current[:2 * len(used) - 2]:
        for symbol in symbols:
            lengths[symbol] += 1
    return lengths


def length_symbol(length):
    for index in range(len(LENGTH_BASE) - 1, -1, -1):
        if length >= LENGTH_BASE[index]:
            if index == 27 and length == 258:
                continue
            return 257 + index, length - LENGTH_BASE[index], LENGTH_EXTRA[index]
    raise ValueError(length)


def distance_symbol(distance):
    for index in range(len(DIST_BASE) - 1, -1, -1):
        if distance >= DIST_BASE[index]:
            return index, distance - DIST_BASE[index], DIST_EXTRA[index]
    raise ValueError(distance)


def token_symbols(tokens):
    """Literal/length and distance symbol frequencies of a token list."""
    lit = [0] * 286
    dist = [0] * 30
    for token in tokens:
        if isinstance(token, int):
            lit[token] += 1
        else:
            lit[length_symbol(token[0])[0]] += 1
            dist[distance_symbol(token[1])[0]] += 1
    lit[256] += 1
    return lit, dist


def run_length(lengths):
    """Code-length symbols (symbol, extra value) with repeat codes."""
    out = []
    index = 0
    while index < len(lengths):
        value = lengths[index]
        run = 1
        while index + run < len(lengths) and lengths[index + run] == value:
            run += 1
        if value == 0 and run >= 3:
            take = min(run, 138)
            out.append((18, take - 11) if take >= 11 else (17, take - 3))
            index += take
            continue
        if value != 0 and run >= 4:
            out.append((value, None))
            take = min(run - 1, 6)
            out.append((16, take - 3))
            index += 1 + take
            continue
        out.append((value, None))
        index += 1
    return out


CL_EXTRA = {16: 2, 17: 3, 18: 7}


# ----------------------------------------------------------------------------
# Blocks
# ----------------------------------------------------------------------------
def write_header(writer, final, btype):
    writer.bits(final, 1)
    writer.bits(btype, 2)


def write_symbols(writer, tokens, lit_lengths, dist_lengths, end_block=True):
    lit_codes = canonical_codes(lit_lengths)
    dist_codes = canonical_codes(dist_lengths)
    for token in tokens:
        if isinstance(token, int):
            writer.code(lit_codes[token], lit_lengths[token])
        else:
            symbol, extra, width = length_symbol(token[0])
            writer.code(lit_codes[symbol], lit_lengths[symbol])
            writer.bits(extra, width)
            symbol, extra, width = distance_symbol(token[1])
            writer.code(dist_codes[symbol], dist_lengths[symbol])
            writer.bits(extra, width)
    if end_block:
        writer.code(lit_codes[256], lit_lengths[256])


def write_table_header(writer, lit_lengths, dist_lengths, cl_lengths=None,
                       cl_symbols=None, hlit=None, hdist=None, hclen=None):
    """Dynamic table header. Any argument given overrides the computed one,
    which lets a test write an illegal header."""
    if hlit is None:
        hlit = len(lit_lengths) - 257
    if hdist is None:
        hdist = len(dist_lengths) - 1
    if cl_symbols is None:
        cl_symbols = run_length(list(lit_lengths) + list(dist_lengths))
    if cl_lengths is None:
        freqs = [0] * 19
        for symbol, _ in cl_symbols:
            freqs[symbol] += 1
        if sum(1 for value in freqs if value) < 2:
            freqs[0 if freqs[0] == 0 else 1] += 1
        cl_lengths = huffman_lengths(freqs, 7)
    if hclen is None:
        hclen = 19
        while hclen > 4 and cl_lengths[CL_ORDER[hclen - 1]] == 0:
            hclen -= 1
        hclen -= 4
    writer.bits(hlit, 5)
    writer.bits(hdist, 5)
    writer.bits(hclen, 4)
    for index in range(hclen + 4):
        writer.bits(cl_lengths[CL_ORDER[index]], 3)
    cl_codes = canonical_codes(cl_lengths)
    for symbol, extra in cl_symbols:
        writer.code(cl_codes[symbol], cl_lengths[symbol])
        if symbol >= 16:
            writer.bits(extra, CL_EXTRA[symbol])


def block_lengths(tokens):
    lit, dist = token_symbols(tokens)
    lit_lengths = huffman_lengths(lit, 15)
    if sum(1 for value in dist if value) == 0:
        dist[0] = dist[1] = 1
    elif sum(1 for value in dist if value) == 1:
        dist[0 if dist[0] == 0 else 1] += 1
    dist_lengths = huffman_lengths(dist, 15)
    while len(lit_lengths) > 257 and lit_lengths[-1] == 0:
        lit_lengths.pop()
    while len(dist_lengths) > 1 and dist_lengths[-1] == 0:
        dist_lengths.pop()
    return lit_lengths, dist_lengths


def dynamic_block(writer, tokens, final, lengths=None):
    lit_lengths, dist_lengths = lengths or block_lengths(tokens)
    write_header(writer, final, 2)
    write_table_header(writer, lit_lengths, dist_lengths)
    write_symbols(writer, tokens, lit_lengths, dist_lengths)


def fixed_block(writer, tokens, final):
    write_header(writer, final, 1)
    write_symbols(writer, tokens, FIXED_LIT, FIXED_DIST)


def stored_block(writer, data, final):
    write_header(writer, final, 0)
    writer.align()
    writer.bits(len(data), 16)
    writer.bits(len(data) ^ 0xFFFF, 16)
    for byte in data:
        writer.bits(byte, 8)


# ----------------------------------------------------------------------------
# Tokens
# ----------------------------------------------------------------------------
def expand(tokens, history=b""):
    out = bytearray(history)
    for token in tokens:
        if isinstance(token, int):
            out.append(token)
        else:
            length, distance = token
            for _ in range(length):
                out.append(out[-distance])
    return bytes(out[len(history):])


def greedy_tokens(data, window=32768, chain=16):
    """Simple hash-chain LZ77 parse."""
    tokens = []
    heads = {}
    index = 0
    size = len(data)
    while index < size:
        best_length = 0
        best_distance = 0
        if index + 3 <= size:
            key = data[index:index + 3]
            candidates = heads.get(key, [])
            for start in reversed(candidates[-chain:]):
                distance = index - start
                if distance > window:
                    continue
                length = 3
                limit = min(258, size - index)
                while length < limit and data[start + length] == data[index + length]:
                    length += 1
                if length > best_length:
                    best_length, best_distance = length, distance
                    if length == limit:
                        break
        step = best_length if best_length >= 3 else 1
        for position in range(index, min(index + step, size - 2)):
            heads.setdefault(data[position:position + 3], []).append(position)
        if best_length >= 3:
            tokens.append((best_length, best_distance))
        else:
            tokens.append(data[index])
        index += step
    return tokens


# ----------------------------------------------------------------------------
# Wrappers
# ----------------------------------------------------------------------------
def gzip_header(name=None, comment=None, extra=None, hcrc=False, mtime=0,
                flags_extra=0, magic=b"\x1f\x8b", method=8):
    flags = flags_extra
    tail = b""
    if extra is not None:
        flags |= 0x04
        tail += struct.pack("<H", len(extra)) + extra
    if name is not None:
        flags |= 0x08
        tail += name + b"\x00"
    if comment is not None:
        flags |= 0x10
        tail += comment + b"\x00"
    if hcrc:
        flags |= 0x02
    header = magic + bytes([method, flags]) + struct.pack("<I", mtime) + b"\x00\x03" + tail
    if hcrc:
        header += struct.pack("<H", zlib.crc32(header) & 0xFFFF)
    return header


def gzip_member(body, data, header=None, crc=None, isize=None):
    header = gzip_header() if header is None else header
    crc = zlib.crc32(data) if crc is None else crc
    isize = len(data) & 0xFFFFFFFF if isize is None else isize
    return header + body + struct.pack("<II", crc, isize)


def zlib_stream(body, data, dictionary=None, level_bits=2):
    cmf = 0x78
    flg = level_bits << 6
    if dictionary is not None:
        flg |= 0x20
    flg |= 31 - ((cmf * 256 + flg) % 31)
    header = bytes([cmf, flg])
    if dictionary is not None:
        header += struct.pack(">I", zlib.adler32(dictionary))
    return header + body + struct.pack(">I", zlib.adler32(data))
