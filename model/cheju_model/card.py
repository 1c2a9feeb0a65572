# ============================================================================
# card.py : segments, lanes, commit order, window and member checks
# ============================================================================

import zlib as _zlib

from .codes import (
    CTL_DICT, CTL_EOB, CTL_ERROR, CTL_HIT, CTL_MEMBER_END, CTL_MEMBER_START,
    CTL_OBJECT_DONE, CTL_PASS, CTL_PAYLOAD, LANES, NO_OFFSET, SEG_MIN,
    SEG_SLOTS, STAGE_UNITS, ST_BAD_ADLER, ST_BAD_CRC, ST_BAD_ISIZE,
    ST_DIST_TOO_FAR, ST_LINK_DOWN, ST_FRAME_LOSS, ST_FLUSH, ST_NO_DICT, ST_OK,
    ST_TRUNCATED, STATUS_NAMES, TR_DROP, TR_HIT, TR_PASS, TR_START,
    WINDOW_BYTES)
from .lane import run_lane
from .scanner import scan


class ObjectIn:
    """One object as the card sees it after framing."""

    def __init__(self, obj_id, data, zlib=False, status=ST_OK):
        self.id = obj_id
        self.data = bytes(data)
        self.zlib = zlib
        self.status = status


class Segment:
    def __init__(self, seq, start, obj_start):
        self.seq = seq
        self.lane = seq % LANES
        self.slot = seq % SEG_SLOTS
        self.start = start
        self.obj_start = obj_start
        self.outcome = None
        self.lane_result = None

    def trace_line(self, obj_id):
        kind = "O" if self.obj_start else "S"
        return "seg %d lane %d obj %08x start %d kind %s %s" % (
            self.seq, self.lane, obj_id & 0xFFFFFFFF, self.start, kind,
            self.outcome)


class MemberEnd:
    def __init__(self, computed, expected, computed_size, expected_size, status):
        self.computed = computed
        self.expected = expected
        self.computed_size = computed_size
        self.expected_size = expected_size
        self.status = status

    def as_dict(self):
        return {
            "computed":      self.computed,
            "expected":      self.expected,
            "computed_size": self.computed_size,
            "expected_size": self.expected_size,
            "status":        self.status,
        }


class ObjectResult:
    def __init__(self, obj):
        self.id = obj.id
        self.zlib = obj.zlib
        self.framing_status = obj.status
        self.base = 0
        self.end = len(obj.data) * 8
        self.segments = []
        self.queue = []              # output queue entries in order
        self.status = None
        self.error_offset = NO_OFFSET
        self.lane_error = None       # (code, object bit offset) from the lane
        self.output = b""            # bytes delivered to the host
        self.committed = 0           # bytes committed to the window
        self.member_ends = []
        self.scan = None

    @property
    def delivered(self):
        return len(self.output)

    @property
    def status_name(self):
        return STATUS_NAMES.get(self.status, "0x%02X" % self.status)

    def summary(self):
        return {
            "id":               self.id,
            "wrapper":          "zlib" if self.zlib else "gzip",
            "status":           self.status,
            "status_name":      self.status_name,
            "bytes_delivered":  self.delivered,
            "error_bit_offset": self.error_offset,
            "output_crc32":     _zlib.crc32(self.output),
            "member_ends":      [item.as_dict() for item in self.member_ends],
            "lane_error":       ({"code": self.lane_error[0], "offset": self.lane_error[1]}
                                 if self.lane_error else None),
            "segments":         len(self.segments),
            "scan_gaps":        self.scan.gaps if self.scan else 0,
            "hits":             sum(1 for s in self.segments if s.outcome == TR_HIT),
            "passes":           sum(1 for s in self.segments if s.outcome == TR_PASS),
            "drops":            sum(1 for s in self.segments if s.outcome == TR_DROP),
        }


class CardResult:
    def __init__(self):
        self.objects = []
        self.trace = []
        self.scan = None
        self.seg_min = SEG_MIN

    def trace_text(self):
        return "".join(line + "\n" for line in self.trace)


# ----------------------------------------------------------------------------
# Commit engine
# ----------------------------------------------------------------------------
class _Commit:
    """Commit state of one object: member window, output queue entries."""

    def __init__(self, result, dictionaries):
        self.result = result
        self.dictionaries = dictionaries or {}
        self.member = None
        self.preset = 0
        self.ended = False

    def flush_member(self):
        if self.member is not None and len(self.member) > self.preset:
            self.result.queue.append(("data", bytes(self.member[self.preset:])))
            self.result.committed += len(self.member) - self.preset
        if self.member is not None:
            self.member = bytearray(self.member[-WINDOW_BYTES:])
            self.preset = len(self.member)

    def end(self, status, offset):
        self.flush_member()
        self.result.queue.append(("obj_end", status, offset))
        self.ended = True

    def run(self, units):
        """Apply the head lane's units; returns its HIT, PASS and end
        events in order."""
        events = []
        member = self.member
        index = 0
        count = len(units)
        while index < count:
            unit = units[index]
            if unit < 0x100:
                member.append(unit)
                index += 1
                continue
            if unit < 0x180:
                distance = (((unit & 0x7F) << 8) | units[index + 1]) + 1
                length = units[index + 2] + 3
                reach = min(len(member), WINDOW_BYTES)
                if distance > reach:
                    self.end(ST_DIST_TOO_FAR, NO_OFFSET)
                    events.append(("end",))
                    return events
                first = len(member) - distance
                if distance >= length:
                    member += member[first:first + length]
                else:
                    pattern = member[first:]
                    member += (pattern * (length // distance + 1))[:length]
                index += 3
                if len(member) > 4 * WINDOW_BYTES + self.preset:
                    self.flush_member()
                    member = self.member
                continue
            kind = (unit >> 3) & 15
            size = CTL_PAYLOAD[kind]
            payload = bytes(units[index + 1:index + 1 + size])
            index += 1 + size
            if kind == CTL_EOB:
                continue
            if kind in (CTL_HIT, CTL_PASS):
                events.append(("hit" if kind == CTL_HIT else "pass", payload[0]))
                continue
            if kind == CTL_MEMBER_START:
                self.flush_member()
                self.member = member = bytearray()
                self.preset = 0
                self.result.queue.append(("member_start",))
                continue
            if kind == CTL_DICT:
                dictid = int.from_bytes(payload, "big")
                dictionary = self.dictionaries.get(dictid)
                if dictionary is None:
                    self.end(ST_NO_DICT, NO_OFFSET)
                    events.append(("end",))
                    return events
                self.member = member = bytearray(dictionary[-WINDOW_BYTES:])
                self.preset = len(member)
                self.result.queue.append(("dict", dictid, len(dictionary)))
                continue
            if kind == CTL_MEMBER_END:
                self.flush_member()
                member = self.member
                check = int.from_bytes(payload[:4], "little")
                size_field = int.from_bytes(payload[4:], "little")
                self.result.queue.append(("member_end", check, size_field))
                continue
            if kind == CTL_OBJECT_DONE:
                self.end(self.result.framing_status, NO_OFFSET)
                events.append(("end",))
                return events
            if kind == CTL_ERROR:
                code = payload[0]
                bitpos = int.from_bytes(payload[1:], "little")
                offset = (bitpos - self.result.base) & 0xFFFFFFFF
                self.result.lane_error = (code, offset)
                status = code
                if code == ST_TRUNCATED and self.result.framing_status in (
                        ST_FRAME_LOSS, ST_LINK_DOWN, ST_FLUSH):
                    status = self.result.framing_status
                self.end(status, offset)
                events.append(("end",))
                return events
        self.member = member
        return events


# ----------------------------------------------------------------------------
# Host bridge checks
# ----------------------------------------------------------------------------
def host_checks(result):
    """CRC-32 (Adler-32 for zlib) and ISIZE at each member end, and the
    drop-the-rest rule, as the host bridge applies them."""
    delivered = bytearray()
    mismatch = None
    check = 0
    adler = 1
    size = 0
    for entry in result.queue:
        kind = entry[0]
        if kind == "member_start":
            check, adler, size = 0, 1, 0
            continue
        if mismatch is not None and kind in ("data", "member_end"):
            continue
        if kind == "data":
            delivered += entry[1]
            check = _zlib.crc32(entry[1], check)
            adler = _zlib.adler32(entry[1], adler)
            size = (size + len(entry[1])) & 0xFFFFFFFF
        elif kind == "member_end":
            expected, expected_size = entry[1], entry[2]
            if result.zlib:
                computed = adler
                status = ST_OK if computed == expected else ST_BAD_ADLER
            else:
                computed = check
                status = ST_OK
                if computed != expected:
                    status = ST_BAD_CRC
                elif size != expected_size:
                    status = ST_BAD_ISIZE
            result.member_ends.append(
                MemberEnd(computed, expected, size, expected_size, status))
            if status != ST_OK:
                mismatch = status
        elif kind == "obj_end":
            if mismatch is not None:
                result.status = mismatch
                result.error_offset = NO_OFFSET
            else:
                result.status = entry[1]
                result.error_offset = entry[2]
    result.output = bytes(delivered)


# ----------------------------------------------------------------------------
# Card
# ----------------------------------------------------------------------------
def layout(objects):
    """Stream byte position of each object: 4-byte aligned, in order."""
    positions = []
    position = 0
    for obj in objects:
        position = (position + 3) & ~3
        positions.append(position)
        position += len(obj.data)
    return positions


def run_card(objects, seg_min=SEG_MIN, dictionaries=None, stats=False,
             speculative=False, scan_bytes_per_cycle=None):
    """Decode an object stream as the card does.

    stats keeps each lane's per-token costs for the rate model, and
    speculative also runs the lanes of squashed and dropped segments up to a
    full staging memory. scan_bytes_per_cycle sets the scanner's input rate
    (the scanner's worst case when not given).
    """
    card = CardResult()
    card.seg_min = seg_min
    if scan_bytes_per_cycle is None:
        scanned = scan([obj.data for obj in objects], seg_min)
    else:
        scanned = scan([obj.data for obj in objects], seg_min, bytes_per_cycle=scan_bytes_per_cycle)
    card.scan = scanned
    seq = 0
    for obj, start_byte, found in zip(objects, layout(objects), scanned.objects):
        result = ObjectResult(obj)
        result.base = (start_byte * 8) & 0xFFFFFFFF
        result.scan = found
        for index, position in enumerate(found.segments):
            result.segments.append(Segment(seq, position, index == 0))
            seq += 1
        _commit_object(obj, result, dictionaries, stats)
        if speculative:
            _run_squashed(obj, result)
        host_checks(result)
        card.objects.append(result)
        card.trace.extend(s.trace_line(obj.id) for s in result.trace_order)
    return card


def _commit_object(obj, result, dictionaries, stats):
    segments = result.segments
    commit = _Commit(result, dictionaries)
    order = []
    result.queue.append(("obj_start", obj.id, obj.zlib))
    head = 0
    segments[0].outcome = TR_START
    order.append(segments[0])
    following = 1
    while True:
        targets = [(s.start, s.slot) for s in segments[following:]]
        lane = run_lane(obj.data, segments[head].start, head == 0, obj.zlib,
                        targets, result.base, stats=stats)
        segments[head].lane_result = lane
        events = commit.run(lane.units)
        next_head = None
        for event in events:
            if event[0] == "pass":
                segment = segments[following]
                assert segment.slot == event[1], "PASS slot out of order"
                segment.outcome = TR_PASS
                order.append(segment)
                following += 1
            elif event[0] == "hit":
                segment = segments[following]
                assert segment.slot == event[1], "HIT slot out of order"
                segment.outcome = TR_HIT
                order.append(segment)
                next_head = following
                following += 1
        if next_head is None:
            if not commit.ended:
                raise AssertionError("lane stopped without a terminal token")
            break
        head = next_head
    for segment in segments[following:]:
        segment.outcome = TR_DROP
        order.append(segment)
    result.trace_order = order


def _run_squashed(obj, result):
    """Lanes of squashed or dropped segments, up to a full staging memory."""
    segments = result.segments
    for index, segment in enumerate(segments):
        if segment.outcome in (TR_PASS, TR_DROP):
            targets = [(s.start, s.slot) for s in segments[index + 1:]]
            segment.lane_result = run_lane(
                obj.data, segment.start, False, obj.zlib, targets, result.base,
                max_units=STAGE_UNITS, stats=True)


def decode(data, zlib=False, obj_id=0, seg_min=SEG_MIN, status=ST_OK,
           dictionaries=None):
    """Decode one object; returns its ObjectResult and the segment trace."""
    card = run_card([ObjectIn(obj_id, data, zlib, status)], seg_min, dictionaries)
    return card.objects[0], card.trace
