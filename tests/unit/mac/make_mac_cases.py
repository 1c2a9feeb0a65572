#!/usr/bin/env python3
# ============================================================================
# make_mac_cases.py : receive MAC and framing runs, expected by the model
# ============================================================================
"""Each run is a list of line actions (frames, idle time, a cable pull) and
the staged objects and events that the model's framing expects."""

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
import cheju_model as cm  # noqa: E402
from cheju_model import codes  # noqa: E402

MEM_NS = 7.5
CASES = os.path.join(ROOT, "tests", "cases")


class Run:
    def __init__(self, name, timeout=133333):
        self.name = name
        self.timeout = timeout
        # Power-up is a reset of the memory domain, so framing starts as after
        # a flush (the flush event itself is the host bridge's)
        self.items = [{"flush": True}, {"link_up": True}]
        self.lines = ["run " + name]
        self.next_id = 0x4D000000 + len(name) * 0x1000

    def obj(self, data, payload=1484, lose=(), bad=(), zlib_wrapper=False):
        self.next_id += 1
        for k, f in enumerate(cm.object_frames(self.next_id, data, payload, zlib_wrapper)):
            raw = f.to_bytes(bad_fcs=k in bad)
            self.items.append({"frame": raw, "lost": k in lose})
            if k not in lose:
                self.lines.append("frame " + raw.hex())

    def raw(self, raw):
        self.items.append({"frame": raw})
        self.lines.append("frame " + raw.hex())

    def idle(self, cycles):
        self.items.append({"idle": cycles})
        self.lines.append("idle_ns %d" % int(cycles * MEM_NS * 1.1 + 10000))

    def finish(self):
        fr = cm.run_framing(self.items, object_timeout=self.timeout)
        out = list(self.lines)
        for entry in fr.entries:
            if entry[0] == "object":
                o = entry[1]
                out.append("expect_obj %d %d %d %s" % (o.id, int(o.zlib), o.status, o.data.hex() or "-"))
            elif entry[0] == "event" and entry[1] != codes.EVT_FLUSH:
                out.append("expect_event %d %d" % (entry[1], entry[2]))
        for name, value in sorted(fr.counters.items()):
            out.append("expect_counter %s %d" % (name, value))
        out.append("end")
        return out


def data(name):
    return open(os.path.join(CASES, name), "rb").read()


def build():
    runs = []
    text = data("text_l6_m8.gz")
    one = data("one_byte.gz")

    r = Run("objects")
    for payload in (1484, 700, 64, 1):
        r.obj(text[:9000] if payload > 1 else text[:300], payload)
    r.obj(data("empty.gz"))
    r.obj(one)
    r.obj(data("zlib_l6.zz")[:5000], 1000, zlib_wrapper=True)
    runs.append(r)

    r = Run("lost_and_bad_frames")
    r.obj(text[:6000], 1000, lose={0})
    r.obj(one)
    r.obj(text[:6000], 1000, lose={3})
    r.obj(one)
    r.obj(text[:6000], 1000, lose={5})
    r.obj(one)
    r.obj(text[:6000], 1000, bad={2})
    r.obj(one)
    runs.append(r)

    r = Run("filtered_frames")
    for field, value in (("destination", bytes.fromhex("020000000009")), ("ethertype", 0x0800),
                         ("version", 3), ("length", 1480)):
        f = cm.object_frames(0x99, one, 1484)[0]
        setattr(f, field, value)
        r.raw(f.to_bytes())
    r.obj(one)
    runs.append(r)

    r = Run("idle_timeout", timeout=3000)
    r.lines.append("reg_write 008 %08x" % 3000)
    r.obj(text[:6000], 1000, lose={4, 5})
    r.idle(3000)
    r.obj(one)
    runs.append(r)

    r = Run("cable_pull")
    r.obj(one)
    frames = cm.object_frames(0x4D0FF001, text[:6000], 1000)
    for fr in frames[:2]:
        r.raw(fr.to_bytes())
    r.items.append({"frame": frames[2].to_bytes(), "lost": True})
    r.lines.append("cable_pull_next_frame 15 " + frames[2].to_bytes().hex())
    r.items.append({"link_down": True})
    r.items.append({"link_up": True})
    for fr in frames[3:]:
        r.raw(fr.to_bytes())
    r.obj(one)
    runs.append(r)
    return runs


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("out")
    args = ap.parse_args()
    with open(args.out, "w") as f:
        for r in build():
            f.write("\n".join(r.finish()) + "\n")
    print("written %s" % args.out)


if __name__ == "__main__":
    main()
