#!/usr/bin/env python3
# ============================================================================
# check_coverage.py : RTL line coverage from verilator_coverage output
# ============================================================================
"""Reads the folder that `verilator_coverage --annotate` writes and reports
line coverage for every file under the RTL folder. A line with a coverage
point counts as covered when its count is at least one. Exits non-zero
below the target, when no line was found, or when an RTL file with
procedural blocks (always, initial) has no annotation, which happens when
the build leaves it out. Verilator gives continuous assignments no line
points, so files of declarations, instances and assignments alone get no
annotation and count no lines."""

import argparse
import os
import re
import sys

POINT = re.compile(r"^([ %~+-])(\d{6})\s")
STATEMENT = re.compile(r"\b(always|always_ff|always_comb|always_latch|initial)\b")


def scan(path):
    covered = total = 0
    with open(path, errors="replace") as f:
        for line in f:
            m = POINT.match(line)
            if not m:
                continue
            total += 1
            if m.group(1) != "%" and int(m.group(2)) > 0:
                covered += 1
    return covered, total


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("annotated")
    ap.add_argument("rtl")
    ap.add_argument("--target", type=float, default=90.0)
    args = ap.parse_args()

    rtl_files = {}
    for root, _, files in os.walk(args.rtl):
        for name in files:
            if name.endswith(".sv"):
                rtl_files[name] = os.path.join(root, name)

    rows, all_cov, all_tot, missing = [], 0, 0, []
    for name in sorted(rtl_files):
        path = os.path.join(args.annotated, name)
        if not os.path.exists(path):
            code = re.sub(r"//.*", "", open(rtl_files[name], errors="replace").read())
            if not STATEMENT.search(code):
                rows.append((name, 0, 0, "no procedural blocks"))
            else:
                rows.append((name, 0, 0, "not annotated"))
                missing.append(name)
            continue
        cov, tot = scan(path)
        all_cov += cov
        all_tot += tot
        rows.append((name, cov, tot, "%.1f%%" % (100.0 * cov / tot) if tot else "no points"))

    print("%-28s %8s %8s  %s" % ("file", "covered", "lines", "coverage"))
    for name, cov, tot, pct in rows:
        print("%-28s %8d %8d  %s" % (name, cov, tot, pct))
    if all_tot == 0:
        print("FAIL no coverage points found")
        return 1
    if missing:
        print("FAIL no annotation for %s" % ", ".join(missing))
        return 1
    pct = 100.0 * all_cov / all_tot
    verdict = "PASS" if pct >= args.target else "FAIL"
    print("%s RTL line coverage %.1f%% (%d of %d), target %.0f%%" % (verdict, pct, all_cov, all_tot, args.target))
    return 0 if pct >= args.target else 1


if __name__ == "__main__":
    sys.exit(main())
