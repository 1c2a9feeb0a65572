#!/usr/bin/env python3
# ============================================================================
# listed_misses.py : count failures that known_failures.txt lists
# ============================================================================

import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def main():
    listed = {}
    for line in open(os.path.join(HERE, "known_failures.txt")):
        if line.strip() and not line.startswith("#"):
            name, reason = line.split(None, 1)
            listed[name] = reason.strip()

    found = set()
    for path in sys.argv[1:]:
        if not os.path.isfile(path):
            continue
        for line in open(path, errors="replace"):
            m = re.match(r"\s*FAIL ([^:\s]+):", line)
            if m and m.group(1) in listed:
                found.add(m.group(1))

    for name in sorted(found):
        print(f"listed miss: {name}: {listed[name]}", file=sys.stderr)
    print(len(found))
    return 0


if __name__ == "__main__":
    sys.exit(main())
