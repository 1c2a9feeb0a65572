#!/usr/bin/env python3
# ============================================================================
# make_pause_cases.py : object timeout held by the card's own PAUSE
# ============================================================================
"""Runs in the format of make_mac_cases.py. While pause_active is asserted
the object timer stays at zero (Specification, Section 8.3), so an object
whose sender is held by PAUSE for many timeouts still completes."""

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import make_mac_cases as mac_cases  # noqa: E402

TIMEOUT = 3000        # mem_clk cycles, 22.5 us


def build():
    text = mac_cases.data("text_l6_m8.gz")
    one = mac_cases.data("one_byte.gz")

    # Four timeouts under PAUSE, then frames within half a timeout of the
    # release, which finds the timer at zero again
    r = mac_cases.Run("pause_holds_timeout", timeout=TIMEOUT)
    r.lines.append("reg_write 008 %08x" % TIMEOUT)
    frames = mac_cases.cm.object_frames(0x4D0AA001, text[:1200], 200)
    for frame in frames[:2]:
        r.raw(frame.to_bytes())
    r.lines.append("pause 1")
    r.idle(4 * TIMEOUT)
    r.items[-1]["paused"] = True
    r.lines.append("pause 0")
    r.items.append({"idle": TIMEOUT // 2})
    r.lines.append("idle_ns %d" % int(TIMEOUT // 2 * mac_cases.MEM_NS))
    for frame in frames[2:]:
        r.raw(frame.to_bytes())

    # The same wait without PAUSE cuts the object
    frames = mac_cases.cm.object_frames(0x4D0AA002, text[:1200], 200)
    for frame in frames[:2]:
        r.raw(frame.to_bytes())
    r.idle(4 * TIMEOUT)
    for frame in frames[2:]:
        r.raw(frame.to_bytes())
    r.obj(one)
    return [r]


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
