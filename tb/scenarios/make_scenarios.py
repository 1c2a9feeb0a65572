#!/usr/bin/env python3
# ============================================================================
# make_scenarios.py : top-level scenarios and their expected results
# ============================================================================
"""Writes one scenario file per run of tb/top/top_tb. Frames come from the
model's frame builder, and every expected packet, event, counter and trace
line comes from the model's framing and card models."""

import argparse
import glob
import json
import os
import random
import sys
import zlib

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
import cheju_model as cm  # noqa: E402
from cheju_model import codes  # noqa: E402
import streams as st  # noqa: E402

MEM_NS = 7.5
LINE_SCAN_BYTES = 118.0 / 90.0   # payload bytes a dec_clk cycle at the line rate
CASES = os.path.join(ROOT, "tests", "cases")
ONLY = set()       # scenario names to write, all when empty


# ----------------------------------------------------------------------------
# Scenario builder
# ----------------------------------------------------------------------------
class Scenario:
    def __init__(self, name, seg_min=8192, object_timeout=133333):
        self.name = name
        self.seg_min = seg_min
        self.object_timeout = object_timeout
        self.actions = []
        # Power-up is a reset of the memory domain, so framing starts as
        # after a flush, without the event. The receive side leaves reset
        # once its clock has run, which the host hears as a link-up event.
        self.items = [{"flush": True}, {"link_up": True}]
        self.loose_ids = set()     # objects a reset may cut
        self.strict = True         # trace, counters and events compared
        self.extra = []            # expectation lines added by hand
        self.settings = {}
        self.gap_free = False      # the model must see no scan gap
        self.next_id = 0x5C000000 + (zlib.crc32(name.encode()) & 0xFFFF) * 0x100

    def set(self, key, value):
        self.settings[key] = value

    def new_id(self):
        self.next_id += 1
        return self.next_id

    def send_object(self, data, payload=1484, obj_id=None, lose=(), bad_fcs=(), zlib_wrapper=False):
        """Frames of one object; indexes in lose never arrive, in bad_fcs
        arrive with a wrong FCS."""
        obj_id = self.new_id() if obj_id is None else obj_id
        frames = cm.object_frames(obj_id, data, payload, zlib_wrapper)
        for k, f in enumerate(frames):
            raw = f.to_bytes(bad_fcs=k in bad_fcs)
            if k in lose:
                self.items.append({"frame": raw, "lost": True})
                continue
            self.items.append({"frame": raw})
            self.actions.append("frame " + raw.hex())
        return obj_id, len(frames)

    def raw_frame(self, raw):
        self.items.append({"frame": raw})
        self.actions.append("frame " + raw.hex())

    def idle_cycles(self, cycles):
        """Line idle for this many mem_clk cycles, with margin for drift."""
        self.items.append({"idle": cycles})
        self.actions.append("idle_ns %d" % int(cycles * MEM_NS * 1.1 + 10000))

    def action(self, text):
        self.actions.append(text)

    def write(self, folder):
        if ONLY and self.name not in ONLY:
            return None, 0
        framing = cm.run_framing(self.items, object_timeout=self.object_timeout)
        # Frames arrive at the line rate, so the scanner is modelled at that
        # input rate. A stream with scan gaps there is not used, because
        # which pass is lost depends on cycle details the model leaves out.
        card = cm.run_card(framing.objects, seg_min=self.seg_min, scan_bytes_per_cycle=LINE_SCAN_BYTES)
        if self.gap_free and card.scan.gaps:
            raise SystemExit("%s: the model drops %d candidates as scan gaps" % (self.name, card.scan.gaps))
        lines = ["scenario " + self.name]
        for k, v in sorted(self.settings.items()):
            lines.append("set %s %s" % (k, v))
        lines.append("set strict %d" % int(self.strict))
        lines += self.actions
        lines.append("wait_quiet %d" % int(self.settings.get("max_quiet_us", 4000)))
        for res in card.objects:
            kind = "loose" if res.id in self.loose_ids else "strict"
            lines.append("expect_obj %d %s" % (res.id, kind))
            for ptype, payload in cm.object_packets(res):
                lines.append("expect_pkt %d %s" % (ptype, payload.hex() or "-"))
        if self.strict:
            for k, (code, oid) in enumerate(framing.events):
                if k == 0 and code == codes.EVT_FLUSH:
                    continue
                lines.append("expect_event %d %d" % (code, oid))
            for t in card.trace:
                lines.append("expect_trace " + t)
            for name, addr in (("RX_FRAMES", 0x100C), ("RX_FCS_ERRORS", 0x1010),
                               ("RX_DROPPED", 0x1014), ("OBJECTS_OPENED", 0x101C),
                               ("OBJECTS_CUT", 0x1020), ("FRAMES_DISCARDED", 0x1024)):
                lines.append("expect_counter %04x %d %s" % (addr, framing.counters[name], name))
            lines.append("expect_counter 0010 %d OBJECTS_ENDED" % len(card.objects))
        lines += self.extra
        lines.append("end")
        path = os.path.join(folder, self.name + ".txt")
        with open(path, "w") as f:
            f.write("\n".join(lines) + "\n")
        return path, len(framing.objects)


def case_bytes(name):
    return open(os.path.join(CASES, name), "rb").read()


def legal_cases():
    out = []
    for path in sorted(glob.glob(os.path.join(CASES, "*.json"))):
        meta = json.load(open(path))
        if meta["wrapper"] == "gzip" and meta["status"] == 0:
            out.append(meta["file"])
    return out


def setup(s, seg_min=None, timeout=None):
    """Registers first, then wait for the SDRAM to come out of its init."""
    s.action("reg_read 0000 43484a31 0")
    if seg_min is not None and seg_min != 8192:
        s.action("reg_write 2000 %08x" % seg_min)
    if timeout is not None:
        s.action("reg_write 1008 %08x" % timeout)
    s.action("wait_init")


# ----------------------------------------------------------------------------
# The CI set
# ----------------------------------------------------------------------------
def build(folder, rng, long_mode):
    made = []

    # Legal corpus: every legal committed case, payload sizes varied
    names = legal_cases()
    if not long_mode:
        names = [n for n in names if os.path.getsize(os.path.join(CASES, n)) < 40000][:12]
    s = Scenario("legal_corpus_long" if long_mode else "legal_corpus", seg_min=2048)
    setup(s, seg_min=2048)
    # The frames are queued at once and the whole corpus takes about 9 ms on
    # the line, longer than the default quiet wait of 4 ms taken twice
    if long_mode:
        s.set("max_quiet_us", 20000)
    for n in names:
        s.send_object(case_bytes(n), payload=rng.choice([1484, 1000, 512, 333]))
    made.append(s.write(folder))

    # False headers and multi-member objects, with speculation
    s = Scenario("false_headers_multi_member", seg_min=1024)
    setup(s, seg_min=1024)
    for n in ("literal_headers.gz", "stored_headers.gz", "multi_member_small.gz",
              "stored_gzip_inside.gz", "dist_32768.gz"):
        s.send_object(case_bytes(n), payload=1484)
    made.append(s.write(folder))

    # Corrupt objects: every committed gzip error case
    s = Scenario("corrupt_objects")
    setup(s)
    for path in sorted(glob.glob(os.path.join(CASES, "*.json"))):
        meta = json.load(open(path))
        if meta["wrapper"] == "gzip" and meta["status"] != 0 and meta["bytes_in"] < 25000:
            s.send_object(case_bytes(meta["file"]), payload=700)
    made.append(s.write(folder))

    # Dropped first, middle and last frame, and a bad FCS
    s = Scenario("dropped_frames")
    setup(s)
    body = case_bytes("text_l6_m8.gz")[:5000]
    good = case_bytes("one_byte.gz")
    s.send_object(body, payload=1000, lose={0})
    s.send_object(good)
    s.send_object(body, payload=1000, lose={2})
    s.send_object(good)
    s.send_object(body, payload=1000, lose={4})
    s.send_object(good)
    s.send_object(body, payload=1000, bad_fcs={1})
    s.send_object(good)
    made.append(s.write(folder))

    # Idle timeout with a short timeout register
    s = Scenario("idle_timeout", object_timeout=4000)
    setup(s, timeout=4000)
    oid, _ = s.send_object(body, payload=1000, lose={3, 4})
    s.idle_cycles(4000)
    s.send_object(good)
    made.append(s.write(folder))

    # Short last frames under the Ethernet minimum, and the empty file
    s = Scenario("short_last_frame")
    setup(s)
    s.send_object(case_bytes("empty.gz"))
    s.send_object(case_bytes("one_byte.gz"))
    text = case_bytes("text_l9_m8.gz")
    s.send_object(text[:len(text)], payload=1484)
    s.send_object(case_bytes("header_fields.gz"), payload=1200)
    made.append(s.write(folder))

    # Frames that framing must drop: wrong address, type, version, length
    s = Scenario("frame_filter")
    setup(s)
    f = cm.object_frames(0x77, good, 1484)[0]
    for mutate in ("destination", "ethertype", "version", "length"):
        g = cm.object_frames(0x77, good, 1484)[0]
        if mutate == "destination":
            g.destination = bytes.fromhex("020000000002")
        elif mutate == "ethertype":
            g.ethertype = 0x0800
        elif mutate == "version":
            g.version = 2
        else:
            g.length = 1400
        s.raw_frame(g.to_bytes())
    s.raw_frame(f.to_bytes())
    made.append(s.write(folder))

    # Cable pull in mid-frame, relink, then a new object
    s = Scenario("cable_pull")
    setup(s)
    s.send_object(good)
    obj = case_bytes("text_l6_m8.gz")[:6000]
    oid = s.new_id()
    frames = cm.object_frames(oid, obj, 1000)
    for k, fr in enumerate(frames[:3]):
        s.raw_frame(fr.to_bytes())
    # Frame 3 is cut by the pull; the rest of the object follows the relink
    s.items.append({"frame": frames[3].to_bytes(), "lost": True})
    s.action("cable_pull_next_frame 20 " + frames[3].to_bytes().hex())
    s.items.append({"link_down": True})
    s.items.append({"link_up": True})
    for fr in frames[4:]:
        s.raw_frame(fr.to_bytes())
    s.send_object(good)
    made.append(s.write(folder))

    # Cable pull with the frame buffer full: the host stops reading, the
    # sender ignores PAUSE, framing stalls, and the pull comes once the
    # buffer has filled; the host reads again from the pull on
    s = Scenario("cable_pull_full_buffer")
    s.strict = False
    setup(s)
    s.set("max_quiet_us", 3000)
    s.action("host_hold 100000")
    for obj in st.small_objects(40, 1000, 71):
        s.loose_ids.add(s.send_object(obj)[0])
    s.loose_ids.add(s.send_object(case_bytes("text_l6_m8.gz")[:30000], payload=1484)[0])
    oid = s.new_id()
    s.loose_ids.add(oid)
    frames = cm.object_frames(oid, case_bytes("text_l6_m8.gz")[:6000], 1000)
    s.action("cable_pull_next_frame 20 " + frames[0].to_bytes().hex())
    s.action("wait_us 60")
    s.send_object(good)
    s.extra.append("expect_event_any %d" % codes.EVT_LINK_DOWN)
    s.extra.append("expect_event_any %d" % codes.EVT_LINK_UP)
    s.extra.append("expect_counter_max 1014 100000 RX_DROPPED")
    made.append(s.write(folder))

    # A reset of each domain alone in mid-traffic, an access just after
    probes = {"rx": (0x1, "1018", "-"), "tx": (0x2, "3004", "0000ffff"),
              "mem": (0x4, "1000", "00000001"), "dec": (0x8, "2000", "00002000")}
    for dom, (bit, addr, value) in probes.items():
        s = Scenario("reset_" + dom)
        s.strict = False
        setup(s)
        s.send_object(good)
        s.action("wait_quiet 2000")
        mid = [s.send_object(case_bytes("text_l6_m8.gz")[:8000], payload=800)[0] for _ in range(2)]
        s.loose_ids.update(mid)
        s.action("wait_frames 4")
        s.action("domain_reset %x 3 %s %s" % (bit, addr, value))
        s.action("wait_line")
        s.action("idle_ns 20000")
        if dom in ("mem", "dec"):
            s.extra.append("expect_event_any %d" % codes.EVT_FLUSH)
        # A cut object ends by rule 2 after a receive reset, and by the flush
        # event alone after a pipeline reset
        if dom == "rx":
            s.set("cut_status", codes.ST_FRAME_LOSS)
        if dom in ("mem", "dec"):
            s.set("cut_status", -2)
        # The PHY follows the board reset alone, so neither reset stops the
        # receive clock; the receive side reports the link again afterwards
        if dom in ("mem", "rx"):
            s.extra.append("expect_event_any %d" % codes.EVT_LINK_UP)
        for _ in range(2):
            s.send_object(case_bytes("text_l6_m8.gz")[:7000], payload=1484)
        made.append(s.write(folder))

    # A reset of rx, mem or dec alone with the next frame waiting on the line,
    # which starts in the first receive cycle after the reset ends, and a
    # register access sent right behind the release
    for dom, (bit, addr, value) in probes.items():
        if dom == "tx":
            continue
        s = Scenario("reset_%s_first_cycle" % dom)
        s.strict = dom == "rx"
        setup(s)
        s.send_object(good)
        s.action("wait_quiet 2000")
        s.action("line_hold_until " + dom)
        if dom == "rx":
            s.items.append({"link_up": True})
        else:
            s.items.append({"flush": True})
            s.extra.append("expect_event_any %d" % codes.EVT_FLUSH)
        if dom == "mem":
            s.items.append({"link_up": True})
        first = case_bytes("text_l6_m8.gz")[:7000]
        s.send_object(first, payload=1484)
        s.action("domain_reset %x 3 %s %s" % (bit, addr, value))
        s.send_object(good)
        made.append(s.write(folder))

    # A transmit reset while the card's PAUSE is requested: the frame being
    # sent may be cut, PAUSE is sent again once the reset ends, no data lost
    s = Scenario("reset_tx_pause", seg_min=128)
    setup(s, seg_min=128)
    s.set("honor_pause", 1)
    s.set("expect_pause", 1)
    s.action("reg_write 1104 00001000")
    s.action("reg_write 1108 00000800")
    s.action("reg_write 3004 00000010")
    s.action("host_hold 400")
    s.send_object(st.small_blocks(60000, 2, 54))
    s.action("wait_us 60")
    # PAUSE_QUANTA takes the transmit reset
    s.action("domain_reset 2 1 3004 0000ffff")
    s.send_object(good)
    made.append(s.write(folder))

    # Ring-level PAUSE with one stored-only object of 110 KB, which has no
    # segment after its start. The host holds its reads at first, so the
    # ring passes PAUSE_ON, and the level can fall below PAUSE_OFF, with a
    # PAUSE frame of pause time 0, only as the head lane reads on.
    s = Scenario("pause_object_over_threshold")
    setup(s)
    s.set("honor_pause", 1)
    s.set("expect_pause", 1)
    s.set("expect_pause_zero", 1)
    s.set("max_quiet_us", 3000)
    s.action("reg_write 1104 00008000")
    s.action("reg_write 1108 00004000")
    s.action("host_hold 600")
    s.send_object(st.stored_only(110000))
    s.send_object(case_bytes("fixed_only.gz"))
    s.send_object(good)
    made.append(s.write(folder))

    # Lane generations wrapping under a waiting read request. The false
    # starts of eight stored objects take the segment queue to its PAUSE mark
    # while the host is stopped. Once it reads again, the head lane takes the
    # reads and passes the other lanes' segments in quick succession. The last
    # stored block of each object carries no header, so the next object's
    # start is assigned while the head lane still reads and a request of its
    # lane can still be waiting in the link.
    s = Scenario("lane_generation_wrap", seg_min=128)
    s.gap_free = True
    setup(s, seg_min=128)
    s.set("honor_pause", 1)
    s.set("expect_pause", 1)
    s.set("expect_queue_pause", 1)
    s.set("rd_stall", 0)
    s.action("reg_write 3004 %08x" % 137)
    s.action("host_hold_pause 100")
    for k in range(8):
        s.send_object(st.stored_false_starts(12, 100 + k))
    made.append(s.write(folder))

    # Ring-level PAUSE released at a PAUSE_OFF below the level that the ring
    # keeps while the head lane waits for input. Thresholds below 4 KB read
    # back as 4 KB, and each phase must end with a PAUSE frame of pause time 0.
    s = Scenario("pause_release_low_off")
    setup(s)
    s.set("honor_pause", 1)
    s.set("expect_pause", 1)
    s.set("rd_stall", 0)
    s.set("level_reads", 2)
    for pause_off, quanta, release_us, size, seed in ((0, 100, 20, 90000, 95), (283, 250, 200, 130000, 96),
                                                       (2000, 400, 80, 110000, 97)):
        s.action("reg_write 1104 00008000")
        s.action("reg_read 1104 00008000 0")
        s.action("reg_write 1108 %08x" % pause_off)
        s.action("reg_read 1108 %08x 0" % max(pause_off, 4096))
        s.action("reg_write 3004 %08x" % quanta)
        s.action("host_hold_pause %d" % release_us)
        s.send_object(st.stored_only(size, seed))
        s.send_object(st.small_objects(1, 3000, seed)[0])
        s.action("wait_sent 3000")
        s.action("pause_released")
    for addr, value, stored in (("1104", 0xFFF, 0x1000), ("1108", 0x1000, 0x1000), ("1108", 0x1001, 0x1001)):
        s.action("reg_write %s %08x" % (addr, value))
        s.action("reg_read %s %08x 0" % (addr, stored))
    made.append(s.write(folder))

    # Host domain reset through host_rst_n, a command in the first cycle after
    s = Scenario("reset_host")
    s.strict = False
    setup(s)
    mid = [s.send_object(case_bytes("text_l6_m8.gz")[:9000], payload=900)[0] for _ in range(2)]
    s.loose_ids.update(mid)
    s.action("wait_frames 3")
    s.action("host_reset 2")
    s.action("wait_line")
    s.action("wait_quiet 2000")
    s.send_object(good)
    made.append(s.write(folder))

    # Ring above a low PAUSE threshold: the card sends PAUSE frames
    s = Scenario("pause_frames")
    setup(s)
    s.set("expect_pause", 1)
    s.action("reg_write 1104 00002000")
    s.action("reg_write 1108 00001000")
    for n in ("text_l6_m8.gz", "hexdump_l6_m9.gz"):
        s.send_object(case_bytes(n), payload=1484)
    made.append(s.write(folder))

    # Netlist smoke run: little traffic, since a netlist simulates slowly
    s = Scenario("gate_smoke")
    setup(s)
    s.set("background_reads", 0)
    s.set("max_quiet_us", 600)
    s.send_object(case_bytes("one_byte.gz"))
    s.send_object(case_bytes("empty.gz"))
    s.send_object(case_bytes("header_fields.gz"), payload=1000)
    made.append(s.write(folder))

    # Settings written before a reset of each domain alone keep their values:
    # MAC_ADDR_LO, MAC_ADDR_HI and OBJECT_TIMEOUT follow the register reset
    # only, which no DOMAIN_RESET bit and no host reset asserts
    s = Scenario("registers_keep_settings")
    s.strict = False
    setup(s)
    settings = (("1000", "a1b2c3d4"), ("1004", "00000e0f"), ("1008", "00054321"))
    for addr, value in settings:
        s.action("reg_write %s %s" % (addr, value))
    for bit in (0x1, 0x2, 0x8, 0x4):
        s.action("reg_write 0008 %08x" % bit)
        s.action("wait_us 3")
        s.action("reg_write 0008 00000000")
        s.action("wait_status_clear 1e")
        for addr, value in settings:
            s.action("reg_read %s %s 0" % (addr, value))
    s.action("host_reset 2")
    for addr, value in settings:
        s.action("reg_read %s %s 0" % (addr, value))
    made.append(s.write(folder))

    # PHY management: clause 22 write and read, a missing PHY, a command
    # during a frame, and a frame across a decode pipeline flush
    s = Scenario("mdio_management")
    s.strict = False
    setup(s)
    s.action("mdio_write 01 04 1de1")
    s.action("mdio_read 01 04 1de1 0")
    s.action("mdio_read 01 02 0141 0")
    s.action("mdio_read 01 03 0dd1 0")
    s.action("mdio_read 07 02 - 1")
    s.action("mdio_busy_write 01 09 0300 0f00")
    s.action("mdio_read 01 09 0300 0")
    s.send_object(good)
    s.extra.append("expect_phy_reg 4 1de1")
    s.extra.append("expect_phy_reg 9 0300")
    made.append(s.write(folder))

    # Register reads of a domain held in reset
    s = Scenario("registers_in_reset")
    setup(s)
    s.action("reg_write 0008 00000004")
    # A memory reset flushes the pipeline; the PHY and its link stay up
    s.items.append({"flush": True})
    s.items.append({"link_up": True})
    s.action("wait_us 2")
    s.action("reg_read 1000 - 1")
    s.action("reg_read 100c - 1")
    s.action("reg_read 0000 43484a31 0")
    s.action("reg_write 0008 0000000c")
    s.action("wait_us 2")
    s.action("reg_read 2000 - 1")
    s.action("reg_read 3004 0000ffff 0")
    s.action("reg_write 0008 00000000")
    s.action("wait_status_clear 1e")
    s.action("reg_read 1000 00000001 0")
    s.action("reg_read 2000 00002000 0")
    s.action("wait_init")
    s.send_object(good)
    made.append(s.write(folder))

    # Command bursts from a host with registered pins, which launches a word
    # at every edge after one at which it captured host_txe_n low: 40
    # commands from power-up, then 24 right behind a decode reset. Some write
    # data look like commands, so a data word taken as a command shows at once.
    s = Scenario("host_write_window")
    s.strict = False
    s.set("host_registered", 1)
    s.set("host_turnaround", 1)
    s.set("background_reads", 0)
    values = (0x00000000, 0x00000001, 0x0000007f, 0x00000080, 0x00000081, 0x000025e6, 0x00007588,
              0x10000000, 0x20002000, 0xab00ffff, 0x00ffffff, 0x00001000, 0x00002000)
    s.action("reg_read 0000 43484a31 0")
    for value in values:
        s.action("reg_write 2000 %08x" % value)
        s.action("reg_read 2000 %08x 0" % max(value & 0xffffff, 128))
        s.action("reg_read 0000 43484a31 0")
    s.action("wait_init")

    # PAUSE_QUANTA stays reachable while the decode pipeline is in reset
    s.action("reg_write 0008 00000008")
    quanta = (0x10002000, 0x00000001, 0x20000008, 0x0001ffff, 0x12345678, 0x0000ffff)
    others = (("0000", "43484a31"), ("0008", "00000008"), ("0004", "00010000"))
    for k, value in enumerate(quanta):
        s.action("reg_read 000c - 0")
        s.action("reg_write 3004 %08x" % value)
        s.action("reg_read 3004 %08x 0" % (value & 0xffff))
        s.action("reg_read %s %s 0" % others[k % 3])
    s.action("wait_us 20")
    s.action("reg_write 0008 00000000")
    s.action("wait_status_clear 04")
    s.action("reg_read 2000 00002000 0")
    s.action("reg_read 3004 0000ffff 0")
    made.append(s.write(folder))

    made += build_review(folder, long_mode)
    made += build_decode_faults(folder)
    made += build_cuts(folder)
    if long_mode:
        made += build_long(folder)
    return made


# ----------------------------------------------------------------------------
# Review-table cases
# ----------------------------------------------------------------------------
def build_review(folder, long_mode):
    """Each builder makes its streams only when its scenario is written."""
    made = []
    for name, builder in review_scenarios(long_mode):
        if ONLY and name not in ONLY:
            continue
        s = builder(Scenario(name))
        s.gap_free = True
        made.append(s.write(folder))
    return made


def review_scenarios(long_mode):
    good = case_bytes("one_byte.gz")

    # M1: one head segment passes 40 false segments, so the table wraps.
    # The headers are 600 bytes apart, so the two decoder threads settle
    # each before the next arrives at 2 bytes a cycle and no pass is lost.
    def false_run_table_full(s):
        s.seg_min = 128
        setup(s, seg_min=128)
        s.send_object(st.false_run_blocks(40, 600))
        s.send_object(good)
        return s

    # The same run inside one stored block, whose starts the head lane
    # passes inside the block, then 100 headers in a final stored block of 38 KB, each followed by
    # an ordinary object
    def false_run_one_block(s):
        s.seg_min = 128
        setup(s, seg_min=128)
        s.send_object(st.false_run(40, 400))
        s.send_object(st.small_blocks(8000, 8, 42))
        s.send_object(st.false_run(100, 380, 41, final=True))
        s.send_object(good)
        return s

    # M4: commit ends the object on an error while its segments still arrive
    def error_late_segments(s):
        s.seg_min = 1024
        setup(s, seg_min=1024)
        s.send_object(st.late_error())
        s.send_object(st.late_error(30, 1200, 61), payload=700)
        s.send_object(good)
        return s

    # S2: the card's own PAUSE holds the sender for longer than the timeout
    def pause_hold_timeout(s):
        s.seg_min = 1024
        s.object_timeout = 4000
        setup(s, seg_min=1024, timeout=4000)
        s.set("honor_pause", 1)
        s.set("expect_pause", 1)
        s.action("reg_write 1104 00003000")
        s.action("reg_write 1108 00001000")
        s.action("host_hold 300")
        s.send_object(st.small_blocks(150000, 4))
        s.send_object(good)
        return s

    # B3: a ring backlog, then stored data that its head lane reads at full rate
    def ring_backlog_stored(s):
        s.seg_min = 256
        setup(s, seg_min=256)
        s.action("host_hold 1500")
        for name in ("stored_gzip_inside.gz", "stored_heavy.gz") * 3:
            s.send_object(case_bytes(name))
        return s

    # B4: a gzip file stored inside gzip, rereads bounded, no frame lost
    def stored_gzip_inside(s):
        setup(s)
        data = st.gzip_inside(300000)
        s.action("host_hold 800")
        for _ in range(2):
            s.send_object(data)
        # Rereads approach the input at worst, so lanes read at most twice it
        s.extra.append("expect_counter_max 110c %d READ_BYTES" % (2 * 2 * len(data) + 8192))
        return s

    # M5, M6: lanes right behind the frontier on stored and short dynamic
    # blocks, with unwritten ring words holding stale data
    def lane_read_at_frontier(s):
        s.seg_min = 1024
        setup(s, seg_min=1024)
        s.set("sdram_fill", 1)
        for name in ("stored_heavy.gz", "stored_only.gz", "text_l6_m8.gz"):
            s.send_object(case_bytes(name), payload=1484)
        return s

    def dma_scan_after_write(s):
        s.seg_min = 128
        setup(s, seg_min=128)
        s.set("sdram_fill", 1)
        for name in ("stored_only.gz", "stored_heavy.gz"):
            s.send_object(case_bytes(name), payload=333)
        s.send_object(st.small_blocks(60000, 2), payload=200)
        s.action("host_hold 300")
        s.send_object(st.mixed_targets(40, 81), payload=1484)
        return s

    # M7, M9: hits and passes 150 to 400 bytes apart, with slow searches
    def adjacent_targets(s):
        s.seg_min = 128
        setup(s, seg_min=128)
        s.send_object(st.mixed_targets(60))
        s.send_object(st.small_blocks(40000, 1, 51))
        s.action("wait_frames 30")
        s.action("host_hold 150")
        s.send_object(st.mixed_targets(60, 82))
        return s

    # M2, M8: the table full of one object's segments, the rest queued when
    # the object's end arrives, and the first queued start changing
    def queued_at_object_end(s):
        s.seg_min = 128
        setup(s, seg_min=128)
        s.action("host_hold 700")
        s.send_object(st.small_blocks(150000, 1, 52))
        s.send_object(st.mixed_targets(50, 83))
        s.send_object(good)
        return s

    def queue_first_entry(s):
        s.seg_min = 128
        setup(s, seg_min=128)
        s.send_object(st.small_blocks(80000, 1, 53))
        s.action("wait_frames 4")
        s.action("host_hold 200")
        s.action("wait_us 400")
        s.action("host_hold 200")
        s.send_object(st.false_run_blocks(60, 300, 46))
        s.send_object(st.mixed_targets(40, 84))
        return s

    # M3, M10: passes whose squash meets the pass handshake or an assignment
    def pass_squash_race(s):
        s.seg_min = 128
        setup(s, seg_min=128)
        for seed in (85, 86, 87):
            s.send_object(st.mixed_targets(50, seed))
        return s

    def squash_on_assign(s):
        s.seg_min = 128
        setup(s, seg_min=128)
        s.send_object(st.false_run_blocks(60, 300, 47))
        s.send_object(st.mixed_targets(50, 88))
        s.action("host_hold 100")
        s.send_object(st.false_run_blocks(60, 400, 48))
        return s

    # S1: the host stops reading during a stream of 1 KB objects. CI holds
    # it for 3 ms, which already takes the queue past 3/4 (about 1.7 ms of
    # such objects); the long run holds it for the full 20 ms
    def host_stall(hold_us, count):
        def builder(s):
            setup(s)
            s.set("honor_pause", 1)
            s.set("expect_pause", 1)
            s.set("expect_queue_pause", 1)
            s.set("max_quiet_us", hold_us + 20000)
            s.action("host_hold %d" % hold_us)
            for obj in st.small_objects(count, 1000):
                s.send_object(obj)
            return s
        return builder

    scenarios = [
        ("seg_false_run_table_full", false_run_table_full),
        ("seg_false_run_one_block", false_run_one_block),
        ("seg_error_late_segments", error_late_segments),
        ("pause_hold_timeout", pause_hold_timeout),
        ("ring_backlog_stored", ring_backlog_stored),
        ("stored_gzip_inside", stored_gzip_inside),
        ("lane_read_at_frontier", lane_read_at_frontier),
        ("dma_scan_after_write", dma_scan_after_write),
        ("seg_adjacent_targets", adjacent_targets),
        ("seg_queued_at_object_end", queued_at_object_end),
        ("seg_queue_first_entry", queue_first_entry),
        ("seg_pass_squash_race", pass_squash_race),
        ("seg_squash_on_assign", squash_on_assign),
        ("host_stall_small_objects", host_stall(3000, 420)),
    ]
    if long_mode:
        scenarios.append(("host_stall_small_objects_20ms", host_stall(20000, 2600)))
    return scenarios


# ----------------------------------------------------------------------------
# Cut objects and code-length codes
# ----------------------------------------------------------------------------
def build_decode_faults(folder):
    """Each builder returns what Specification Section 6 gives for its cut
    objects, as (object id, status, delivered bytes, bit offset), and the
    model must agree before the scenario is written."""
    made = []
    for name, builder in decode_fault_scenarios():
        if ONLY and name not in ONLY:
            continue
        s = Scenario(name)
        wanted = builder(s)
        framing = cm.run_framing(s.items, object_timeout=s.object_timeout)
        card = cm.run_card(framing.objects, seg_min=s.seg_min, scan_bytes_per_cycle=LINE_SCAN_BYTES)
        results = {res.id: res for res in card.objects}
        for obj_id, status, output, offset in wanted:
            res = results[obj_id]
            if (res.status, res.output, res.error_offset) != (status, output, offset):
                raise SystemExit("%s: the model ends object %08x with status 0x%02x after %d bytes at bit %d, "
                                 "expected 0x%02x after %d bytes at bit %d"
                                 % (name, obj_id, res.status, res.delivered, res.error_offset,
                                    status, len(output), offset))
        s.extra.append("expect_counter 2020 %d BYTES_COMMITTED" % sum(res.committed for res in card.objects))
        made.append(s.write(folder))
    return made


def next_object_position(s):
    """Stream byte position at which the next object sent will start."""
    framing = cm.run_framing(s.items, object_timeout=s.object_timeout)
    position = 0
    for obj in framing.objects:
        position = ((position + 3) & ~3) + len(obj.data)
    return (position + 3) & ~3


def decode_fault_scenarios():
    good = case_bytes("one_byte.gz")
    member = st.stored_member(600)
    stored = member[st.STORED_DATA_START:st.STORED_DATA_START + 600]

    def stored_cut(oid, size, status):
        return (oid, status, stored[:size - st.STORED_DATA_START], 8 * size)

    # Cut length, 90 to 153 bytes, whose end falls on the given byte of a
    # 64-byte burst
    def burst_cut(s, end, low=90):
        return low + (end - next_object_position(s) - low) % 64

    # One-frame objects cut inside stored data, each followed on the wire by
    # the next, whose first bytes are 1f 8b 08. The ends cover every byte of
    # a word at a burst end and in mid-burst, and the last cuts come after
    # many stored words.
    def stored_one_frame(s):
        setup(s)
        wanted = []

        def cut(size):
            oid = s.new_id()
            s.send_object(member[:size], obj_id=oid)
            wanted.append(stored_cut(oid, size, codes.ST_TRUNCATED))

        cut(100)
        for end in (60, 61, 62, 63, 0, 1, 2, 3, 4, 5, 6, 7, 30, 31, 33, 34):
            cut(burst_cut(s, end))
        for size in (300, 413, 526, 575):
            cut(size)
        s.send_object(good)
        return wanted

    # The same cuts where framing ends the object: the timeout, a frame at a
    # wrong offset, and the next object's FIRST frame
    def stored_framing(s):
        s.object_timeout = 4000
        setup(s, timeout=4000)
        wanted = []
        for mode in ("timeout", "offset", "first"):
            for end in (62, 63, 0, 1):
                size = burst_cut(s, end)
                oid = s.new_id()
                frames = cm.object_frames(oid, member, size)
                s.raw_frame(frames[0].to_bytes())
                if mode == "timeout":
                    s.idle_cycles(4000)
                elif mode == "offset":
                    s.raw_frame(frames[2].to_bytes())
                wanted.append(stored_cut(oid, size, codes.ST_FRAME_LOSS))
        s.send_object(good)
        return wanted

    # Huffman members cut at a symbol start on a multiple of 4 bytes. After a
    # fixed block comes an object that starts with 0x63, the fixed code of
    # symbol 286. The dynamic blocks give one literal each code length, their
    # cuts are at codes of 8 to 15 bits, and the next object starts with
    # 1f 8b, with ff 3f (a 15-bit literal) or with ff 7f (symbol 256).
    def long_code(s):
        setup(s)
        wanted = []
        fixed = st.fixed_member()
        starts = [(p, count) for p, width, count in fixed.symbols if p % 32 == 0 and p > 200]
        for position, count in starts[::max(1, len(starts) // 6)][:6]:
            oid = s.new_id()
            s.send_object(fixed.member()[:position // 8], obj_id=oid)
            wanted.append((oid, codes.ST_TRUNCATED, bytes(fixed.output[:count]), position))
            s.send_object(bytes.fromhex("63") + b" past the cut")
        dynamic = st.long_code_member()
        followers = [None, bytes.fromhex("ff3f"), bytes.fromhex("ff7f")]
        for width in range(8, 16):
            position, count = next((p, c) for p, w, c in dynamic.symbols if p % 32 == 0 and w == width)
            oid = s.new_id()
            s.send_object(dynamic.member()[:position // 8], obj_id=oid)
            wanted.append((oid, codes.ST_TRUNCATED, bytes(dynamic.output[:count]), position))
            follower = followers[width % 3]
            if follower:
                s.send_object(follower + b" past the cut")
        s.send_object(good)
        return wanted

    # Dynamic headers whose code-length code has a 1-bit code, each block
    # far enough from the last to be a segment at SEG_MIN 128
    def one_bit_cl(s):
        s.seg_min = 128
        s.gap_free = True
        # Seed 4 starts the registers at random values under which a first
        # code of length 1 that the setup unit fails to load is not 0
        s.set("seed", 4)
        setup(s, seg_min=128)
        blocks = 0
        for count, size, seed in ((12, 300, 93), (8, 420, 95)):
            data, starts = st.one_bit_cl_member(count, size, seed)
            accepted = [p for p in starts if cm.validate(data, p)[0]]
            if accepted != starts:
                raise SystemExit("one_bit_code_length_code: the model rejects a header at bits %s"
                                 % sorted(set(starts) - set(accepted)))
            blocks += count
            s.send_object(data)
        s.send_object(good)
        framing = cm.run_framing(s.items, object_timeout=s.object_timeout)
        scanned = cm.scan([obj.data for obj in framing.objects], s.seg_min, bytes_per_cycle=LINE_SCAN_BYTES)
        if scanned.validated != blocks:
            raise SystemExit("one_bit_code_length_code: the model validates %d headers of %d"
                             % (scanned.validated, blocks))
        s.extra.append("expect_counter 2018 %d VALIDATED" % scanned.validated)
        return []

    return [
        ("truncated_stored_data", stored_one_frame),
        ("truncated_stored_data_framing", stored_framing),
        ("truncated_long_code", long_code),
        ("one_bit_code_length_code", one_bit_cl),
    ]
# Host resets, flushes, register crossings and LEDs
# ----------------------------------------------------------------------------
ANSWER_CYCLES = 32     # bound on an access to a domain in reset, host_clk cycles


def text_objects(count, seed):
    """count gzip objects of 2 to 8 KB of text, sizes and levels at random."""
    rng = random.Random(seed)
    return [st.gz(st.text(int(rng.randrange(2000, 8000) * 2.7), seed * 1009 + k), rng.choice([1, 6, 9]))
            for k in range(count)]


def build_cuts(folder):
    made = []

    # Host resets of 50 ns to 2 us, each while the host reads a DATA packet
    s = Scenario("reset_host_mid_packet")
    s.strict = False
    setup(s)
    s.set("cut_rules", 1)
    for k, length in enumerate((0.05, 0.4, 1.0, 2.0)):
        for obj in text_objects(6, 90 + k):
            s.send_object(obj)
        s.action("wait_us 80")
        s.action("host_reset_in_data %g" % length)
    for obj in text_objects(4, 99):
        s.send_object(obj)
    s.action("wait_line")
    made.append(s.write(folder))

    # Flushes while the host reads with rd_n high on 60 % of cycles, with the
    # bridge past the end of the object at the pins or still inside it
    runs = {
        "flush_host_stall": [("4", "ahead", 1), ("4", "within", 2.5), ("4", "ahead", 5), ("4", "within", 1.5)],
        "flush_host_stall_dec": [("8", "ahead", 1.5), ("8", "within", 3), ("8", "ahead", 5), ("pllc", "ahead", 2)],
    }
    for name, points in runs.items():
        s = Scenario(name)
        s.strict = False
        setup(s)
        s.set("cut_rules", 1)
        s.set("rd_stall", 0.6)
        s.set("honor_pause", 1)
        for k, (source, where, hold) in enumerate(points):
            for obj in text_objects(8, 110 + k):
                s.send_object(obj)
            s.action("wait_us 150")
            s.action("flush_at %s %s %g" % (source, where, hold))
        for obj in text_objects(4, 119):
            s.send_object(obj)
        s.action("wait_line")
        s.extra.append("expect_event_any %d" % codes.EVT_FLUSH)
        made.append(s.write(folder))

    # Register accesses while dec, mem or PLL C alone holds the pipeline in
    # reset, each alone with the host reading continuously, then every mem
    # register once the reset has ended
    s = Scenario("register_access_in_dec_reset")
    s.strict = False
    setup(s)
    s.set("rd_stall", 0)
    s.set("background_reads", 0)
    during = (("1100", "00000000", -1), ("1000", "00000001", -1), ("1104", "00c00000", -1),
              ("100c", "00000000", -1), ("2000", "00002000", -1), ("2004", "00000000", -1),
              ("3004", "0000ffff", 0), ("0000", "43484a31", 0))
    after = (("1000", "00000001"), ("1004", "00000200"), ("1008", "000208d5"), ("100c", "00000000"),
             ("1010", "00000000"), ("1014", "00000000"), ("1018", "00000001"), ("101c", "00000000"),
             ("1020", "00000000"), ("1024", "00000000"), ("1028", "00000000"), ("102c", "00000000"),
             ("1100", "00000000"), ("1104", "00c00000"), ("1108", "00800000"), ("110c", "00000000"),
             ("1110", "00000000"), ("2000", "00002000"), ("3004", "0000ffff"))
    for source in ("8", "4", "pllc"):
        s.action("pll_dec_lock 0" if source == "pllc" else "domain_write " + source)
        s.action("wait_us 2")
        for addr, value, status in during:
            s.action("reg_read_within %s %s %d %d" % (addr, value, status, ANSWER_CYCLES))
        s.action("pll_dec_lock 1" if source == "pllc" else "domain_write 0")
        s.action("wait_us 5")
        for addr, value in after:
            s.action("reg_read_within %s %s 0 0" % (addr, value))
    made.append(s.write(folder))

    # LED pins before, during and after each DOMAIN_RESET bit and PLL C
    # unlock: link up, PLLs locked, no PAUSE, and led[3] for the decode
    # pipeline reset (the link LED is not judged during a receive reset)
    s = Scenario("led_pipeline_reset")
    s.strict = False
    setup(s)
    s.set("background_reads", 0)
    s.action("led_expect 3 f 2")
    for source, value, mask in (("1", "2", "e"), ("2", "3", "f"), ("4", "b", "f"), ("8", "b", "f"),
                                ("c", "b", "f"), ("pllc", "9", "f")):
        s.action("pll_dec_lock 0" if source == "pllc" else "domain_write " + source)
        s.action("led_expect %s %s 3" % (value, mask))
        s.action("pll_dec_lock 1" if source == "pllc" else "domain_write 0")
        s.action("wait_status_clear 1e")
        s.action("wait_us 5")
        s.action("led_expect 3 f 2")
    s.send_object(case_bytes("one_byte.gz"))
    made.append(s.write(folder))
    return made


def build_long(folder):
    """Rate runs on the large corpora that tests/gen/make_cases.py --large
    writes into build/cases, one object each at full line rate."""
    made = []
    if ONLY and not any(name.startswith("rate_") for name in ONLY):
        return made
    corpora = sorted(glob.glob(os.path.join(ROOT, "build", "cases", "*.gz")))
    if not corpora:
        raise SystemExit("no large corpora in build/cases: run tests/gen/make_cases.py --large build/cases")
    for path in corpora:
        s = Scenario("rate_" + os.path.splitext(os.path.basename(path))[0])
        setup(s)
        s.set("rate", 1)
        s.set("background_reads", 0)
        s.set("max_quiet_us", 400000)
        s.send_object(open(path, "rb").read(), payload=1484)
        made.append(s.write(folder))
    return made


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("folder")
    ap.add_argument("--long", action="store_true")
    ap.add_argument("--seed", type=int, default=5)
    ap.add_argument("--only", nargs="*", default=[], help="write only these scenarios")
    args = ap.parse_args()
    ONLY.update(args.only)
    os.makedirs(args.folder, exist_ok=True)
    for path in glob.glob(os.path.join(args.folder, "*.txt")):
        os.remove(path)
    made = build(args.folder, random.Random(args.seed), args.long)
    for path, n in made:
        if path:
            print("%-60s %d objects" % (os.path.relpath(path), n))
    missing = ONLY - {os.path.splitext(os.path.basename(p))[0] for p, _ in made if p}
    if missing:
        raise SystemExit("no such scenario: " + " ".join(sorted(missing)))


if __name__ == "__main__":
    main()
