# ============================================================================
# __init__.py : bit-exact model of the inflate card
# ============================================================================

from .card import CardResult, ObjectIn, ObjectResult, decode, run_card
from .frames import StorageFrame, build_frames, object_frames, parse_frame
from .framing import decode_stream, run_framing
from .host import event_packet, object_packets, packet_words
from .lane import parse_units, run_lane
from .reference import inflate
from .scanner import prefilter_positions, scan, validate

__all__ = [
    "CardResult", "ObjectIn", "ObjectResult", "StorageFrame", "build_frames",
    "decode", "decode_stream", "event_packet", "inflate", "object_frames", "object_packets",
    "packet_words", "parse_frame", "parse_units", "prefilter_positions",
    "run_card", "run_framing", "run_lane", "scan", "validate",
]
