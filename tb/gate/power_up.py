#!/usr/bin/env python3
# ============================================================================
# power_up.py : configuration power-up values for the four-state run
# ============================================================================
"""Gives every register of an elaborated netlist that has an asynchronous
reset or set, and no initial value of its own, an initial value equal to
that reset value. Configuration of the device loads each such flip-flop
with its set/reset value, so this is the state the card starts in.
Registers with neither a reset nor an initial value are left unknown."""

import re
import sys

ALWAYS = re.compile(r"^\s*always @\(posedge [^,]+, (?:posedge|negedge) (.+)\)\s*$")
RESET = re.compile(r"^\s*if \((.+)\) (\\\S+ |[A-Za-z_][\w$]*)\s*(\[[^\]]+\])?\s*<= "
                   r"(\d+'[hdb][0-9a-fA-F_]+);\s*$")
DECLARED = re.compile(r"^\s*reg (?:(?:signed )?\[[^\]]+\] )?(\\\S+ |[A-Za-z_][\w$]*)\s*=")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: power_up.py elaborated.v out.v")
    lines = open(sys.argv[1]).read().split("\n")
    out, pending, declared = [], [], set()
    added = skipped = 0

    for index, line in enumerate(lines):
        m = DECLARED.match(line)
        if m:
            declared.add(m.group(1).strip())

        if line.startswith("endmodule"):
            out.extend(pending)
            pending, declared = [], set()

        out.append(line)

        m = ALWAYS.match(line)
        if not m or index + 1 >= len(lines):
            continue
        reset = RESET.match(lines[index + 1])
        if not reset:
            skipped += 1
            continue
        name, select, value = reset.group(2).strip(), reset.group(3) or "", reset.group(4)
        if name in declared:
            continue
        target = name + (" " if name.startswith("\\") else "") + select
        pending.append("  initial %s = %s;" % (target, value))
        added += 1

    open(sys.argv[2], "w").write("\n".join(out))
    print("%d power-up values added, %d reset branches not a constant" % (added, skipped))
    return 0


if __name__ == "__main__":
    sys.exit(main())
