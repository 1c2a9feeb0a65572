# ============================================================================
# frames.py : storage frame builder and parser
# ============================================================================

import struct
import zlib

from .codes import (
    DEFAULT_MAC, DEFAULT_SOURCE, ETHERTYPE_STORAGE, FLAG_FIRST, FLAG_LAST,
    MAX_PAYLOAD, MIN_FRAME, STORAGE_HEADER, STORAGE_VERSION, WRAP_GZIP,
    WRAP_ZLIB)

PREAMBLE = bytes([0x55] * 7 + [0xD5])


class StorageFrame:
    """Fields of one storage frame; payload holds only the payload bytes."""

    def __init__(self, obj_id, offset, payload, first=False, last=False,
                 wrapper=WRAP_GZIP, version=STORAGE_VERSION, flags=None,
                 length=None, destination=DEFAULT_MAC, source=DEFAULT_SOURCE,
                 ethertype=ETHERTYPE_STORAGE, reserved=0):
        self.obj_id = obj_id
        self.offset = offset
        self.payload = bytes(payload)
        self.first = first
        self.last = last
        self.wrapper = wrapper
        self.version = version
        self.flags = flags
        self.length = length
        self.destination = destination
        self.source = source
        self.ethertype = ethertype
        self.reserved = reserved

    def flag_byte(self):
        if self.flags is not None:
            return self.flags
        return ((FLAG_FIRST if self.first else 0) | (FLAG_LAST if self.last else 0)
                | (self.wrapper << 2))

    def header(self):
        length = len(self.payload) if self.length is None else self.length
        return struct.pack(">BBHIII", self.version, self.flag_byte(), length,
                           self.obj_id & 0xFFFFFFFF, self.offset & 0xFFFFFFFF,
                           self.reserved)

    def to_bytes(self, fcs=True, bad_fcs=False):
        """Destination MAC to FCS, padded to the 60-byte minimum."""
        body = (self.destination + self.source + struct.pack(">H", self.ethertype)
                + self.header() + self.payload)
        if len(body) < MIN_FRAME:
            body += bytes(MIN_FRAME - len(body))
        if not fcs:
            return body
        check = zlib.crc32(body)
        if bad_fcs:
            check ^= 1
        return body + struct.pack("<I", check)


def object_frames(obj_id, stream, payload_size=MAX_PAYLOAD, zlib_wrapper=False,
                  destination=DEFAULT_MAC, source=DEFAULT_SOURCE):
    """Split one object into storage frames of payload_size bytes."""
    if not 1 <= payload_size <= MAX_PAYLOAD:
        raise ValueError("payload size must be 1 to %d" % MAX_PAYLOAD)
    wrapper = WRAP_ZLIB if zlib_wrapper else WRAP_GZIP
    frames = []
    offsets = list(range(0, len(stream), payload_size)) or [0]
    for index, offset in enumerate(offsets):
        frames.append(StorageFrame(
            obj_id, offset, stream[offset:offset + payload_size],
            first=index == 0, last=index == len(offsets) - 1, wrapper=wrapper,
            destination=destination, source=source))
    return frames


def build_frames(objects, payload_size=MAX_PAYLOAD, destination=DEFAULT_MAC,
                 source=DEFAULT_SOURCE):
    """Objects (id, stream, zlib) to Ethernet frames with FCS, in order."""
    frames = []
    for obj_id, stream, zlib_wrapper in objects:
        for frame in object_frames(obj_id, stream, payload_size, zlib_wrapper,
                                   destination, source):
            frames.append(frame.to_bytes())
    return frames


def parse_frame(raw, mac=DEFAULT_MAC):
    """Check one received frame (destination MAC to FCS) as the MAC does.

    Returns (StorageFrame, None) for a good storage frame, else
    (None, reason) with reason "fcs" or "dropped".
    """
    if len(raw) < MIN_FRAME + 4:
        return None, "dropped"
    body, check = raw[:-4], struct.unpack("<I", raw[-4:])[0]
    if zlib.crc32(body) != check:
        return None, "fcs"
    destination, source = body[:6], body[6:12]
    ethertype = struct.unpack(">H", body[12:14])[0]
    if destination != mac or ethertype != ETHERTYPE_STORAGE:
        return None, "dropped"
    version, flags, length, obj_id, offset, reserved = struct.unpack(
        ">BBHIII", body[14:14 + STORAGE_HEADER])
    if version != STORAGE_VERSION or length > MAX_PAYLOAD:
        return None, "dropped"
    start = 14 + STORAGE_HEADER
    if start + length > len(body):
        return None, "dropped"
    frame = StorageFrame(obj_id, offset, body[start:start + length],
                         first=bool(flags & FLAG_FIRST), last=bool(flags & FLAG_LAST),
                         wrapper=(flags >> 2) & 3, version=version,
                         destination=destination, source=source,
                         reserved=reserved)
    return frame, None
