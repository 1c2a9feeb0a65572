# ============================================================================
# streams.py : crafted gzip objects for the review-table scenarios
# ============================================================================

import os
import random
import sys
import zlib

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "tests", "gen"))
import corpora  # noqa: E402
import deflate_writer as dw  # noqa: E402


def gz(data, level=6, mem=8):
    engine = zlib.compressobj(level, zlib.DEFLATED, 31, mem)
    return engine.compress(data) + engine.flush()


TEXT_BYTES = 1 << 20
_TEXT = []


def text(size, seed):
    """Text of the corpus generator. Building the generator is slow, so one
    text of fixed length is made, and each seed takes its own slice of it;
    a stream is then the same whichever scenarios are written with it."""
    if size > TEXT_BYTES // 2:
        raise ValueError("text of %d bytes asked, at most %d" % (size, TEXT_BYTES // 2))
    if not _TEXT:
        _TEXT.append(corpora.text_corpus(TEXT_BYTES, 1))
    start = (seed * 104729) % (TEXT_BYTES - size)
    return _TEXT[0][start:start + size]


def header_bytes(seed, size=1500):
    """The header of a valid dynamic block (BFINAL 0 to the last code
    length), which the scanner accepts, without any symbol after it."""
    tokens = dw.greedy_tokens(text(size * (seed % 7 + 2), 1)[-size:])
    writer = dw.BitWriter()
    dw.write_header(writer, 0, 2)
    dw.write_table_header(writer, *dw.block_lengths(tokens))
    return writer.getvalue()


# ----------------------------------------------------------------------------
# Objects
# ----------------------------------------------------------------------------
def false_run(count, spacing, seed=40, final=False):
    """One stored block that carries count valid block headers spacing bytes
    apart, then a short fixed block, or nothing when the stored block is
    final. Every header is a false segment inside the object-start segment,
    so its head lane passes them all."""
    rng = random.Random(seed)
    headers = [header_bytes(seed + k) for k in range(4)]
    payload = bytearray()
    for k in range(count):
        head = headers[k % len(headers)]
        payload += rng.randbytes(spacing - len(head)) + head
    payload += rng.randbytes(300)
    writer = dw.BitWriter()
    dw.stored_block(writer, bytes(payload), int(final))
    if final:
        return dw.gzip_member(writer.getvalue(), bytes(payload))
    dw.fixed_block(writer, list(b"end of run"), 1)
    return dw.gzip_member(writer.getvalue(), bytes(payload) + b"end of run")


def false_run_blocks(count, spacing, seed=45):
    """count stored blocks, each carrying one valid block header, so the
    object-start lane passes one false segment at every stored block
    header and the table entries are freed one by one."""
    rng = random.Random(seed)
    headers = [header_bytes(seed + k) for k in range(4)]
    data = bytearray()
    writer = dw.BitWriter()
    for k in range(count):
        head = headers[k % len(headers)]
        part = rng.randbytes(40) + head + rng.randbytes(spacing - 40 - len(head))
        dw.stored_block(writer, part, 0)
        data += part
    dw.fixed_block(writer, list(b"end of run"), 1)
    return dw.gzip_member(writer.getvalue(), bytes(data) + b"end of run")


def small_blocks(size, mem=3, seed=50):
    """Text through zlib with a small memLevel, so that dynamic blocks of a
    few hundred symbols follow each other and each start is a segment."""
    return gz(text(size, seed), 6, mem)


def mixed_targets(count, seed=80):
    """Short dynamic blocks (true starts) each followed by a stored block
    that carries one valid block header (a false start), about 150 to 400 bytes
    apart, so lanes meet hits and passes close behind each other."""
    rng = random.Random(seed)
    headers = [header_bytes(seed + k) for k in range(4)]
    data = text(count * 700, seed)
    out = bytearray()
    writer = dw.BitWriter()
    for k in range(count):
        part = data[k * 700:k * 700 + rng.randrange(300, 700)]
        dw.dynamic_block(writer, dw.greedy_tokens(part), 0)
        out += part
        head = headers[k % len(headers)]
        filler = rng.randbytes(rng.randrange(40, 100)) + head + rng.randbytes(rng.randrange(150, 260))
        dw.stored_block(writer, filler, int(k == count - 1))
        out += filler
    return dw.gzip_member(writer.getvalue(), bytes(out))


def gzip_inside(size, mem=4, seed=24):
    """A gzip file stored inside gzip: its small dynamic blocks give valid
    headers throughout stored blocks, so nearly every segment is false."""
    return gz(gz(text(size, seed), 6, mem), 0)


def late_error(count=40, size=1500, seed=60):
    """A first block with a match 5,000 bytes back after 200 literals, so
    commit ends the object at once, then count good dynamic blocks whose
    starts the scanner still finds while the rest arrives."""
    data = text(count * size + 200, seed)
    writer = dw.BitWriter()
    first = list(data[:200]) + [(20, 5000)] + list(data[200:260])
    dw.dynamic_block(writer, first, 0)
    for k in range(count):
        part = data[200 + k * size:200 + (k + 1) * size]
        dw.dynamic_block(writer, dw.greedy_tokens(part), int(k == count - 1))
    return dw.gzip_member(writer.getvalue(), data)


def small_objects(count, size, seed=70):
    """count gzip objects of about size compressed bytes each."""
    out = []
    rng = random.Random(seed)
    for k in range(count):
        out.append(gz(text(int(size * 2.7), seed * 10007 + k), rng.choice([1, 6, 9])))
    return out


# ----------------------------------------------------------------------------
# Objects cut inside a field
# ----------------------------------------------------------------------------
STORED_DATA_START = 15    # 10-byte member header, block header byte, LEN and NLEN


def stored_member(size=600, seed=90):
    """A member with a 10-byte header and one final stored block of size
    bytes, whose data start at byte 15."""
    data = text(size, seed)
    writer = dw.BitWriter()
    dw.stored_block(writer, data, 1)
    return dw.gzip_member(writer.getvalue(), data)


class CodedMember:
    """A member of Huffman blocks, with the bit offset, code length and
    output count at the start of every literal/length symbol."""

    def __init__(self):
        # Offsets count from the member's first bit, so 80 bits stand in for
        # the header until member() replaces them
        self.writer = dw.BitWriter()
        self.writer.bits(0, 80)
        self.output = bytearray()
        self.symbols = []

    def block(self, tokens, lengths):
        lit_lengths, dist_lengths = lengths
        lit_codes = dw.canonical_codes(lit_lengths)
        dist_codes = dw.canonical_codes(dist_lengths)
        writer = self.writer
        for token in tokens:
            if isinstance(token, int):
                self.symbols.append((writer.count, lit_lengths[token], len(self.output)))
                writer.code(lit_codes[token], lit_lengths[token])
                self.output.append(token)
                continue
            symbol, extra, width = dw.length_symbol(token[0])
            self.symbols.append((writer.count, lit_lengths[symbol], len(self.output)))
            writer.code(lit_codes[symbol], lit_lengths[symbol])
            writer.bits(extra, width)
            symbol, extra, width = dw.distance_symbol(token[1])
            writer.code(dist_codes[symbol], dist_lengths[symbol])
            writer.bits(extra, width)
            self.output += dw.expand([token], bytes(self.output))
        self.symbols.append((writer.count, lit_lengths[256], len(self.output)))
        writer.code(lit_codes[256], lit_lengths[256])

    def fixed_block(self, tokens, final):
        dw.write_header(self.writer, final, 1)
        self.block(tokens, (dw.FIXED_LIT, dw.FIXED_DIST))

    def dynamic_block(self, tokens, final, lengths):
        dw.write_header(self.writer, final, 2)
        dw.write_table_header(self.writer, *lengths)
        self.block(tokens, lengths)

    def member(self):
        body = self.writer.getvalue()[10:]
        return dw.gzip_member(body, bytes(self.output))


def fixed_member(size=3000, seed=91):
    """Text in one final fixed-Huffman block."""
    coded = CodedMember()
    coded.fixed_block(dw.greedy_tokens(text(size, seed)), 1)
    return coded


def long_code_member(blocks=10, repeats=6, seed=92):
    """Dynamic blocks of literals whose code gives one literal each length
    from 1 to 15 bits and symbol 256 the second 15-bit code, so that every
    code length occurs at many symbol starts."""
    rng = random.Random(seed)
    alphabet = rng.sample(range(256), 15)
    lit_lengths = [0] * 257
    for length, byte in enumerate(alphabet, 1):
        lit_lengths[byte] = length
    lit_lengths[256] = 15
    coded = CodedMember()
    for index in range(blocks):
        literals = alphabet * repeats
        rng.shuffle(literals)
        coded.dynamic_block(literals, int(index == blocks - 1), (lit_lengths, [1, 1]))
    return coded


def one_bit_cl_block(writer, data, final):
    """A dynamic block of literals whose code-length code gives symbol 8 a
    1-bit code: lengths 1 for symbol 8, 2 for 9, 3 for 7, 4 for 0 and 5 for
    1 and 16, with HLIT 0 and HDIST 1."""
    cl_lengths = [0] * 19
    for symbol, length in ((8, 1), (9, 2), (7, 3), (0, 4), (1, 5), (16, 5)):
        cl_lengths[symbol] = length
    lit_lengths = [8] * 255 + [9, 9]
    dist_lengths = [1, 1]
    dw.write_header(writer, final, 2)
    dw.write_table_header(writer, lit_lengths, dist_lengths, cl_lengths=cl_lengths)
    dw.write_symbols(writer, list(data), lit_lengths, dist_lengths)


def one_bit_cl_member(count, size=300, seed=93):
    """count such blocks of size literals each, and the bit offset of each
    block header in the member."""
    data = text(count * size, seed)
    writer = dw.BitWriter()
    starts = []
    for index in range(count):
        starts.append(80 + writer.count)
        one_bit_cl_block(writer, data[index * size:(index + 1) * size], int(index == count - 1))
    return dw.gzip_member(writer.getvalue(), data), starts


def stored_only(size, seed=94):
    """A member of stored blocks only."""
    return gz(text(size, seed), 0)


def stored_false_starts(blocks=12, seed=100, plain=1):
    """Stored blocks of 1,900 to 2,100 bytes that carry a short valid
    dynamic block (header, codes and end of block) every 130 to 160 bytes,
    except the last plain blocks, which carry none."""
    rng = random.Random(seed)
    source = text(blocks * 300, seed)
    data = bytearray()
    writer = dw.BitWriter()
    for k in range(blocks):
        part = bytearray()
        size = rng.randrange(1900, 2101)
        while k < blocks - plain:
            gap = rng.randrange(130, 161)
            sample = source[rng.randrange(len(source) - 40):][:rng.randrange(20, 40)]
            block = dw.BitWriter()
            dw.dynamic_block(block, dw.greedy_tokens(sample), 0)
            block = block.getvalue()
            if len(part) + gap > size:
                break
            part += rng.randbytes(gap - len(block)) + block
        part += rng.randbytes(size - len(part))
        dw.stored_block(writer, bytes(part), int(k == blocks - 1))
        data += part
    return dw.gzip_member(writer.getvalue(), bytes(data))
