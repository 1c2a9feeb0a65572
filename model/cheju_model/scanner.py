# ============================================================================
# scanner.py : block-start prefilter, validators and segment rule
# ============================================================================

import re
from collections import deque

from .codes import QUEUE_DEPTH, SEG_MIN, VALIDATORS
from .huffman import CL_ORDER, KRAFT_ONE, build_table, kraft

CHUNK_BYTES   = 1 << 18
LOOKAHEAD     = 80          # prefilter reaches 17 + 3 * 19 bits past p
SCAN_BYTES    = 2           # scanner input bytes a cycle
REPEATS       = {16: (2, 3), 17: (3, 3), 18: (7, 11)}


# ----------------------------------------------------------------------------
# Prefilter
# ----------------------------------------------------------------------------
def _bits(data, position, width):
    byte = position >> 3
    word = int.from_bytes(data[byte:byte + 4], "little")
    return (word >> (position & 7)) & ((1 << width) - 1)


def prefilter_at(data, position, end=None):
    """Reference prefilter for one bit position (slow, for tests)."""
    if end is None:
        end = len(data) * 8
    if position + 17 > end:
        return False
    if _bits(data, position + 1, 2) != 2:
        return False
    if _bits(data, position + 3, 5) > 29 or _bits(data, position + 8, 5) > 29:
        return False
    count = _bits(data, position + 13, 4) + 4
    if position + 17 + 3 * count > end:
        return False
    lengths = [_bits(data, position + 17 + 3 * index, 3) for index in range(count)]
    return kraft(lengths)[0] == KRAFT_ONE


def _chunk_mask(value, nbits):
    """Bit-sliced prefilter over every position of one chunk.

    Bit p of the result is set when position p passes the BTYPE, HLIT,
    HDIST and code-length Kraft tests. The end-of-object test is left to
    the caller.
    """
    ones = (1 << nbits) - 1

    def plane(offset):
        return (value >> offset) & ones

    mask = (ones ^ plane(1)) & plane(2)
    mask &= ones ^ (plane(4) & plane(5) & plane(6) & plane(7))
    mask &= ones ^ (plane(9) & plane(10) & plane(11) & plane(12))
    hclen = [plane(13 + index) for index in range(4)]
    hclen_not = [ones ^ item for item in hclen]

    accumulator = [0] * 11
    kraft_ok = 0
    for field in range(19):
        low = plane(17 + 3 * field)
        mid = plane(18 + 3 * field)
        high = plane(19 + 3 * field)
        low_not, mid_not, high_not = ones ^ low, ones ^ mid, ones ^ high
        weight = [
            low & mid & high,              # length 7 adds 1
            low_not & mid & high,          # length 6 adds 2
            low & mid_not & high,          # length 5 adds 4
            low_not & mid_not & high,      # length 4 adds 8
            low & mid & high_not,          # length 3 adds 16
            low_not & mid & high_not,      # length 2 adds 32
            low & mid_not & high_not,      # length 1 adds 64
        ]
        carry = 0
        for index in range(11):
            addend = weight[index] if index < 7 else 0
            total = accumulator[index] ^ addend
            new_carry = (accumulator[index] & addend) | (carry & total)
            accumulator[index] = total ^ carry
            carry = new_carry
        if field >= 3:
            equal = accumulator[7]
            for index in range(11):
                if index != 7:
                    equal &= ones ^ accumulator[index]
            select = ones
            code = field - 3
            for index in range(4):
                select &= hclen[index] if (code >> index) & 1 else hclen_not[index]
            kraft_ok |= equal & select
    return mask & kraft_ok


def prefilter_positions(data, end=None):
    """Every bit position of the object that passes the prefilter."""
    if end is None:
        end = len(data) * 8
    nbytes = (end + 7) // 8
    found = []
    nonzero = re.compile(rb"[^\x00]")
    for first in range(0, nbytes, CHUNK_BYTES):
        last = min(nbytes, first + CHUNK_BYTES)
        window = bytes(data[first:last + LOOKAHEAD // 8 + 2])
        value = int.from_bytes(window, "little")
        nbits = (last - first) * 8
        mask = _chunk_mask(value, nbits)
        if not mask:
            continue
        raw = mask.to_bytes((nbits + 7) // 8, "little")
        for match in nonzero.finditer(raw):
            byte = raw[match.start()]
            for bit in range(8):
                if byte >> bit & 1:
                    position = first * 8 + match.start() * 8 + bit
                    count = _bits(data, position + 13, 4) + 4 if position + 17 <= end else 99
                    if position + 17 + 3 * count <= end:
                        found.append(position)
    return found


# ----------------------------------------------------------------------------
# Validator
# ----------------------------------------------------------------------------
def validate(data, position, end=None):
    """Decode the code lengths of a candidate header.

    Returns (accepted, symbols): symbols is the number of code-length
    symbols decoded before the validator accepted or rejected.
    """
    if end is None:
        end = len(data) * 8
    hlit = _bits(data, position + 3, 5) + 257
    hdist = _bits(data, position + 8, 5) + 1
    count = _bits(data, position + 13, 4) + 4
    cl_lengths = [0] * 19
    for index in range(count):
        cl_lengths[CL_ORDER[index]] = _bits(data, position + 17 + 3 * index, 3)
    table, largest = build_table(cl_lengths)
    here = position + 17 + 3 * count
    total = hlit + hdist
    filled = 0
    last = None
    lit_sum = 0
    dist_sum = 0
    dist_codes = 0
    dist_largest = 0
    eob = 0
    symbols = 0
    while filled < total:
        entry = table[_bits(data, here, largest)]
        width = entry & 15
        symbols += 1
        if here + width > end:
            return False, symbols
        symbol = entry >> 4
        here += width
        if symbol < 16:
            repeat = 1
            value = symbol
        else:
            extra, base = REPEATS[symbol]
            if here + extra > end:
                return False, symbols
            repeat = base + _bits(data, here, extra)
            here += extra
            if symbol == 16:
                if last is None:
                    return False, symbols
                value = last
            else:
                value = 0
            if filled + repeat > total:
                return False, symbols
        for _ in range(repeat):
            if value:
                if filled < hlit:
                    lit_sum += 1 << (15 - value)
                    if filled == 256:
                        eob = value
                else:
                    dist_sum += 1 << (15 - value)
                    dist_codes += 1
                    dist_largest = max(dist_largest, value)
            filled += 1
        last = value
        if lit_sum > KRAFT_ONE or dist_sum > KRAFT_ONE:
            return False, symbols
    if lit_sum != KRAFT_ONE or not eob:
        return False, symbols
    if dist_sum != KRAFT_ONE and not (dist_codes == 1 and dist_largest == 1):
        return False, symbols
    return True, symbols


# ----------------------------------------------------------------------------
# Scanner over an object stream
# ----------------------------------------------------------------------------
class ScanObject:
    """Scanner results for one object."""

    def __init__(self, index):
        self.index = index
        self.candidates = []       # prefilter passes
        self.validated = []        # accepted by a validator
        self.segments = [0]        # bit offsets, object start first
        self.gaps = 0
        self.validator_symbols = 0
        self.validator_cycles = 0


class ScanResult:
    def __init__(self):
        self.objects = []
        self.prefilter_passes = 0
        self.positions = 0
        self.validated = 0
        self.gaps = 0
        self.validator_symbols = 0
        self.validator_cycles = 0
        self.cycles = 0
        self.busy_peak = 0


def scan(objects, seg_min=SEG_MIN, bytes_per_cycle=SCAN_BYTES, candidates=None):
    """Scan each object's bytes in stream order.

    The cycle model moves 8 * bytes_per_cycle bit positions a cycle (at most
    two bytes, the scanner's rate), puts the cycle's prefilter passes in the
    16-entry queue in position order, and
    gives candidate k to validator k mod 2, which is busy for one cycle plus
    one cycle a code-length symbol. A pass that finds the queue full is a
    scan gap. candidates can supply each object's prefilter passes.
    """
    result = ScanResult()
    queue = deque()
    free_at = [0] * VALIDATORS
    state = {"issued": 0, "last_dispatch": 0}
    cycle_base = 0

    def dispatch(until):
        while queue:
            candidate = queue[0]
            validator = state["issued"] % VALIDATORS
            when = max(free_at[validator], candidate[0] + 1, state["last_dispatch"])
            if when > until:
                return
            queue.popleft()
            _, owner, data, position, end = candidate
            accepted, symbols = validate(data, position, end)
            owner.validator_symbols += symbols
            owner.validator_cycles += symbols + 1
            free_at[validator] = when + symbols + 1
            state["issued"] += 1
            state["last_dispatch"] = when
            if accepted:
                owner.validated.append(position)

    for index, data in enumerate(objects):
        owner = ScanObject(index)
        result.objects.append(owner)
        end = len(data) * 8
        result.positions += end
        if candidates is not None:
            positions = candidates[index]
        else:
            positions = prefilter_positions(data, end)
        owner.candidates = positions
        for position in positions:
            cycle = cycle_base + int(position / (8 * bytes_per_cycle))
            dispatch(cycle)
            if len(queue) >= QUEUE_DEPTH:
                owner.gaps += 1
                continue
            queue.append((cycle, owner, data, position, end))
        cycle_base += -int(-len(data) // bytes_per_cycle)
    dispatch(1 << 62)
    result.cycles = max([cycle_base] + free_at)

    for owner in result.objects:
        owner.validated.sort()
        last = 0
        for position in owner.validated:
            if position >= last + 8 * seg_min:
                owner.segments.append(position)
                last = position
        result.prefilter_passes += len(owner.candidates)
        result.validated += len(owner.validated)
        result.gaps += owner.gaps
        result.validator_symbols += owner.validator_symbols
        result.validator_cycles += owner.validator_cycles
    return result
