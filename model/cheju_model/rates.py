# ============================================================================
# rates.py : eight-lane timing estimate and corpus rate report
# ============================================================================

import datetime
import json
import os
import sys
import time
import zlib
from multiprocessing import Pool

from .card import ObjectIn, run_card
from .scanner import DECODERS, scan
from .codes import LANES, STAGE_UNITS, TR_DROP, TR_HIT, TR_PASS, TR_START

# ----------------------------------------------------------------------------
# Clocks, links and memories
# ----------------------------------------------------------------------------
DEC_HZ          = 90e6
LINE_BYTES      = 118e6
SCAN_BYTES      = 2.0                        # bytes a dec_clk cycle
BRIDGE_BYTES    = 400e6 * 255 / 256          # raw rate less packet headers
SDRAM_BYTES     = 533.3e6 * 0.70
BURST_BYTES     = 64
INPUT_BUFFER    = 2048
QUEUE_BYTES     = 512 * 8                    # output queue toward the bridge
VALIDATOR_DELAY = 130                        # cycles from scan to segment event
HEADER_BITS     = 600                        # bits a validator reads past p


class Timing:
    """Result of one timing run over one object."""

    def __init__(self):
        self.cycles = 0.0
        self.reads = 0
        self.staging_stalls = 0
        self.stall_cycles = 0.0
        self.lane_cycles = 0.0
        self.squashed = 0
        self.squashed_units = 0


def simulate(obj, result, bytes_per_cycle):
    """Cycle estimate of the eight lanes on one object.

    Input reaches the scanner at bytes_per_cycle (at most 2), and no lane reads
    past it. Segment n waits for lane n mod 8, a lane that is not at the head
    stops at a full staging memory, and the commit engine drains the head lane
    as fast as its costs and the bridge allow.
    """
    rate = min(bytes_per_cycle, SCAN_BYTES)
    bridge_rate = BRIDGE_BYTES / DEC_HZ
    queue_cycles = QUEUE_BYTES / bridge_rate
    end_byte = len(obj.data)

    def arrival(bit):
        return bit / 8.0 / rate

    def frontier(bit):
        # A lane passes bit only once every candidate below it is settled
        return arrival(bit + HEADER_BITS) + VALIDATOR_DELAY

    segments = result.segments
    timing = Timing()
    release = {}
    head_time = {0: 0.0}
    commit = 0.0
    bridge = 0.0
    for index, segment in enumerate(segments):
        lane = segment.lane_result
        known = frontier(segment.start)
        assigned = max(known, release.get(index - LANES, 0.0))
        if index == 0:
            assigned = 0.0
        if segment.outcome in (TR_START, TR_HIT):
            becomes_head = head_time[index]
            passes = {step: index + 1 + order for order, step in enumerate(lane.pass_steps)}
            clock = assigned
            staged = 0
            stalled = False
            for number, step in enumerate(lane.steps):
                after, cycles, units, commit_cycles, out, _ = step
                timing.lane_cycles += cycles
                clock += cycles
                ready = frontier(after)
                if ready > clock:
                    clock = ready
                staged += units
                if not stalled and staged > STAGE_UNITS and clock < becomes_head:
                    stalled = True
                    timing.staging_stalls += 1
                    timing.stall_cycles += becomes_head - clock
                    clock = becomes_head + cycles
                start = commit if commit > clock else clock
                if becomes_head > start:
                    start = becomes_head
                if bridge - queue_cycles > start:
                    start = bridge - queue_cycles
                commit = start + commit_cycles
                if out:
                    bridge = max(bridge, commit) + out / bridge_rate
                if number in passes:
                    release[passes[number]] = commit
            release[index] = commit
            if lane.terminal == "hit":
                head_time[index + 1 + len(lane.pass_steps)] = commit
                stop = lane.position
            else:
                stop = lane.position
                for later in range(index + 1 + len(lane.pass_steps), len(segments)):
                    if segments[later].outcome == TR_DROP:
                        release[later] = commit
            first = segment.start // 8
            last = min(end_byte, (stop + 7) // 8 + BURST_BYTES)
            timing.reads += _bursts(first, last)
        else:
            squashed = release.get(index, commit)
            if squashed <= assigned:
                continue
            timing.squashed += 1
            clock = assigned
            staged = 0
            consumed = segment.start
            for step in lane.steps if lane else ():
                after, cycles, units = step[0], step[1], step[2]
                clock += cycles
                ready = frontier(after)
                if ready > clock:
                    clock = ready
                if clock > squashed:
                    break
                staged += units
                if staged > STAGE_UNITS:
                    break
                consumed = after
            timing.squashed_units += staged
            first = segment.start // 8
            last = min(end_byte, (consumed + 7) // 8 + INPUT_BUFFER)
            timing.reads += _bursts(first, last)
    timing.cycles = max(commit, bridge, arrival(len(obj.data) * 8))
    return timing


def _bursts(first, last):
    if last <= first:
        return 0
    return (last // BURST_BYTES - first // BURST_BYTES + 1) * BURST_BYTES


# ----------------------------------------------------------------------------
# Corpus figures
# ----------------------------------------------------------------------------
def corpus_figures(path):
    started = time.time()
    with open(path, "rb") as handle:
        data = handle.read()
    name = os.path.splitext(os.path.basename(path))[0]
    obj = ObjectIn(zlib.crc32(name.encode()), data)
    card = run_card([obj], stats=True, speculative=True)
    result = card.objects[0]
    scanned = card.scan
    reference = zlib.decompressobj(31)
    expected = reference.decompress(data)
    while reference.eof and reference.unused_data:
        rest = reference.unused_data
        reference = zlib.decompressobj(31)
        expected += reference.decompress(rest)
    committed = [s for s in result.segments if s.outcome in (TR_START, TR_HIT)]
    blocks = [block for s in committed for block in s.lane_result.blocks]
    dynamic = [block for block in blocks if block[0] == "dynamic"]
    at_line = scan([data], bytes_per_cycle=LINE_BYTES / DEC_HZ,
                   candidates=[result.scan.candidates])
    capacity = simulate(obj, result, SCAN_BYTES)
    line = simulate(obj, result, LINE_BYTES / DEC_HZ)
    bytes_in = len(data)
    bytes_out = len(result.output)
    reread = line.reads - bytes_in
    figures = {
        "name":            name,
        "status":          result.status_name,
        "matches_zlib":    result.output == expected,
        "bytes_in":        bytes_in,
        "bytes_out":       bytes_out,
        "ratio":           bytes_out / bytes_in,
        "blocks":          len(blocks),
        "dynamic_blocks":  len(dynamic),
        "symbols_block":   sum(b[2] for b in blocks) / max(1, len(blocks)),
        "units_block":     sum(b[3] for b in blocks) / max(1, len(blocks)),
        "segments":        len(result.segments),
        "hits":            sum(1 for s in result.segments if s.outcome == TR_HIT),
        "misses":          sum(1 for s in result.segments if s.outcome in (TR_PASS, TR_DROP)),
        "squashes":        line.squashed,
        "reread_bytes":    reread,
        "reread_pct":      100.0 * reread / bytes_in,
        "sdram_mbs":       LINE_BYTES * (1 + line.reads / bytes_in) / 1e6,
        "sdram_margin":    SDRAM_BYTES / (LINE_BYTES * (1 + line.reads / bytes_in)),
        "prefilter_10k":   1e4 * scanned.exact_passes / max(1, scanned.positions),
        "validated":       scanned.validated,
        "validator_msym":  at_line.validator_symbols / bytes_in * LINE_BYTES / 1e6,
        "validator_load":  at_line.validator_cycles / bytes_in * LINE_BYTES / (DECODERS * DEC_HZ),
        "setup_load":      at_line.setup_cycles / bytes_in * LINE_BYTES / DEC_HZ,
        "scan_gaps":       scanned.gaps,
        "line_gaps":       at_line.gaps,
        "staging_stalls":  capacity.staging_stalls,
        "one_lane_in":     bytes_in / max(1.0, capacity.lane_cycles) * DEC_HZ / 1e6,
        "eight_in":        bytes_in / capacity.cycles * DEC_HZ / 1e6,
        "eight_out":       bytes_out / capacity.cycles * DEC_HZ / 1e6,
        "line_in":         bytes_in / line.cycles * DEC_HZ / 1e6,
        "line_out":        bytes_out / line.cycles * DEC_HZ / 1e6,
        "seconds":         time.time() - started,
    }
    return figures


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def _table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows)
              for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))))
    lines.append(rule)
    return "\n".join(lines)


def render(figures, command, stamp):
    stream_rows = []
    rate_rows = []
    for item in figures:
        stream_rows.append([
            item["name"], "%.2f" % (item["bytes_in"] / 1e6), "%.2f" % item["ratio"],
            item["blocks"], "%.0f" % item["symbols_block"], "%.0f" % item["units_block"],
            item["segments"], item["misses"], item["squashes"],
            "%.1f" % item["reread_pct"], "%.1f" % item["prefilter_10k"],
            "%.1f" % item["validator_msym"], "%.2f" % (1 / max(1e-9, item["validator_load"])),
            item["scan_gaps"], item["line_gaps"],
            item["staging_stalls"],
        ])
        rate_rows.append([
            item["name"], "%.0f" % item["one_lane_in"], "%.0f" % item["eight_in"],
            "%.0f" % item["eight_out"], "%.0f" % item["line_in"], "%.0f" % item["line_out"],
            "%.0f" % item["sdram_mbs"], "%.2f" % item["sdram_margin"],
            "port" if item["eight_in"] >= LINE_BYTES / 1e6 else "lanes",
            "yes" if item["matches_zlib"] else "NO",
        ])
    text = [
        "Model rate report",
        "=================",
        "",
        "Made by ``%s`` on %s." % (command, stamp),
        "",
        "The first table gives each corpus's stream and speculation figures. MB is",
        "10^6 bytes, and blocks and segments count every block and segment of the",
        "object. A miss is a segment that is passed or dropped, and a squash is a",
        "miss whose lane had started (at 118 MB/s). The validator symbols and the",
        "validator margin (decoder thread cycles available over those used) assume",
        "118 MB/s of input, and scan gaps are counted with input at the scanner's",
        "2 bytes a cycle and at 118 MB/s. Stalls count the committed segments whose",
        "lane filled its staging before it reached the head.",
        "",
        _table(["Corpus", "In MB", "Ratio", "Blocks", "Sym/blk", "Units/blk",
                "Segs", "Misses", "Squashes", "Reread %", "Pref/10k",
                "Val Msym/s", "Val margin", "Gaps", "Line gaps", "Stalls"], stream_rows),
        "",
        "The second table gives the rates at a 90 MHz decode clock. One lane is",
        "the committed decode time alone, eight lanes take input as fast as the",
        "scanner (180 MB/s), and the line columns take it at 118 MB/s. SDRAM",
        "carries the ring writes and every lane read at line rate, against",
        "%.0f MB/s (70%% of the peak). The limit is the input port where eight" % (SDRAM_BYTES / 1e6),
        "lanes keep up with 118 MB/s, and the lanes otherwise. The cost",
        "assumptions are those of model/README.md, Sections 7 and 8, and SDRAM",
        "latency is not modelled, so the rates are upper bounds.",
        "",
        _table(["Corpus", "1 lane in", "8 lanes in", "8 lanes out", "Line in",
                "Line out", "SDRAM MB/s", "SDRAM margin", "Limit", "zlib match"], rate_rows),
        "",
    ]
    return "\n".join(text)


def report(args):
    folder = args.folder
    names = sorted(name for name in os.listdir(folder) if name.endswith(".gz"))
    if args.only:
        names = [name for name in names if name[:-3] in args.only]
    if not names:
        print("no corpora in %s; run tests/gen/make_cases.py --large %s" % (folder, folder),
              file=sys.stderr)
        return 1
    paths = [os.path.join(folder, name) for name in names]
    with Pool(max(1, args.jobs)) as pool:
        figures = pool.map(corpus_figures, paths)
    command = "python3 -m cheju_model report " + " ".join(sys.argv[2:])
    stamp = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    text = render(figures, command, stamp)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
        with open(os.path.splitext(args.out)[0] + ".json", "w") as handle:
            json.dump(figures, handle, indent=1)
    else:
        sys.stdout.write(text)
    bad = [item["name"] for item in figures if not item["matches_zlib"]]
    if bad:
        print("output differs from zlib: " + ", ".join(bad), file=sys.stderr)
        return 1
    return 0
