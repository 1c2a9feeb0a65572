# ============================================================================
# scan_ref.py : reference block-start candidates and segment rule
# ============================================================================
"""Finds every bit position of an object that carries a valid dynamic block
header by the scanner's rules (prefilter, then validator), and applies the
segment rule. Scan gaps are not modelled: the result is what the scanner
reports when it keeps up."""

CL_ORDER = [16, 17, 18, 0, 8, 7, 9, 6, 10, 5, 11, 4, 12, 3, 13, 2, 14, 1, 15]


def bits_of(data):
    out = bytearray(len(data) * 8)
    for i, byte in enumerate(data):
        for k in range(8):
            out[8 * i + k] = (byte >> k) & 1
    return out


def field(bits, p, n):
    v = 0
    for i in range(n):
        v |= bits[p + i] << i
    return v


def prefilter(data, p, end):
    """BTYPE 2, HLIT and HDIST at most 29, complete code-length code."""
    if p + 17 > end:
        return None
    w = int.from_bytes(data[p >> 3:(p >> 3) + 11], "little") >> (p & 7)
    if (w >> 1) & 3 != 2:
        return None
    hlit = (w >> 3) & 31
    if hlit > 29:
        return None
    hdist = (w >> 8) & 31
    if hdist > 29:
        return None
    hclen = ((w >> 13) & 15) + 4
    if p + 17 + 3 * hclen > end:
        return None
    cl = [0] * 19
    kraft = 0
    for i in range(hclen):
        n = (w >> (17 + 3 * i)) & 7
        cl[CL_ORDER[i]] = n
        if n:
            kraft += 1 << (7 - n)
    if kraft != 128:
        return None
    return hlit + 257, hdist + 1, cl, p + 17 + 3 * hclen


def canonical(lengths):
    max_len = max(lengths)
    count = [0] * (max_len + 2)
    for n in lengths:
        if n:
            count[n] += 1
    code, nxt = 0, [0] * (max_len + 2)
    for n in range(1, max_len + 1):
        code = (code + count[n - 1]) << 1
        nxt[n] = code
    table = {}
    for sym, n in enumerate(lengths):
        if n:
            table[(n, nxt[n])] = sym
            nxt[n] += 1
    return table, max_len


def validate(bits, pre, end):
    nlit, ndist, cl, q = pre
    table, max_len = canonical(cl)
    total = nlit + ndist
    lengths = []
    kraft_lit = kraft_dist = 0
    while len(lengths) < total:
        code, sym = 0, None
        for n in range(1, max_len + 1):
            if q >= end:
                return False
            code = (code << 1) | bits[q]
            q += 1
            sym = table.get((n, code))
            if sym is not None:
                break
        if sym is None:
            return False
        if sym < 16:
            new = [sym]
        else:
            extra, base = {16: (2, 3), 17: (3, 3), 18: (7, 11)}[sym]
            if q + extra > end:
                return False
            rep = base + field(bits, q, extra)
            q += extra
            if sym == 16:
                if not lengths:
                    return False
                new = [lengths[-1]] * rep
            else:
                new = [0] * rep
        if len(lengths) + len(new) > total:
            return False
        for n in new:
            idx = len(lengths)
            lengths.append(n)
            if n:
                if idx < nlit:
                    kraft_lit += 1 << (15 - n)
                    if kraft_lit > 1 << 15:
                        return False
                else:
                    kraft_dist += 1 << (15 - n)
                    if kraft_dist > 1 << 15:
                        return False
    lit, dist = lengths[:nlit], lengths[nlit:]
    if lit[256] == 0 or kraft_lit != 1 << 15:
        return False
    nonzero = [n for n in dist if n]
    if kraft_dist == 1 << 15:
        return True
    return len(nonzero) == 1 and nonzero[0] == 1


def candidates(data):
    """Bit offsets (from the object's first bit) of validated candidates."""
    bits = bits_of(data)
    end = len(bits)
    found = []
    passes = 0
    for p in range(end):
        pre = prefilter(data, p, end)
        if pre is None:
            continue
        passes += 1
        if validate(bits, pre, end):
            found.append(p)
    return found, passes


def segments(data, seg_min_bytes):
    found, passes = candidates(data)
    segs, last = [], 0
    for p in found:
        if p >= last + 8 * seg_min_bytes:
            segs.append(p)
            last = p
    return segs, found, passes
