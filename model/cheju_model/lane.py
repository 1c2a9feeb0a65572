# ============================================================================
# lane.py : one decode lane, compressed bits to 9-bit units
# ============================================================================

import zlib as _zlib

from .codes import (
    CTL_DICT, CTL_EOB, CTL_ERROR, CTL_HIT, CTL_MEMBER_END, CTL_MEMBER_START,
    CTL_OBJECT_DONE, CTL_PASS, ST_BAD_BTYPE, ST_BAD_CL_CODE, ST_BAD_COUNTS,
    ST_BAD_DIST_CODE, ST_BAD_HCRC, ST_BAD_HEADER, ST_BAD_LITLEN_CODE,
    ST_BAD_REPEAT, ST_BAD_STORED_LEN, ST_BAD_SYMBOL, ST_TRUNCATED, unit_ctl)
from .huffman import (
    CL_ORDER, DIST_BASE, DIST_EXTRA, FIXED_DIST_TABLE, FIXED_LIT_TABLE,
    KRAFT_ONE, LENGTH_BASE, LENGTH_EXTRA, build_table, kraft)

# ----------------------------------------------------------------------------
# Lane cycle costs
# ----------------------------------------------------------------------------
# Measured on the RTL lane with tests/unit/model/lane_cycles.py, which also
# checks them. Table builds are a least-squares fit over the measured blocks.
ROOT_BITS            = 7
SECOND_BITS          = 9
CYCLE_LITERAL        = 1
CYCLE_MATCH          = 2
CYCLE_LONG_LITERAL   = 1
CYCLE_LONG_LENGTH    = 1.1
CYCLE_LONG_DISTANCE  = 2
CYCLE_SEARCH_CODE    = 12
CYCLE_EOB            = 1.3
CYCLE_EOB_LONG       = 4.2
CYCLE_STORED         = 0.25
CYCLE_STORED_HEADER  = 13
CYCLE_FIXED_BUILD    = 1189
CYCLE_FIXED_CACHED   = 9
CYCLE_HEADER_BASE    = 1
CYCLE_HEADER_BYTE    = 3
CYCLE_TRAILER        = 38
CYCLE_DONE           = 5
CYCLE_START          = 15
CYCLE_CONTROL        = 1

TABLE_BASE           = 563
TABLE_CL_LENGTH      = 2.14
TABLE_CL_SYMBOL      = 4.99
TABLE_LENGTH         = 3.13
TABLE_NONZERO        = 0.95

LITERAL_RUN          = 64

# Commit engine cycles: four literals or one match a cycle, eight bytes a cycle
COMMIT_LITERAL   = 0.25
COMMIT_BYTES     = 8

UNIT_EOB          = unit_ctl(CTL_EOB)
UNIT_HIT          = unit_ctl(CTL_HIT)
UNIT_PASS         = unit_ctl(CTL_PASS)
UNIT_MEMBER_START = unit_ctl(CTL_MEMBER_START)
UNIT_MEMBER_END   = unit_ctl(CTL_MEMBER_END)
UNIT_OBJECT_DONE  = unit_ctl(CTL_OBJECT_DONE)
UNIT_ERROR        = unit_ctl(CTL_ERROR)
UNIT_DICT         = unit_ctl(CTL_DICT)


def code_cycles(width, second_level):
    """Cycles a code adds beyond the root table: a second-level read up to
    SECOND_BITS, and a canonical search above."""
    if width <= ROOT_BITS:
        return 0
    return second_level if width <= SECOND_BITS else CYCLE_SEARCH_CODE


class _Stop(Exception):
    pass


class LaneResult:
    """Units written by one lane and the reason it stopped.

    terminal is "hit", "done", "error" or "full" (stopped at max_units).
    position is the object bit offset of the terminal token.
    steps, when requested, holds one tuple per token:
    (bit offset after it, lane cycles, units, commit cycles, output bytes).
    tokens, when requested, holds (class, units written so far, lane cycles,
    detail) per token, detail being the code widths of a symbol and the
    counts of a table build.
    """

    def __init__(self):
        self.units = []
        self.terminal = None
        self.position = 0
        self.error = None
        self.hit_slot = None
        self.passed = []
        self.pass_steps = []
        self.steps = None
        self.tokens = None
        self.blocks = []


def run_lane(data, start=0, obj_start=True, zlib=False, targets=(), base=0,
             max_units=None, stats=False, end=None, tokens=False):
    """Decode one object's bytes from bit offset start, as a lane does.

    targets lists (bit offset, slot) of the later segments of the object in
    order. base is the stream bit position of the object's first bit and only
    enters the ERROR payload.
    """
    if end is None:
        end = len(data) * 8
    result = LaneResult()
    units = result.units
    steps = [] if stats else None
    result.steps = steps
    token_list = [] if tokens else None
    result.tokens = token_list
    targets = list(targets)
    state = {"target": 0, "fixed": False}
    padded = bytes(data) + bytes(8)
    counts = [0]

    def peek(position, width):
        byte = position >> 3
        word = int.from_bytes(padded[byte:byte + 5], "little")
        return (word >> (position & 7)) & ((1 << width) - 1)

    def note(kind, cycles, detail=None):
        if token_list is not None:
            token_list.append((kind, len(units), cycles, detail))

    def record(kind, after, cycles, count, commit, out, detail=None):
        note(kind, cycles, detail)
        if steps is not None:
            steps.append([after, cycles, count, commit, out, 1])

    def literal_step(kind, after, cycles, detail=None):
        note(kind, cycles, detail)
        if steps is None:
            return
        # Literal runs share one step to keep the rate model small
        last = steps[-1] if steps else None
        if last is not None and last[5] == 0 and last[2] < LITERAL_RUN:
            last[0] = after
            last[1] += cycles
            last[2] += 1
            last[3] += COMMIT_LITERAL
            last[4] += 1
        else:
            steps.append([after, cycles, 1, COMMIT_LITERAL, 1, 0])

    def pass_below(position):
        index = state["target"]
        while index < len(targets) and targets[index][0] < position:
            slot = targets[index][1]
            units.append(UNIT_PASS)
            units.append(slot)
            result.passed.append(slot)
            if steps is not None:
                result.pass_steps.append(len(steps))
            record("pass", position, CYCLE_CONTROL, 2, 1, 0)
            index += 1
        state["target"] = index

    def check_full():
        if max_units is not None and len(units) >= max_units:
            result.terminal = "full"
            raise _Stop

    def fail(code, position):
        pass_below(position)
        bitpos = (base + position) & 0xFFFFFFFF
        units.append(UNIT_ERROR)
        units.append(code)
        units.extend(bitpos.to_bytes(4, "little"))
        record("error", position, CYCLE_CONTROL, 6, 2, 0)
        result.terminal = "error"
        result.position = position
        result.error = (code, position)
        raise _Stop

    def need(position, width):
        if position + width > end:
            fail(ST_TRUNCATED, position)

    def decode(table, largest, position):
        entry = table[peek(position, largest)] if largest else 0
        length = entry & 15
        if entry == 0 or position + length > end:
            # A symbol takes at least one bit, even from an empty code
            if end - position >= max(largest, 1):
                fail(ST_BAD_SYMBOL, position)
            fail(ST_TRUNCATED, position)
        return entry >> 4, length

    # ------------------------------------------------------------------
    # Member header and trailer
    # ------------------------------------------------------------------
    def gzip_header(position):
        check_full()
        first = position
        header = bytearray()

        def byte_field(width_bytes=1):
            nonlocal position
            need(position, 8 * width_bytes)
            value = bytes(data[position >> 3:(position >> 3) + width_bytes])
            header.extend(value)
            here = position
            position += 8 * width_bytes
            return value, here

        value, here = byte_field()
        if value[0] != 0x1F:
            fail(ST_BAD_HEADER, here)
        value, here = byte_field()
        if value[0] != 0x8B:
            fail(ST_BAD_HEADER, here)
        value, here = byte_field()
        if value[0] != 8:
            fail(ST_BAD_HEADER, here)
        value, here = byte_field()
        flags = value[0]
        if flags & 0xE0:
            fail(ST_BAD_HEADER, here)
        byte_field(4)
        byte_field()
        byte_field()
        if flags & 0x04:
            value, _ = byte_field(2)
            for _ in range(int.from_bytes(value, "little")):
                pass_below(position)
                byte_field()
        for flag in (0x08, 0x10):
            if flags & flag:
                while True:
                    pass_below(position)
                    value, _ = byte_field()
                    if value[0] == 0:
                        break
        if flags & 0x02:
            expected = _zlib.crc32(bytes(header)) & 0xFFFF
            value, here = byte_field(2)
            if int.from_bytes(value, "little") != expected:
                fail(ST_BAD_HCRC, here)
        units.append(UNIT_MEMBER_START)
        header_bytes = (position - first) // 8
        record("member_header", position, CYCLE_HEADER_BASE + CYCLE_HEADER_BYTE * header_bytes,
               1, 1, 0, (header_bytes,))
        return position

    def zlib_header(position):
        check_full()
        first = position
        need(position, 16)
        cmf = data[position >> 3]
        flg = data[(position >> 3) + 1]
        if (cmf * 256 + flg) % 31 or cmf & 15 != 8 or cmf >> 4 > 7:
            fail(ST_BAD_HEADER, position)
        position += 16
        dictid = None
        if flg & 0x20:
            need(position, 32)
            dictid = bytes(data[position >> 3:(position >> 3) + 4])
            position += 32
        units.append(UNIT_MEMBER_START)
        header_bytes = (position - first) // 8
        record("member_header", position, CYCLE_HEADER_BASE + CYCLE_HEADER_BYTE * header_bytes,
               1, 1, 0, (header_bytes,))
        if dictid is not None:
            units.append(UNIT_DICT)
            units.extend(dictid)
            record("dict", position, CYCLE_CONTROL, 5, 1, 0)
        return position

    def trailer(position):
        check_full()
        aligned = (position + 7) & ~7
        if zlib:
            need(aligned, 32)
            adler = int.from_bytes(data[aligned >> 3:(aligned >> 3) + 4], "big")
            payload = adler.to_bytes(4, "little") + bytes(4)
            after = aligned + 32
        else:
            need(aligned, 32)
            need(aligned + 32, 32)
            payload = bytes(data[aligned >> 3:(aligned >> 3) + 8])
            after = aligned + 64
        units.append(UNIT_MEMBER_END)
        units.extend(payload)
        record("trailer", after, CYCLE_TRAILER, 9, 3, 0)
        return after

    # ------------------------------------------------------------------
    # Dynamic table header
    # ------------------------------------------------------------------
    def dynamic_tables(position):
        check_full()
        first = position
        need(position, 5)
        hlit = peek(position, 5)
        if hlit > 29:
            fail(ST_BAD_COUNTS, position)
        position += 5
        need(position, 5)
        hdist = peek(position, 5)
        if hdist > 29:
            fail(ST_BAD_COUNTS, position)
        position += 5
        need(position, 4)
        hclen = peek(position, 4)
        position += 4
        cl_start = position
        cl_lengths = [0] * 19
        for index in range(hclen + 4):
            need(position, 3)
            cl_lengths[CL_ORDER[index]] = peek(position, 3)
            position += 3
        total, _, _ = kraft(cl_lengths)
        if total != KRAFT_ONE:
            fail(ST_BAD_CL_CODE, cl_start)
        cl_table, cl_largest = build_table(cl_lengths)

        count = hlit + 257 + hdist + 1
        lengths = []
        symbol_start = position
        dist_start = None
        symbols = 0
        while len(lengths) < count:
            pass_below(position)
            here = position
            symbol, width = decode(cl_table, cl_largest, position)
            symbols += 1
            if symbol < 16:
                position += width
                lengths.append(symbol)
            else:
                extra_bits, base_repeat = {16: (2, 3), 17: (3, 3), 18: (7, 11)}[symbol]
                need(position, width + extra_bits)
                repeat = base_repeat + peek(position + width, extra_bits)
                if symbol == 16:
                    if not lengths:
                        fail(ST_BAD_REPEAT, here)
                    value = lengths[-1]
                else:
                    value = 0
                if len(lengths) + repeat > count:
                    fail(ST_BAD_REPEAT, here)
                position += width + extra_bits
                lengths.extend([value] * repeat)
            if dist_start is None and len(lengths) > hlit + 257:
                dist_start = here

        # A target inside the last code length is passed before the codes
        # are checked, so a rejected code does not drop it
        pass_below(position)
        lit_lengths = lengths[:hlit + 257]
        dist_lengths = lengths[hlit + 257:]
        if lit_lengths[256] == 0:
            fail(ST_BAD_LITLEN_CODE, symbol_start)
        total, largest, _ = kraft(lit_lengths)
        if total > KRAFT_ONE or (total < KRAFT_ONE and largest != 1):
            fail(ST_BAD_LITLEN_CODE, symbol_start)
        total, largest, _ = kraft(dist_lengths)
        if total > KRAFT_ONE or (total < KRAFT_ONE and largest > 1):
            fail(ST_BAD_DIST_CODE, dist_start)
        lit_table = build_table(lit_lengths)
        dist_table = build_table(dist_lengths)
        nonzero = sum(1 for value in lengths if value)
        cycles = (TABLE_BASE + TABLE_CL_LENGTH * (hclen + 4) + TABLE_CL_SYMBOL * symbols
                  + TABLE_LENGTH * count + TABLE_NONZERO * nonzero)
        state["fixed"] = False
        record("table_build", position, cycles, 0, 0, 0,
               {"cl_lengths": hclen + 4, "cl_symbols": symbols, "lengths": count,
                "nonzero": nonzero})
        return position, lit_table, dist_table

    # ------------------------------------------------------------------
    # Blocks
    # ------------------------------------------------------------------
    def stored_block(position):
        check_full()
        aligned = (position + 7) & ~7
        need(aligned, 32)
        length = peek(aligned, 16)
        inverse = peek(aligned + 16, 16)
        if length != inverse ^ 0xFFFF:
            fail(ST_BAD_STORED_LEN, aligned)
        position = aligned + 32
        record("stored_header", position, CYCLE_STORED_HEADER, 0, 0, 0)
        counts[0] = length
        for _ in range(length):
            if max_units is not None and len(units) >= max_units:
                check_full()
            pass_below(position)
            need(position, 8)
            units.append(data[position >> 3])
            position += 8
            literal_step("stored_byte", position, CYCLE_STORED)
        units.append(UNIT_EOB)
        note("stored_eob", 0)
        return position

    def huffman_block(position, tables):
        (lit_table, lit_largest), (dist_table, dist_largest) = tables
        append = units.append
        while True:
            here = position
            if max_units is not None and len(units) >= max_units:
                check_full()
            pass_below(here)
            symbol, width = decode(lit_table, lit_largest, here)
            counts[0] += 1
            long_code = code_cycles(width, CYCLE_LONG_LITERAL if symbol <= 256
                                    else CYCLE_LONG_LENGTH)
            if symbol < 256:
                append(symbol)
                position = here + width
                literal_step("literal_long" if long_code else "literal", position,
                             CYCLE_LITERAL + long_code, (width,))
                continue
            if symbol == 256:
                append(UNIT_EOB)
                position = here + width
                record("eob_long" if long_code else "eob", position,
                       CYCLE_EOB_LONG if long_code else CYCLE_EOB, 1, 1, 0, (width,))
                return position
            if symbol > 285:
                fail(ST_BAD_SYMBOL, here)
            index = symbol - 257
            extra = LENGTH_EXTRA[index]
            need(here, width + extra)
            length = LENGTH_BASE[index] + peek(here + width, extra)
            where = here + width + extra
            pass_below(where)
            dsymbol, dwidth = decode(dist_table, dist_largest, where)
            if dsymbol > 29:
                fail(ST_BAD_SYMBOL, where)
            dextra = DIST_EXTRA[dsymbol]
            need(where, dwidth + dextra)
            distance = DIST_BASE[dsymbol] + peek(where + dwidth, dextra)
            position = where + dwidth + dextra
            dist_m1 = distance - 1
            append(0x100 | (dist_m1 >> 8))
            append(dist_m1 & 0xFF)
            append(length - 3)
            long_code += code_cycles(dwidth, CYCLE_LONG_DISTANCE)
            record("match_long" if long_code else "match", position, CYCLE_MATCH + long_code,
                   3, max(1, -(-length // COMMIT_BYTES)), length, (width, dwidth))

    def block(position):
        """One block from its header; returns (position after, final)."""
        pass_below(position)
        index = state["target"]
        if index < len(targets) and targets[index][0] == position:
            units.append(UNIT_HIT)
            units.append(targets[index][1])
            record("hit", position, CYCLE_CONTROL, 2, 1, 0)
            result.terminal = "hit"
            result.position = position
            result.hit_slot = targets[index][1]
            raise _Stop
        check_full()
        need(position, 3)
        final = peek(position, 1)
        btype = peek(position + 1, 2)
        header = position
        position += 3
        first_unit = len(units)
        counts[0] = 0
        if btype == 0:
            position = stored_block(position)
        elif btype == 1:
            if state["fixed"]:
                record("fixed_cached", position, CYCLE_FIXED_CACHED, 0, 0, 0)
            else:
                record("fixed_build", position, CYCLE_FIXED_BUILD, 0, 0, 0)
            state["fixed"] = True
            position = huffman_block(position, (FIXED_LIT_TABLE, FIXED_DIST_TABLE))
        elif btype == 2:
            position, lit_table, dist_table = dynamic_tables(position)
            position = huffman_block(position, (lit_table, dist_table))
        else:
            fail(ST_BAD_BTYPE, header + 1)
        kind = ("stored", "fixed", "dynamic")[btype]
        result.blocks.append((kind, header, counts[0], len(units) - first_unit))
        return position, final

    # ------------------------------------------------------------------
    # Lane sequence
    # ------------------------------------------------------------------
    header = zlib_header if zlib else gzip_header
    position = start
    note("lane_start", CYCLE_START)
    if steps is not None:
        steps.append([start, CYCLE_START, 0, 0, 0, 1])
    try:
        if obj_start:
            position = header(position)
        while True:
            final = 0
            while not final:
                position, final = block(position)
            position = trailer(position)
            if position >= end:
                pass_below(position)
                units.append(UNIT_OBJECT_DONE)
                record("done", position, CYCLE_DONE, 1, 1, 0)
                result.terminal = "done"
                result.position = position
                break
            position = header(position)
    except _Stop:
        pass
    return result


# ----------------------------------------------------------------------------
# Unit stream helpers
# ----------------------------------------------------------------------------
def parse_units(units):
    """Split a unit stream into tokens: ("lit", byte), ("match", length,
    distance) or ("ctl", kind, payload bytes)."""
    from .codes import CTL_PAYLOAD
    tokens = []
    index = 0
    count = len(units)
    while index < count:
        unit = units[index]
        if unit < 0x100:
            tokens.append(("lit", unit))
            index += 1
        elif unit < 0x180:
            distance = (((unit & 0x7F) << 8) | units[index + 1]) + 1
            tokens.append(("match", units[index + 2] + 3, distance))
            index += 3
        else:
            kind = (unit >> 3) & 15
            size = CTL_PAYLOAD[kind]
            tokens.append(("ctl", kind, bytes(units[index + 1:index + 1 + size])))
            index += 1 + size
    return tokens
