# ============================================================================
# host.py : host packets for each decoded object
# ============================================================================

import struct

from .codes import (
    DATA_PACKET_BYTES, PK_DATA, PK_EVENT, PK_MEMBER_END, PK_OBJECT_END,
    PK_OBJECT_START)


def object_packets(result):
    """Packets the bridge sends for one object, as (type, payload bytes).

    Data packets are cut at 1,020 bytes and at member ends. The bridge also
    closes a data packet after 64 idle cycles, which depends on timing, so a
    testbench should compare the concatenated data of an object, and the
    other packets one by one.
    """
    packets = [(PK_OBJECT_START, struct.pack("<I", result.id & 0xFFFFFFFF))]
    ends = iter(result.member_ends)
    pending = bytearray()
    delivered = 0

    def flush():
        nonlocal pending
        for first in range(0, len(pending), DATA_PACKET_BYTES):
            packets.append((PK_DATA, bytes(pending[first:first + DATA_PACKET_BYTES])))
        pending = bytearray()

    dropping = False
    for entry in result.queue:
        if dropping:
            break
        if entry[0] == "data":
            take = min(len(entry[1]), result.delivered - delivered)
            pending += entry[1][:take]
            delivered += take
        elif entry[0] == "member_end":
            flush()
            end = next(ends, None)
            if end is None:
                break
            packets.append((PK_MEMBER_END, struct.pack(
                "<IIIII", end.computed, end.expected, end.computed_size,
                end.expected_size, end.status)))
            if end.status:
                dropping = True
    flush()
    packets.append((PK_OBJECT_END, struct.pack(
        "<IIII", result.id & 0xFFFFFFFF, result.status, result.delivered,
        result.error_offset)))
    return packets


def event_packet(code, obj_id):
    return (PK_EVENT, struct.pack("<II", code, obj_id & 0xFFFFFFFF))


def packet_words(packet):
    """32-bit words of one packet: header, then payload little-endian."""
    kind, payload = packet
    words = [(kind << 28) | len(payload)]
    padded = payload + bytes(-len(payload) % 4)
    words.extend(struct.unpack("<%dI" % (len(padded) // 4), padded))
    return words
