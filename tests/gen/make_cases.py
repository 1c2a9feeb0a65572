#!/usr/bin/env python3
# ============================================================================
# make_cases.py : test objects with expected results from the model
# ============================================================================

import argparse
import json
import os
import random
import sys
import zlib

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(ROOT, "model"))

import corpora
import deflate_writer as dw
from cheju_model import codes
from cheju_model.card import decode
from cheju_model.reference import inflate

CASES = []
LARGE = []


def case(name, expect="ST_OK", zlib_wrapper=False, offset=None):
    def register(builder):
        CASES.append((name, builder, expect, zlib_wrapper, offset))
        return builder
    return register


def large(name):
    def register(builder):
        LARGE.append((name, builder))
        return builder
    return register


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
def gz(data, level=6, mem=8, strategy=zlib.Z_DEFAULT_STRATEGY, flush_every=None,
       flush_mode=zlib.Z_SYNC_FLUSH):
    engine = zlib.compressobj(level, zlib.DEFLATED, 31, mem, strategy)
    if flush_every is None:
        return engine.compress(data) + engine.flush()
    out = bytearray()
    for first in range(0, len(data), flush_every):
        out += engine.compress(data[first:first + flush_every])
        out += engine.flush(flush_mode)
    out += engine.flush()
    return bytes(out)


def raw_deflate(data, level=6, mem=8):
    engine = zlib.compressobj(level, zlib.DEFLATED, -15, mem)
    return engine.compress(data) + engine.flush()


def text(size, seed):
    return corpora.text_corpus(size, seed)


def member(writer_body, data, **options):
    return dw.gzip_member(writer_body, data, **options)


def tokens_of(data):
    return dw.greedy_tokens(data)


def block_bits(builder):
    """Bit writer filled by builder(writer)."""
    writer = dw.BitWriter()
    builder(writer)
    return writer


def reverse8(value):
    return int(format(value, "08b")[::-1], 2)


# ----------------------------------------------------------------------------
# Legal objects
# ----------------------------------------------------------------------------
TEXT_SMALL = 140000

for _level in (1, 6, 9):
    for _mem in (8, 9):
        def _builder(level=_level, mem=_mem):
            return gz(text(TEXT_SMALL, 11), level, mem)
        case("text_l%d_m%d" % (_level, _mem))(_builder)


@case("literal_l6_m8")
def _():
    return gz(corpora.literal_corpus(60000, 12), 6, 8)


@case("literal_l6_m9")
def _():
    return gz(corpora.literal_corpus(60000, 12), 6, 9)


@case("hexdump_l6_m9")
def _():
    return gz(corpora.hexdump_corpus(105000, 13), 6, 9)


@case("csv_l6_m9")
def _():
    return gz(corpora.csv_corpus(125000, 14), 6, 9)


@case("fixed_only")
def _():
    return gz(text(110000, 15), 6, 8, zlib.Z_FIXED)


@case("stored_only")
def _():
    return gz(text(50000, 16), 0)


@case("stored_heavy")
def _():
    rng = random.Random(17)
    writer = dw.BitWriter()
    data = bytearray()
    for round_index in range(5):
        chunk = rng.randbytes(5000)
        dw.stored_block(writer, chunk, 0)
        data += chunk
        words = text(6000, 100 + round_index)
        dw.fixed_block(writer, list(words[:500]), 0)
        data += words[:500]
        tokens = tokens_of(words)
        dw.dynamic_block(writer, tokens, 0)
        data += words
    dw.stored_block(writer, b"", 1)
    return member(writer.getvalue(), bytes(data))


@case("sync_flush")
def _():
    return gz(text(TEXT_SMALL, 18), 6, 8, flush_every=4999)


@case("full_flush")
def _():
    return gz(text(TEXT_SMALL, 19), 6, 8, flush_every=7001,
              flush_mode=zlib.Z_FULL_FLUSH)


@case("dist_32768")
def _():
    """Copies exactly 32,768 bytes back across block and segment starts."""
    rng = random.Random(20)
    pattern = rng.randbytes(32768)
    writer = dw.BitWriter()
    dw.dynamic_block(writer, list(pattern[:16384]), 0)
    dw.dynamic_block(writer, list(pattern[16384:]), 0)
    tokens = [(258, 32768)] * 30 + [(100, 32768)] + [5, 6, 7] + [(3, 32768)]
    dw.dynamic_block(writer, tokens, 0)
    history = pattern + dw.expand(tokens, pattern)
    dw.stored_block(writer, history[-1000:-700], 0)
    tail = [(258, 32768), (77, 32768), (258, 1)]
    dw.fixed_block(writer, tail, 1)
    data = history + history[-1000:-700]
    data += dw.expand(tail, data)
    return member(writer.getvalue(), data)


def embedded_block(seed=21, size=3000):
    """A complete, valid dynamic block (final) as a bit writer."""
    tokens = tokens_of(text(size, seed))
    return block_bits(lambda writer: dw.dynamic_block(writer, tokens, 1))


def spell(value, count):
    """8-bit literal codes that put count bits of value in the stream, or
    None when a chunk needs code 254 or 255, which this code lacks."""
    chunks = []
    for _ in range((count + 7) // 8):
        chunk = reverse8(value & 0xFF)
        if chunk > 253:
            return None
        chunks.append(chunk)
        value >>= 8
    return chunks


@case("literal_headers")
def _():
    """A dynamic block whose 8-bit literal codes spell a complete dynamic
    block, far enough in to become a segment."""
    chunks = None
    for seed in range(200, 400):
        inner = embedded_block(seed, 400)
        for shift in range(8):
            chunks = spell(inner.value << shift, inner.count + shift)
            if chunks:
                break
        if chunks:
            break
    lit_lengths = [8] * 254 + [9, 9, 9, 9]
    dist_lengths = [1, 1]
    rng = random.Random(22)
    filler = [rng.randrange(254) for _ in range(9000)]
    literals = filler + chunks + filler[:300]
    writer = dw.BitWriter()
    dw.write_header(writer, 0, 2)
    dw.write_table_header(writer, lit_lengths, dist_lengths)
    dw.write_symbols(writer, literals, lit_lengths, dist_lengths)
    dw.fixed_block(writer, list(b"tail"), 1)
    return member(writer.getvalue(), bytes(literals) + b"tail")


@case("stored_headers")
def _():
    """A stored block that carries a complete dynamic block."""
    inner = embedded_block().getvalue()
    rng = random.Random(23)
    payload = rng.randbytes(9000) + inner + rng.randbytes(500)
    writer = dw.BitWriter()
    dw.stored_block(writer, payload, 0)
    dw.fixed_block(writer, list(b"tail"), 1)
    return member(writer.getvalue(), payload + b"tail")


@case("stored_headers_final")
def _():
    """A false segment in the last block is never passed, so it is dropped."""
    inner = embedded_block(25, 2000).getvalue()
    rng = random.Random(26)
    payload = rng.randbytes(9000) + inner + rng.randbytes(300)
    writer = dw.BitWriter()
    dw.stored_block(writer, payload, 1)
    return member(writer.getvalue(), payload)


@case("stored_gzip_inside")
def _():
    inner = gz(text(120000, 24), 6, 8)
    return gz(inner, 0)


@case("multi_member")
def _():
    out = bytearray()
    for index in range(10):
        out += gz(text(15000, 30 + index), 6, 8)
    return bytes(out)


@case("multi_member_small")
def _():
    """Members of a few kilobytes: some first blocks are segment starts."""
    out = bytearray()
    rng = random.Random(41)
    for index in range(22):
        out += gz(text(rng.randint(3000, 7000), 50 + index), 6, 8)
        if index == 7:
            out += gz(b"", 6)
        if index == 15:
            out += gz(b"x", 6)
    return bytes(out)


@case("empty")
def _():
    return gz(b"", 6)


@case("empty_stored")
def _():
    return gz(b"", 0)


@case("one_byte")
def _():
    return gz(b"A", 6)


@case("header_fields")
def _():
    data = text(30000, 42)
    header = dw.gzip_header(name=b"journal.log", comment=b"node 7",
                            extra=b"CJ\x04\x00abcd", hcrc=True)
    return member(raw_deflate(data), data, header=header)


@case("zlib_l6", zlib_wrapper=True)
def _():
    data = text(100000, 43)
    return dw.zlib_stream(raw_deflate(data), data)


DICTIONARY = None


def dictionary():
    global DICTIONARY
    if DICTIONARY is None:
        DICTIONARY = text(16384, 44)
    return DICTIONARY


@case("zlib_dict", zlib_wrapper=True)
def _():
    data = text(40000, 44)[8000:] + text(20000, 45)
    engine = zlib.compressobj(6, zlib.DEFLATED, -15, 8, zdict=dictionary())
    body = engine.compress(data) + engine.flush()
    return dw.zlib_stream(body, data, dictionary=dictionary())


# ----------------------------------------------------------------------------
# Corrupt objects
# ----------------------------------------------------------------------------
BASE_TEXT = None


def base_tokens():
    global BASE_TEXT
    if BASE_TEXT is None:
        BASE_TEXT = text(20000, 60)
    return BASE_TEXT, tokens_of(BASE_TEXT)


def header_only(**overrides):
    """One dynamic block header with overrides, then junk and a trailer."""
    data, tokens = base_tokens()
    lit_lengths, dist_lengths = dw.block_lengths(tokens)
    lit_lengths = list(overrides.pop("lit", lit_lengths))
    dist_lengths = list(overrides.pop("dist", dist_lengths))
    writer = dw.BitWriter()
    dw.write_header(writer, 1, 2)
    dw.write_table_header(writer, lit_lengths, dist_lengths, **overrides)
    writer.bits(0, 64)
    return member(writer.getvalue(), data)


@case("bad_cl_oversubscribed", expect="ST_BAD_CL_CODE", offset=80 + 17)
def _():
    cl = [0] * 19
    for symbol in (0, 8, 9, 10, 16, 17, 18):
        cl[symbol] = 2
    return header_only(cl_lengths=cl)


@case("bad_cl_incomplete", expect="ST_BAD_CL_CODE", offset=80 + 17)
def _():
    data, tokens = base_tokens()
    lit_lengths, dist_lengths = dw.block_lengths(tokens)
    symbols = dw.run_length(lit_lengths + dist_lengths)
    freqs = [0] * 19
    for symbol, _ in symbols:
        freqs[symbol] += 1
    cl = dw.huffman_lengths(freqs, 7)
    longest = max(range(19), key=lambda symbol: cl[symbol])
    cl[longest] = 0
    return header_only(cl_lengths=cl)


@case("bad_repeat_first", expect="ST_BAD_REPEAT")
def _():
    data, tokens = base_tokens()
    lit_lengths, dist_lengths = dw.block_lengths(tokens)
    symbols = [(16, 1)] + dw.run_length(lit_lengths + dist_lengths)
    return header_only(cl_symbols=symbols)


@case("bad_repeat_overrun", expect="ST_BAD_REPEAT")
def _():
    data, tokens = base_tokens()
    lit_lengths, dist_lengths = dw.block_lengths(tokens)
    dist_lengths = dist_lengths + [0] * (30 - len(dist_lengths))
    dist_lengths[-3:] = [0, 0, 0]
    symbols = dw.run_length(lit_lengths + dist_lengths[:-3]) + [(18, 5)]
    return header_only(dist=dist_lengths, cl_symbols=symbols)


@case("bad_litlen_oversubscribed", expect="ST_BAD_LITLEN_CODE")
def _():
    data, tokens = base_tokens()
    lit_lengths, _ = dw.block_lengths(tokens)
    lit_lengths = list(lit_lengths)
    unused = lit_lengths.index(0)
    lit_lengths[unused] = 2
    return header_only(lit=lit_lengths)


@case("bad_litlen_incomplete", expect="ST_BAD_LITLEN_CODE")
def _():
    data, tokens = base_tokens()
    lit_lengths, _ = dw.block_lengths(tokens)
    lit_lengths = list(lit_lengths)
    longest = max(range(len(lit_lengths)), key=lambda symbol: lit_lengths[symbol])
    lit_lengths[longest] = 0
    return header_only(lit=lit_lengths)


@case("bad_no_eob", expect="ST_BAD_LITLEN_CODE")
def _():
    data, tokens = base_tokens()
    lit_lengths, _ = dw.block_lengths(tokens)
    lit_lengths = list(lit_lengths)
    lit_lengths[256] = 0
    return header_only(lit=lit_lengths)


@case("bad_dist_oversubscribed", expect="ST_BAD_DIST_CODE")
def _():
    data, tokens = base_tokens()
    _, dist_lengths = dw.block_lengths(tokens)
    dist_lengths = list(dist_lengths) + [0] * (30 - len(dist_lengths))
    dist_lengths[dist_lengths.index(0)] = 1
    return header_only(dist=dist_lengths)


@case("bad_dist_incomplete", expect="ST_BAD_DIST_CODE")
def _():
    data, tokens = base_tokens()
    _, dist_lengths = dw.block_lengths(tokens)
    dist_lengths = list(dist_lengths)
    longest = max(range(len(dist_lengths)), key=lambda symbol: dist_lengths[symbol])
    dist_lengths[longest] = 0
    return header_only(dist=dist_lengths)


@case("bad_hlit", expect="ST_BAD_COUNTS", offset=80 + 3)
def _():
    return header_only(hlit=30)


@case("bad_hdist", expect="ST_BAD_COUNTS", offset=80 + 8)
def _():
    return header_only(hdist=30)


@case("bad_btype", expect="ST_BAD_BTYPE")
def _():
    data, tokens = base_tokens()
    writer = dw.BitWriter()
    dw.dynamic_block(writer, tokens, 0)
    dw.write_header(writer, 1, 3)
    writer.bits(0, 64)
    return member(writer.getvalue(), data)


@case("bad_stored_len", expect="ST_BAD_STORED_LEN")
def _():
    data, tokens = base_tokens()
    writer = dw.BitWriter()
    dw.dynamic_block(writer, tokens[:1000], 0)
    dw.write_header(writer, 1, 0)
    writer.align()
    writer.bits(100, 16)
    writer.bits(100, 16)
    writer.bits(0, 800)
    return member(writer.getvalue(), data)


@case("bad_litlen_symbol", expect="ST_BAD_SYMBOL")
def _():
    writer = dw.BitWriter()
    dw.write_header(writer, 1, 1)
    codes = dw.canonical_codes(dw.FIXED_LIT)
    for byte in b"fixed block then symbol 286 ":
        writer.code(codes[byte], dw.FIXED_LIT[byte])
    writer.code(codes[286], 8)
    writer.bits(0, 64)
    return member(writer.getvalue(), b"x")


@case("bad_dist_symbol", expect="ST_BAD_SYMBOL")
def _():
    writer = dw.BitWriter()
    dw.write_header(writer, 1, 1)
    codes = dw.canonical_codes(dw.FIXED_LIT)
    for byte in b"fixed block then distance 30 ":
        writer.code(codes[byte], dw.FIXED_LIT[byte])
    writer.code(codes[258], 7)
    writer.code(30, 5)
    writer.bits(0, 64)
    return member(writer.getvalue(), b"x")


@case("bad_symbol_single_dist", expect="ST_BAD_SYMBOL")
def _():
    """A single distance code of length 1 is legal, its unused pattern not."""
    literals = list(b"single distance code, unused pattern follows ")
    tokens = literals + [(5, 4)]
    lit_lengths, _ = dw.block_lengths(tokens)
    dist_lengths = [1]
    writer = dw.BitWriter()
    dw.write_header(writer, 1, 2)
    dw.write_table_header(writer, lit_lengths, dist_lengths)
    codes = dw.canonical_codes(lit_lengths)
    for byte in literals:
        writer.code(codes[byte], lit_lengths[byte])
    writer.code(codes[259], lit_lengths[259])
    writer.bits(1, 1)
    writer.bits(0, 64)
    return member(writer.getvalue(), b"x")


@case("bad_symbol_no_dist", expect="ST_BAD_SYMBOL")
def _():
    """All distance lengths zero: legal block, but no distance decodes."""
    literals = list(b"no distance codes at all, then a match ")
    tokens = literals + [(5, 4)]
    lit_lengths, _ = dw.block_lengths(tokens)
    writer = dw.BitWriter()
    dw.write_header(writer, 1, 2)
    dw.write_table_header(writer, lit_lengths, [0])
    codes = dw.canonical_codes(lit_lengths)
    for byte in literals:
        writer.code(codes[byte], lit_lengths[byte])
    writer.code(codes[259], lit_lengths[259])
    writer.bits(0, 64)
    return member(writer.getvalue(), b"x")


@case("dist_too_far_first", expect="ST_DIST_TOO_FAR")
def _():
    tokens = list(b"short history") + [(10, 14)]
    writer = dw.BitWriter()
    dw.dynamic_block(writer, tokens, 1)
    return member(writer.getvalue(), b"x")


@case("dist_too_far_speculative", expect="ST_DIST_TOO_FAR")
def _():
    """A match 20,000 back in a speculative segment after 10,000 bytes."""
    rng = random.Random(61)
    first = rng.randbytes(10000)
    writer = dw.BitWriter()
    dw.dynamic_block(writer, list(first), 0)
    tokens = [(50, 20000)] + list(b"after the bad copy")
    dw.dynamic_block(writer, tokens, 1)
    return member(writer.getvalue(), first)


def truncated(cut):
    data = text(30000, 62)
    whole = gz(data, 6, 8)
    return whole[:cut(len(whole))]


@case("trunc_header", expect="ST_TRUNCATED", offset=32)
def _():
    return truncated(lambda size: 5)


@case("trunc_table", expect="ST_TRUNCATED")
def _():
    return truncated(lambda size: 14)


@case("trunc_block", expect="ST_TRUNCATED")
def _():
    return truncated(lambda size: size // 2)


@case("trunc_before_trailer", expect="ST_TRUNCATED")
def _():
    return truncated(lambda size: size - 8)


@case("trunc_trailer", expect="ST_TRUNCATED")
def _():
    return truncated(lambda size: size - 3)


@case("trunc_second_member", expect="ST_TRUNCATED")
def _():
    first = gz(text(12000, 63), 6, 8)
    second = gz(text(12000, 64), 6, 8)
    return first + second[:7]


@case("bad_crc_first_of_two", expect="ST_BAD_CRC")
def _():
    data = text(25000, 65)
    first = member(raw_deflate(data), data, crc=zlib.crc32(data) ^ 0x00010000)
    second = gz(text(25000, 66), 6, 8)
    return first + second


@case("bad_isize", expect="ST_BAD_ISIZE")
def _():
    data = text(25000, 67)
    return member(raw_deflate(data), data, isize=len(data) + 1)


@case("bad_magic", expect="ST_BAD_HEADER", offset=8)
def _():
    data = text(2000, 68)
    return member(raw_deflate(data), data, header=dw.gzip_header(magic=b"\x1f\x8c"))


@case("bad_cm", expect="ST_BAD_HEADER", offset=16)
def _():
    data = text(2000, 69)
    return member(raw_deflate(data), data, header=dw.gzip_header(method=7))


@case("bad_flags", expect="ST_BAD_HEADER", offset=24)
def _():
    data = text(2000, 70)
    return member(raw_deflate(data), data, header=dw.gzip_header(flags_extra=0x20))


@case("bad_fhcrc", expect="ST_BAD_HCRC")
def _():
    data = text(2000, 71)
    header = bytearray(dw.gzip_header(name=b"a.txt", hcrc=True))
    header[-1] ^= 0x40
    return member(raw_deflate(data), data, header=bytes(header))


@case("trailing_garbage", expect="ST_BAD_HEADER")
def _():
    return gz(text(5000, 72), 6, 8) + b"garbage!"


@case("trailing_zeros", expect="ST_BAD_HEADER")
def _():
    return gz(text(5000, 73), 6, 8) + bytes(4)


@case("trailing_partial_header", expect="ST_TRUNCATED")
def _():
    return gz(text(5000, 74), 6, 8) + b"\x1f\x8b\x08"


@case("zlib_bad_header", expect="ST_BAD_HEADER", zlib_wrapper=True, offset=0)
def _():
    data = text(3000, 75)
    stream = bytearray(dw.zlib_stream(raw_deflate(data), data))
    stream[1] ^= 0x01
    return bytes(stream)


@case("zlib_bad_adler", expect="ST_BAD_ADLER", zlib_wrapper=True)
def _():
    data = text(3000, 76)
    stream = bytearray(dw.zlib_stream(raw_deflate(data), data))
    stream[-1] ^= 0x01
    return bytes(stream)


@case("zlib_no_dict", expect="ST_NO_DICT", zlib_wrapper=True)
def _():
    data = text(3000, 77)
    other = b"a dictionary the card has not been given" * 10
    engine = zlib.compressobj(6, zlib.DEFLATED, -15, 8, zdict=other)
    body = engine.compress(data) + engine.flush()
    return dw.zlib_stream(body, data, dictionary=other)


# ----------------------------------------------------------------------------
# Large corpora
# ----------------------------------------------------------------------------
LARGE_SIZE = 8 * 1024 * 1024
_large_text = {}


def large_text():
    if "text" not in _large_text:
        _large_text["text"] = text(LARGE_SIZE, 101)
    return _large_text["text"]


for _level in (1, 6, 9):
    for _mem in (8, 9):
        def _large_builder(level=_level, mem=_mem):
            return gz(large_text(), level, mem)
        large("text_l%d_m%d" % (_level, _mem))(_large_builder)


@large("literal_l6_m8")
def _():
    return gz(corpora.literal_corpus(LARGE_SIZE, 102), 6, 8)


@large("literal_l6_m9")
def _():
    return gz(corpora.literal_corpus(LARGE_SIZE, 102), 6, 9)


@large("hexdump_l6_m9")
def _():
    return gz(corpora.hexdump_corpus(LARGE_SIZE, 103), 6, 9)


@large("csv_l6_m9")
def _():
    return gz(corpora.csv_corpus(LARGE_SIZE, 104), 6, 9)


@large("fixed_only")
def _():
    return gz(large_text()[:4 * 1024 * 1024], 6, 8, zlib.Z_FIXED)


@large("stored_heavy")
def _():
    return gz(large_text()[:4 * 1024 * 1024], 0)


@large("stored_gzip_inside")
def _():
    return gz(gz(large_text(), 6, 9), 0)


@large("sync_flush")
def _():
    return gz(large_text(), 6, 8, flush_every=65536)


@large("multi_member_literal")
def _():
    data = corpora.literal_corpus(LARGE_SIZE, 105)
    return b"".join(gz(data[first:first + 16000], 6, 8)
                    for first in range(0, len(data), 16000))


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def object_id(name):
    return zlib.crc32(name.encode())


def expected_record(name, stream, zlib_wrapper, dictionaries):
    result, trace = decode(stream, zlib=zlib_wrapper, obj_id=object_id(name),
                           dictionaries=dictionaries)
    reference = inflate(stream, zlib_wrapper, dictionaries)
    model_ok = result.status == codes.ST_OK
    agrees = model_ok == reference.ok
    if model_ok and reference.ok:
        agrees = result.output == reference.output
    elif not model_ok and not reference.ok:
        agrees = result.output.startswith(reference.partial)
    record = {
        "generator":        "tests/gen/make_cases.py",
        "file":             name + (".zz" if zlib_wrapper else ".gz"),
        "wrapper":          "zlib" if zlib_wrapper else "gzip",
        "object_id":        result.id,
        "bytes_in":         len(stream),
        "seg_min":          codes.SEG_MIN,
    }
    record.update(result.summary())
    record["zlib"] = {
        "ok":            reference.ok,
        "truncated":     reference.truncated,
        "message":       reference.message,
        "output_bytes":  len(reference.output),
        "partial_bytes": len(reference.partial),
        "agrees":        agrees,
    }
    return record, trace, result


def write_case(directory, name, builder, expect, zlib_wrapper, offset):
    stream = builder()
    if len(stream) >= 65536:
        raise RuntimeError("%s is %d bytes, over the 64 KB case limit" % (name, len(stream)))
    dictionaries = None
    extension = ".zz" if zlib_wrapper else ".gz"
    if name == "zlib_dict":
        dictionaries = {zlib.adler32(dictionary()): dictionary()}
        with open(os.path.join(directory, name + ".dict"), "wb") as handle:
            handle.write(dictionary())
    record, trace, result = expected_record(name, stream, zlib_wrapper, dictionaries)
    if dictionaries:
        record["dictionary"] = name + ".dict"
    record["expected_status"] = expect
    if builder.__doc__:
        record["description"] = " ".join(builder.__doc__.split())
    problems = []
    if result.status_name != expect:
        problems.append("status %s, intended %s" % (result.status_name, expect))
    if offset is not None and result.error_offset != offset:
        problems.append("offset %d, intended %d" % (result.error_offset, offset))
    if not record["zlib"]["agrees"]:
        problems.append("zlib disagrees: %s" % record["zlib"]["message"])
    with open(os.path.join(directory, name + extension), "wb") as handle:
        handle.write(stream)
    with open(os.path.join(directory, name + ".json"), "w") as handle:
        json.dump(record, handle, indent=1, sort_keys=True)
        handle.write("\n")
    with open(os.path.join(directory, name + ".trace"), "w") as handle:
        handle.write("".join(line + "\n" for line in trace))
    return record, problems


def write_large(directory, name, builder):
    stream = builder()
    path = os.path.join(directory, name + ".gz")
    with open(path, "wb") as handle:
        handle.write(stream)
    reference = inflate(stream, False, partial=False)
    record = {
        "generator":     "tests/gen/make_cases.py --large",
        "file":          name + ".gz",
        "wrapper":       "gzip",
        "object_id":     object_id(name),
        "bytes_in":      len(stream),
        "bytes_out":     len(reference.output),
        "output_crc32":  zlib.crc32(reference.output),
        "zlib_ok":       reference.ok,
    }
    with open(os.path.join(directory, name + ".json"), "w") as handle:
        json.dump(record, handle, indent=1, sort_keys=True)
        handle.write("\n")
    return record


def main():
    parser = argparse.ArgumentParser(description="Write the test objects.")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"),
                        help="folder for the small cases")
    parser.add_argument("--large", metavar="DIR",
                        help="write the large corpora to DIR instead")
    parser.add_argument("--only", nargs="*", help="case names to write")
    args = parser.parse_args()

    if args.large:
        os.makedirs(args.large, exist_ok=True)
        for name, builder in LARGE:
            if args.only and name not in args.only:
                continue
            record = write_large(args.large, name, builder)
            print("%-22s %9d -> %9d  zlib %s" % (
                name, record["bytes_in"], record["bytes_out"],
                "ok" if record["zlib_ok"] else "error"))
        return 0

    os.makedirs(args.out, exist_ok=True)
    failed = 0
    total = 0
    written = 0
    for name, builder, expect, zlib_wrapper, offset in CASES:
        if args.only and name not in args.only:
            continue
        record, problems = write_case(args.out, name, builder, expect,
                                      zlib_wrapper, offset)
        total += record["bytes_in"]
        written += 1
        print("%-28s %6d B  %-18s delivered %7d  offset %10d  segs %2d%s" % (
            name, record["bytes_in"], record["status_name"],
            record["bytes_delivered"], record["error_bit_offset"],
            record["segments"], "  " + "; ".join(problems) if problems else ""))
        failed += bool(problems)
    print("%d cases, %d bytes, %d with problems" % (written, total, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
