# ============================================================================
# framing.py : storage frames to the object stream the card sees
# ============================================================================

from .card import ObjectIn, run_card
from .codes import (
    DEFAULT_MAC, EVT_FLUSH, EVT_LINK_DOWN, EVT_LINK_UP, NO_OBJECT,
    OBJECT_TIMEOUT, SEG_MIN, ST_FLUSH, ST_FRAME_LOSS, ST_LINK_DOWN, ST_OK,
    WRAP_ZLIB)
from .frames import StorageFrame, parse_frame


class FramingResult:
    """Objects in the order they close, host events, and the counters.

    entries interleaves ("object", ObjectIn), ("event", code, id) and
    ("flush",) in the order framing produces them.
    """

    def __init__(self):
        self.entries = []
        self.counters = {
            "RX_FRAMES":        0,
            "RX_FCS_ERRORS":    0,
            "RX_DROPPED":       0,
            "OBJECTS_OPENED":   0,
            "OBJECTS_CUT":      0,
            "FRAMES_DISCARDED": 0,
        }

    @property
    def objects(self):
        return [entry[1] for entry in self.entries if entry[0] == "object"]

    @property
    def events(self):
        return [(entry[1], entry[2]) for entry in self.entries if entry[0] == "event"]


class _Open:
    def __init__(self, obj_id, zlib_wrapper):
        self.id = obj_id
        self.zlib = zlib_wrapper
        self.data = bytearray()


def run_framing(items, mac=DEFAULT_MAC, object_timeout=OBJECT_TIMEOUT):
    """Apply the object rules to a sequence of items.

    Each item is a dict with one of these keys:
      frame      raw frame bytes (destination MAC to FCS) or a StorageFrame;
                 with "lost": True it never reaches the card, and with
                 "corrupt": True one bit is flipped so that its FCS fails
      idle       mem_clk cycles with no frame; "paused": True holds the timer
      link_down  the watchdog sees the receive clock stop
      link_up    the receive clock has run 1,024 cycles again
      flush      a decode-pipeline reset; "started": False when the card had
                 not yet sent the open object's OBJECT_START
    """
    result = FramingResult()
    counters = result.counters
    state = {"open": None, "remembered": None, "flushed": False}

    def close(status):
        current = state["open"]
        state["open"] = None
        result.entries.append(
            ("object", ObjectIn(current.id, bytes(current.data), current.zlib, status)))
        if status != ST_OK:
            state["remembered"] = current.id
            counters["OBJECTS_CUT"] += 1

    def open_object(frame):
        state["open"] = _Open(frame.obj_id, frame.wrapper == WRAP_ZLIB)
        counters["OBJECTS_OPENED"] += 1

    def stray(frame):
        if frame.obj_id == state["remembered"]:
            counters["FRAMES_DISCARDED"] += 1
            return
        open_object(frame)
        close(ST_FRAME_LOSS)

    for item in items:
        if "frame" in item:
            if item.get("lost"):
                continue
            frame = item["frame"]
            if item.get("corrupt"):
                raw = bytearray(frame.to_bytes() if isinstance(frame, StorageFrame) else frame)
                raw[len(raw) // 2] ^= 0x10
                frame = bytes(raw)
            if not isinstance(frame, StorageFrame):
                frame, reason = parse_frame(bytes(frame), mac)
                if frame is None:
                    counters["RX_FCS_ERRORS" if reason == "fcs" else "RX_DROPPED"] += 1
                    continue
            counters["RX_FRAMES"] += 1
            current = state["open"]
            if state["flushed"] and not frame.first:
                counters["FRAMES_DISCARDED"] += 1
                continue
            if frame.first:
                state["flushed"] = False
                if current is not None:
                    close(ST_FRAME_LOSS)
                if frame.offset != 0:
                    stray(frame)
                    continue
                open_object(frame)
                state["open"].data += frame.payload
                if frame.last:
                    close(ST_OK)
                continue
            if current is not None and frame.obj_id == current.id:
                if frame.offset != len(current.data):
                    close(ST_FRAME_LOSS)
                    counters["FRAMES_DISCARDED"] += 1
                    continue
                current.data += frame.payload
                if frame.last:
                    close(ST_OK)
                continue
            if current is not None:
                close(ST_FRAME_LOSS)
            stray(frame)
        elif "idle" in item:
            if state["open"] is not None and not item.get("paused") \
                    and item["idle"] >= object_timeout:
                close(ST_FRAME_LOSS)
        elif "link_down" in item:
            current = state["open"]
            named = current.id if current is not None else NO_OBJECT
            if current is not None:
                close(ST_LINK_DOWN)
            result.entries.append(("event", EVT_LINK_DOWN, named))
        elif "link_up" in item:
            result.entries.append(("event", EVT_LINK_UP, NO_OBJECT))
        elif "flush" in item:
            # The bridge names the object whose OBJECT_START it sent. Objects
            # closed earlier are taken to have left the card, so that is the
            # object framing has open.
            current = state["open"]
            named = NO_OBJECT
            if current is not None:
                if item.get("started", True):
                    named = current.id & 0xFFFFFFFF
                close(ST_FLUSH)
            state["flushed"] = True
            result.entries.append(("flush",))
            result.entries.append(("event", EVT_FLUSH, named))
        else:
            raise ValueError("unknown framing item %r" % (item,))
    return result


def decode_stream(framing, seg_min=SEG_MIN, dictionaries=None):
    """Decode the objects of a framing result, one card run per flush epoch.

    A flush resets the decode pipeline, so sequence numbers and stream
    positions start again from zero after it. Objects that the flush cut are
    not decoded. Objects closed before a flush are decoded in full, which
    holds only when the flush comes after they have left the card.
    """
    epochs = [[]]
    for entry in framing.entries:
        if entry[0] == "flush":
            epochs.append([])
        elif entry[0] == "object" and entry[1].status != ST_FLUSH:
            epochs[-1].append(entry[1])
    return [run_card(objects, seg_min, dictionaries) for objects in epochs if objects]
