# ============================================================================
# __main__.py : command line of the card model
# ============================================================================

import argparse
import json
import os
import sys
import zlib

from .card import ObjectIn, run_card
from .casecheck import check_case
from .codes import MAX_PAYLOAD, SEG_MIN, STATUS_CODES, STATUS_NAMES
from .frames import PREAMBLE, build_frames
from .framing import run_framing
from .host import object_packets
from .lane import run_lane


def _objects(args):
    objects = []
    for index, path in enumerate(args.files):
        with open(path, "rb") as handle:
            data = handle.read()
        zlib_wrapper = args.zlib or path.endswith(".zz")
        obj_id = (args.id + index) if args.id is not None else zlib.crc32(
            os.path.splitext(os.path.basename(path))[0].encode())
        objects.append(ObjectIn(obj_id, data, zlib_wrapper, STATUS_CODES[args.status]))
    return objects


def _dictionaries(paths):
    table = {}
    for path in paths or []:
        with open(path, "rb") as handle:
            data = handle.read()
        table[zlib.adler32(data)] = data
    return table


def _write(path, text):
    if path in (None, "-"):
        sys.stdout.write(text)
    else:
        with open(path, "w") as handle:
            handle.write(text)


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
def command_decode(args):
    card = run_card(_objects(args), args.seg_min, _dictionaries(args.dict))
    summaries = [result.summary() for result in card.objects]
    _write(args.json, json.dumps(summaries, indent=1) + "\n")
    if args.trace:
        _write(args.trace, card.trace_text())
    if args.output:
        with open(args.output, "wb") as handle:
            for result in card.objects:
                handle.write(result.output)
    if args.output_dir:
        os.makedirs(args.output_dir, exist_ok=True)
        for result in card.objects:
            with open(os.path.join(args.output_dir, "%08x.bin" % result.id), "wb") as handle:
                handle.write(result.output)
    return 0


def command_packets(args):
    card = run_card(_objects(args), args.seg_min, _dictionaries(args.dict))
    lines = []
    for result in card.objects:
        for kind, payload in object_packets(result):
            lines.append("%x %d %s" % (kind, len(payload), payload.hex()))
    _write(args.out, "".join(line + "\n" for line in lines))
    return 0


def command_trace(args):
    card = run_card(_objects(args), args.seg_min, _dictionaries(args.dict))
    _write(args.out, card.trace_text())
    return 0


def command_check(args):
    """Model against zlib and against each case's JSON."""
    failed = 0
    names = sorted(name for name in os.listdir(args.folder) if name.endswith(".json"))
    for name in names:
        result, problems = check_case(args.folder, name, args.seg_min)
        failed += bool(problems)
        print("%-30s %-18s %s" % (name[:-5], result.status_name,
                                  "; ".join(problems) if problems else "ok"))
    print("%d passed, %d failed" % (len(names) - failed, failed))
    return 1 if failed else 0


def command_lane(args):
    with open(args.file, "rb") as handle:
        data = handle.read()
    targets = []
    for item in args.target or []:
        position, slot = item.split(":")
        targets.append((int(position), int(slot)))
    result = run_lane(data, args.start, args.obj_start, args.zlib, targets, args.base)
    if args.blocks:
        _write(args.out, "".join("block %s header %d symbols %d units %d\n" % block
                                 for block in result.blocks))
    else:
        _write(args.out, "".join("%03x\n" % unit for unit in result.units))
    return 0


def command_scan(args):
    card = run_card(_objects(args), args.seg_min, _dictionaries(args.dict))
    lines = []
    for result in card.objects:
        found = result.scan
        for position in found.candidates:
            lines.append("pass obj %08x offset %d stream %d" % (
                result.id, position, (result.base + position) & 0xFFFFFFFF))
        for position in found.validated:
            lines.append("valid obj %08x offset %d stream %d" % (
                result.id, position, (result.base + position) & 0xFFFFFFFF))
        for segment in result.segments:
            lines.append("event %s obj %08x offset %d stream %d" % (
                "OBJ_START" if segment.obj_start else "SEGMENT", result.id,
                segment.start, (result.base + segment.start) & 0xFFFFFFFF))
        lines.append("event OBJ_END obj %08x offset %d stream %d" % (
            result.id, result.end, (result.base + result.end) & 0xFFFFFFFF))
        lines.append("gaps obj %08x %d" % (result.id, found.gaps))
    _write(args.out, "".join(line + "\n" for line in lines))
    return 0


def command_frames(args):
    objects = [(obj.id, obj.data, obj.zlib) for obj in _objects(args)]
    frames = build_frames(objects, args.payload)
    prefix = PREAMBLE if args.preamble else b""
    _write(args.out, "".join((prefix + frame).hex() + "\n" for frame in frames))
    return 0


def command_framing(args):
    with open(args.script) as handle:
        script = json.load(handle)
    items = []
    for item in script["items"]:
        item = dict(item)
        if "frame" in item:
            item["frame"] = bytes.fromhex(item["frame"])
        items.append(item)
    mac = bytes.fromhex(script.get("mac", "020000000001").replace(":", ""))
    result = run_framing(items, mac, script.get("object_timeout", 133333))
    out = {"objects": [], "events": [], "counters": result.counters}
    for obj in result.objects:
        out["objects"].append({
            "id": obj.id, "wrapper": "zlib" if obj.zlib else "gzip",
            "bytes": len(obj.data), "crc32": zlib.crc32(obj.data),
            "status": obj.status, "status_name": STATUS_NAMES[obj.status]})
    out["events"] = [{"code": code, "id": obj_id} for code, obj_id in result.events]
    _write(args.out, json.dumps(out, indent=1) + "\n")
    return 0


def command_report(args):
    from .rates import report
    return report(args)


# ----------------------------------------------------------------------------
# Parser
# ----------------------------------------------------------------------------
def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m cheju_model",
                                     description="Bit-exact model of the inflate card.")
    sub = parser.add_subparsers(dest="command", required=True)

    def object_args(command):
        command.add_argument("files", nargs="+", help="objects, in stream order")
        command.add_argument("--zlib", action="store_true", help="zlib wrapper (.zz implies it)")
        command.add_argument("--id", type=lambda text: int(text, 0),
                             help="id of the first object (default: CRC-32 of the file stem)")
        command.add_argument("--status", default="ST_OK", choices=sorted(STATUS_CODES),
                             help="framing close status of every object")
        command.add_argument("--seg-min", type=int, default=SEG_MIN)
        command.add_argument("--dict", nargs="*", help="preset dictionaries")

    command = sub.add_parser("decode", help="per-object results as JSON")
    object_args(command)
    command.add_argument("--json", help="JSON output file (default stdout)")
    command.add_argument("--trace", help="segment trace file")
    command.add_argument("--output", help="delivered bytes of all objects")
    command.add_argument("--output-dir", help="delivered bytes, one <id hex>.bin for each object")
    command.set_defaults(run=command_decode)

    command = sub.add_parser("trace", help="segment trace")
    object_args(command)
    command.add_argument("--out")
    command.set_defaults(run=command_trace)

    command = sub.add_parser("packets", help="host packets: type, length, payload hex")
    object_args(command)
    command.add_argument("--out")
    command.set_defaults(run=command_packets)

    command = sub.add_parser("scan", help="prefilter passes, validations, scanner events")
    object_args(command)
    command.add_argument("--out")
    command.set_defaults(run=command_scan)

    command = sub.add_parser("check", help="model against zlib and case JSON files")
    command.add_argument("folder")
    command.add_argument("--seg-min", type=int, default=SEG_MIN)
    command.set_defaults(run=command_check)

    command = sub.add_parser("lane", help="units of one lane, three hex digits a line")
    command.add_argument("file")
    command.add_argument("--start", type=int, default=0, help="object bit offset")
    command.add_argument("--obj-start", action="store_true", help="parse a member header first")
    command.add_argument("--zlib", action="store_true")
    command.add_argument("--target", nargs="*", help="bit offset:slot of later segments")
    command.add_argument("--base", type=int, default=0, help="stream bit position of the object")
    command.add_argument("--blocks", action="store_true",
                         help="list the blocks decoded (kind, header offset, symbols, units)")
    command.add_argument("--out")
    command.set_defaults(run=command_lane)

    command = sub.add_parser("frames", help="storage frames, hex, one a line")
    object_args(command)
    command.add_argument("--payload", type=int, default=MAX_PAYLOAD, help="payload bytes a frame")
    command.add_argument("--preamble", action="store_true", help="prefix preamble and SFD")
    command.add_argument("--out")
    command.set_defaults(run=command_frames)

    command = sub.add_parser("framing", help="object stream from a frame script")
    command.add_argument("script", help="JSON with mac, object_timeout and items")
    command.add_argument("--out")
    command.set_defaults(run=command_framing)

    command = sub.add_parser("report", help="rate table in reStructuredText")
    command.add_argument("folder", nargs="?", default="build/cases",
                         help="folder of corpora written by make_cases.py --large")
    command.add_argument("--out", help="table file (default stdout)")
    command.add_argument("--jobs", type=int, default=3)
    command.add_argument("--only", nargs="*", help="corpus names")
    command.set_defaults(run=command_report)

    args = parser.parse_args(argv)
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
