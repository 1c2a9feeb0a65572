# ============================================================================
# scanner.py : block-start prefilter, validators and segment rule
# ============================================================================

import re
from collections import deque

from .codes import SEG_MIN
from .huffman import CL_ORDER, KRAFT_ONE, build_table, kraft

CHUNK_BYTES   = 1 << 18
LOOKAHEAD     = 80          # prefilter reaches 17 + 3 * 19 bits past p
REPEATS       = {16: (2, 3), 17: (3, 3), 18: (7, 11)}

# ----------------------------------------------------------------------------
# Cycle view of the scanner
# ----------------------------------------------------------------------------
SCAN_BYTES     = 2          # scanner input bytes a cycle
SUM_BITS       = 8          # prefilter Kraft sums are compared modulo 256
QUEUE_DEPTH    = 32
QUEUE_OPEN     = 30         # two entries kept for object markers
DECODERS       = 2          # decoder threads
SYMBOL_CYCLES  = 2          # cycles a code-length symbol takes in one thread
PARSE_BASE     = 15         # parse cycles besides two per four code length lengths
ASSIGN_CYCLES  = 20         # code assignment, one symbol a cycle
DECODE_TAIL    = 12         # thread cycles besides the symbols: words, first step, verdict
RETIRE_CYCLES  = 2          # at most one verdict retired every other cycle
BUFFER_BYTES   = 4096       # stream buffer
BUFFER_GUARD   = 32         # bytes of the buffer never read behind the input
OBJECT_CYCLES  = 16         # start entry, end entry and prefilter drain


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


def _chunk_mask(value, nbits, sum_bits=11):
    """Bit-sliced prefilter over every position of one chunk.

    Bit p of the result is set when position p passes the BTYPE, HLIT,
    HDIST and code-length Kraft tests. The Kraft sum is compared with 128
    modulo 2**sum_bits (11 bits hold every sum exactly). The end-of-object
    test is left to the caller.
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
            equal = ones
            for index in range(sum_bits):
                if index == 7:
                    equal &= accumulator[index]
                else:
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


def loose_positions(data, end=None, sum_bits=SUM_BITS):
    """Positions that the scanner's prefilter passes to the setup unit.

    The hardware compares Kraft sums modulo 2**sum_bits and leaves the end
    test to the setup unit, so this is a superset of prefilter_positions.
    Bits past the end read as zero.
    """
    if end is None:
        end = len(data) * 8
    nbytes = (end + 7) // 8
    found = []
    nonzero = re.compile(rb"[^\x00]")
    for first in range(0, nbytes, CHUNK_BYTES):
        last = min(nbytes, first + CHUNK_BYTES)
        window = bytes(data[first:min(last + LOOKAHEAD // 8 + 2, nbytes)])
        value = int.from_bytes(window, "little") & ((1 << (end - first * 8)) - 1)
        nbits = (last - first) * 8
        mask = _chunk_mask(value, nbits, sum_bits)
        if not mask:
            continue
        raw = mask.to_bytes((nbits + 7) // 8, "little")
        for match in nonzero.finditer(raw):
            byte = raw[match.start()]
            for bit in range(8):
                if byte >> bit & 1:
                    position = first * 8 + match.start() * 8 + bit
                    if position < end:
                        found.append(position)
    return found


# ----------------------------------------------------------------------------
# Validator
# ----------------------------------------------------------------------------
def validate(data, position, end=None):
    """Decode the code lengths of a candidate header.

    Returns (accepted, symbols): symbols is the number of code-length
    symbols decoded before the validator accepted or rejected. It rejects as
    soon as a Kraft sum exceeds one or the literal/length code can no longer
    be completed, which changes no verdict.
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
    # Lengths above 8 can never complete the literal/length code alone
    shortest = next((value for value in range(1, 9) if cl_lengths[value]), None)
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
        # Every literal length still to come weighs at most 2**(15 - shortest)
        left = max(0, hlit - filled)
        fill = left << (15 - shortest) if shortest is not None else 0
        if lit_sum + fill < KRAFT_ONE:
            return False, symbols
    if lit_sum != KRAFT_ONE or not eob:
        return False, symbols
    if dist_sum != KRAFT_ONE and not (dist_codes == 1 and dist_largest == 1):
        return False, symbols
    return True, symbols


def setup_rejects(data, position):
    """True when the setup unit rejects a loose prefilter pass, because its
    code-length code is not complete. A header that crosses the object's
    end goes on and is rejected at its first symbol."""
    count = _bits(data, position + 13, 4) + 4
    lengths = [_bits(data, position + 17 + 3 * index, 3) for index in range(count)]
    return kraft(lengths)[0] != KRAFT_ONE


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
        self.loose = 0             # passes of the hardware prefilter
        self.setups = 0            # candidates that reached the setup unit
        self.decoded = 0           # candidates that reached a decoder
        self.validator_symbols = 0
        self.validator_cycles = 0
        self.setup_cycles = 0


class ScanResult:
    def __init__(self):
        self.objects = []
        self.prefilter_passes = 0      # modulo-256 passes, as PREFILTER_PASSES counts
        self.exact_passes = 0          # passes of the prefilter rule of the specification
        self.positions = 0
        self.validated = 0
        self.gaps = 0
        self.loose = 0
        self.setups = 0
        self.decoded = 0
        self.validator_symbols = 0
        self.validator_cycles = 0
        self.setup_cycles = 0
        self.cycles = 0


def scan(objects, seg_min=SEG_MIN, bytes_per_cycle=SCAN_BYTES, candidates=None):
    """Scan each object's bytes in stream order.

    The verdicts and segments follow the specification's rules exactly. The
    cycle view decides which passes are lost as scan gaps. Input arrives at
    bytes_per_cycle (always waiting by default, the worst case). A pass takes
    a queue entry until it retires in order, at most one every
    RETIRE_CYCLES, and a pass that finds QUEUE_OPEN entries taken is a scan
    gap. A pass that reaches the setup unit, or a thread, more than
    BUFFER_BYTES - BUFFER_GUARD - LOOKAHEAD / 8 bytes behind the input is a
    gap as well. The setup unit takes queued passes in order in two
    stages: parsing, which rejects a code-length code that is not complete,
    and code assignment, which hands the tables to the first free decoder
    thread. A thread spends SYMBOL_CYCLES a code-length symbol.
    candidates can supply each object's exact prefilter passes.
    """
    result = ScanResult()
    behind_limit = BUFFER_BYTES - BUFFER_GUARD - LOOKAHEAD // 8
    pending = deque()            # retire cycles of entries still in the queue
    state = {"setup_free": 0, "assign_free": 0, "retire": 0}
    decoder_free = [0] * DECODERS
    cycle_base = 0

    def retire(verdict):
        when = max(verdict + 1, state["retire"] + RETIRE_CYCLES)
        state["retire"] = when
        pending.append(when)
        return when

    for index, data in enumerate(objects):
        owner = ScanObject(index)
        result.objects.append(owner)
        end = len(data) * 8
        result.positions += end
        if candidates is not None:
            exact = candidates[index]
        else:
            exact = prefilter_positions(data, end)
        owner.candidates = exact
        exact_set = set(exact)
        loose = sorted(exact_set.union(loose_positions(data, end)))
        owner.loose = len(loose)
        retire(cycle_base)
        for position in loose:
            arrival = cycle_base + position // (8 * bytes_per_cycle)
            while pending and pending[0] <= arrival:
                pending.popleft()
            if len(pending) >= QUEUE_OPEN:
                owner.gaps += 1
                continue
            owner.setups += 1
            count = _bits(data, position + 13, 4) + 4
            parse = PARSE_BASE + 2 * ((count + 3) // 4)
            begin = max(arrival + 1, state["setup_free"])

            # A pass that waited too long in the queue starts as a gap
            if (begin - arrival) * bytes_per_cycle > behind_limit:
                owner.gaps += 1
                state["setup_free"] = max(begin + 1, state["assign_free"]) + 1
                retire(state["setup_free"])
                continue
            # Results leave in order, so a parse waits for the assignment ahead
            parsed = max(begin + parse, state["assign_free"])
            if setup_rejects(data, position):
                owner.setup_cycles += parse
                state["setup_free"] = parsed + 1
                retire(parsed + 1)
                continue
            owner.setup_cycles += max(parse, ASSIGN_CYCLES)
            ready = parsed + ASSIGN_CYCLES
            state["setup_free"] = parsed
            decoder = min(range(DECODERS), key=lambda item: decoder_free[item])
            start = max(ready, decoder_free[decoder])
            state["assign_free"] = start
            behind = (start - arrival) * bytes_per_cycle
            if behind > behind_limit:
                owner.gaps += 1
                retire(start)
                continue
            accepted, symbols = validate(data, position, end)
            busy = SYMBOL_CYCLES * symbols + DECODE_TAIL
            decoder_free[decoder] = start + busy
            owner.decoded += 1
            owner.validator_symbols += symbols
            owner.validator_cycles += busy
            retire(start + busy)
            if accepted:
                owner.validated.append(position)
        retire(cycle_base + -(-len(data) // bytes_per_cycle))
        cycle_base += -(-len(data) // bytes_per_cycle) + OBJECT_CYCLES
    result.cycles = max([cycle_base, state["retire"]] + decoder_free)

    for owner in result.objects:
        owner.validated.sort()
        last = 0
        for position in owner.validated:
            if position >= last + 8 * seg_min:
                owner.segments.append(position)
                last = position
        result.prefilter_passes += owner.loose
        result.exact_passes += len(owner.candidates)
        result.validated += len(owner.validated)
        result.gaps += owner.gaps
        result.loose += owner.loose
        result.setups += owner.setups
        result.decoded += owner.decoded
        result.validator_symbols += owner.validator_symbols
        result.validator_cycles += owner.validator_cycles
        result.setup_cycles += owner.setup_cycles
    return result
