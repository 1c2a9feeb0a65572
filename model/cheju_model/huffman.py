# ============================================================================
# huffman.py : canonical Huffman tables and Deflate code constants
# ============================================================================

# ----------------------------------------------------------------------------
# Length and distance symbols
# ----------------------------------------------------------------------------
LENGTH_BASE = [3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 15, 17, 19, 23, 27, 31,
               35, 43, 51, 59, 67, 83, 99, 115, 131, 163, 195, 227, 258]
LENGTH_EXTRA = [0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2,
                3, 3, 3, 3, 4, 4, 4, 4, 5, 5, 5, 5, 0]
DIST_BASE = [1, 2, 3, 4, 5, 7, 9, 13, 17, 25, 33, 49, 65, 97, 129, 193,
             257, 385, 513, 769, 1025, 1537, 2049, 3073, 4097, 6145,
             8193, 12289, 16385, 24577]
DIST_EXTRA = [0, 0, 0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6,
              7, 7, 8, 8, 9, 9, 10, 10, 11, 11, 12, 12, 13, 13]

# Code-length code order
CL_ORDER = [16, 17, 18, 0, 8, 7, 9, 6, 10, 5, 11, 4, 12, 3, 13, 2, 14, 1, 15]

KRAFT_ONE = 1 << 15


def kraft(lengths):
    """Kraft sum in units of 2**-15, largest length and number of codes."""
    total = 0
    largest = 0
    count = 0
    for length in lengths:
        if length:
            total += 1 << (15 - length)
            count += 1
            if length > largest:
                largest = length
    return total, largest, count


def canonical_codes(lengths):
    """Canonical codes, MSB-first, 0 for unused symbols (DEFLATE Compressed
    Data Format Specification version 1.3, section 3.2.2)."""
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


def reverse_bits(value, width):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def build_table(lengths):
    """Lookup table indexed by the next bits, LSB first.

    Each entry is (symbol << 4) | length, or 0 where no code matches.
    Over-subscribed sets must be rejected before this is called.
    """
    largest = max(lengths) if lengths else 0
    size = 1 << largest
    table = [0] * size
    codes = canonical_codes(lengths)
    for symbol, length in enumerate(lengths):
        if length:
            start = reverse_bits(codes[symbol], length)
            table[start::1 << length] = [(symbol << 4) | length] * (size >> length)
    return table, largest


# ----------------------------------------------------------------------------
# Fixed Huffman codes
# ----------------------------------------------------------------------------
FIXED_LIT_LENGTHS = [8] * 144 + [9] * 112 + [7] * 24 + [8] * 8
FIXED_DIST_LENGTHS = [5] * 32
FIXED_LIT_TABLE = build_table(FIXED_LIT_LENGTHS)
FIXED_DIST_TABLE = build_table(FIXED_DIST_LENGTHS)
