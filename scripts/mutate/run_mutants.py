#!/usr/bin/env python3
# ============================================================================
# run_mutants.py : apply each planted bug to a copy and run its checks
# ============================================================================
"""For every row of the table: copy the tree under build/, apply the row,
build it, and run the checks that should catch it. Each check is first run
on the unchanged copy. A row is caught when a test that passed there fails
or does not run on the changed copy (for the pin check, when it exits
non-zero after passing). Every row must be caught; a row whose line is gone
or that does not build is reported so that it can be retired from the
table, and also fails the run."""

import argparse
import csv
import glob
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
TABLE = os.path.join(ROOT, "scripts", "mutate", "table.csv")
WORK = os.path.join(ROOT, "build", "verif", "mutate")
COPY_DIRS = ["rtl", "constr", "tb", "tests", "scripts", "model", "flow", "doc"]
COPY_FILES = ["Makefile"]

# ----------------------------------------------------------------------------
# Checks for each part of the tree
# ----------------------------------------------------------------------------
UNIT_OF = {
    "rtl/common": ["cdc"],
    "rtl/lane": ["lane"],
    "rtl/host": ["host"],
    "rtl/window": ["window"],
    "rtl/scan": ["scanner"],
    "rtl/mac": ["mac"],
    "rtl/sdram": ["sdram", "dma"],
}
TOP_SMOKE = ["short_last_frame", "dropped_frames"]
TOP_EXTRA = {"rtl/mac": ["pause_frames", "cable_pull"], "rtl/sdram": ["pause_frames"]}


def checks_for(path):
    if path.startswith("constr/"):
        return [("check_pins", ["python3", "scripts/check_pins.py", "--lpf", "constr/cheju.lpf",
                                "--doc", "doc/interface.rst"])]
    out = []
    for prefix, units in UNIT_OF.items():
        if path.startswith(prefix):
            out.append(("unit " + " ".join(units), ["bash", "tb/run_unit.sh"] + units))
    scenarios = list(TOP_SMOKE)
    for prefix, extra in TOP_EXTRA.items():
        if path.startswith(prefix):
            scenarios += extra
    out.append(("top " + " ".join(scenarios), ["bash", "tb/run_top.sh"] + scenarios))
    return out


def lint_cmd(tree):
    rtl = [os.path.join("rtl", "pkg", "cheju_pkg.sv")]
    for d in ["common", "lane", "scan", "arb", "window", "mac", "sdram", "host", "top"]:
        folder = os.path.join(tree, "rtl", d)
        if os.path.isdir(folder):
            rtl += sorted(os.path.join("rtl", d, f) for f in os.listdir(folder) if f.endswith(".sv"))
    return ["verilator", "--lint-only", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP",
            "--top-module", "cheju_top", "flow/ecp5_prims.sv"] + rtl


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
def copy_tree(dest):
    if os.path.exists(dest):
        shutil.rmtree(dest)
    os.makedirs(dest)
    for d in COPY_DIRS:
        if os.path.isdir(os.path.join(ROOT, d)):
            shutil.copytree(os.path.join(ROOT, d), os.path.join(dest, d),
                            ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))
    for f in COPY_FILES:
        if os.path.exists(os.path.join(ROOT, f)):
            shutil.copy2(os.path.join(ROOT, f), os.path.join(dest, f))


def run(cmd, cwd, log, limit):
    start = time.time()
    with open(log, "w") as out:
        try:
            rc = subprocess.run(cmd, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, timeout=limit).returncode
        except subprocess.TimeoutExpired:
            rc = -1
            out.write("\ntimed out after %d s\n" % limit)
    return rc, time.time() - start


RESULT = re.compile(r"^(PASS|FAIL) ([^:\s]+)")


def test_results(tree):
    """PASS or FAIL for every test the testbench logs of a tree name."""
    out = {}
    logs = glob.glob(os.path.join(tree, "build", "verif", "unit", "*", "run.log"))
    logs += glob.glob(os.path.join(tree, "build", "verif", "top", "logs", "*.log"))
    for log in logs:
        for line in open(log, errors="replace"):
            m = RESULT.match(line)
            if m:
                out[m.group(2)] = m.group(1)
    return out


def clear_results(tree):
    for log in glob.glob(os.path.join(tree, "build", "verif", "unit", "*", "run.log")) + \
            glob.glob(os.path.join(tree, "build", "verif", "top", "logs", "*.log")):
        os.remove(log)


def apply_row(tree, row):
    path = os.path.join(tree, row["file"])
    if not os.path.exists(path):
        return "file gone"
    lines = open(path).read().split("\n")
    number = int(row["line"])
    if number > len(lines) or lines[number - 1].rstrip() != row["original"].rstrip():
        # A line that moved with edits above it keeps its row when its text
        # is still there exactly once
        moved = [i + 1 for i, line in enumerate(lines) if line.rstrip() == row["original"].rstrip()]
        if len(moved) != 1:
            return "line gone"
        number = moved[0]
        print("  row %s: line %s moved to %d" % (row["id"], row["line"], number))
    lines[number - 1] = row["mutated"]
    open(path, "w").write("\n".join(lines))
    return None


def read_table(path):
    with open(path, newline="") as f:
        return list(csv.DictReader(l for l in f if not l.startswith("#")))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--table", default=TABLE)
    ap.add_argument("--only", type=int, nargs="*")
    ap.add_argument("--limit", type=int, default=1800, help="seconds for one check")
    args = ap.parse_args()

    if not os.path.exists(args.table):
        print("FAIL no table at %s" % args.table)
        print("0 passed, 1 failed")
        return 1
    rows = read_table(args.table)
    if args.only:
        rows = [r for r in rows if int(r["id"]) in args.only]
    if len(rows) < 3 and not args.only:
        print("FAIL the table holds %d rows, at least 3 are needed" % len(rows))
        print("0 passed, 1 failed")
        return 1
    os.makedirs(WORK, exist_ok=True)

    # Baseline: every check that any row needs passes on the unchanged tree
    base = os.path.join(WORK, "baseline")
    copy_tree(base)
    needed = {}
    for r in rows:
        for name, cmd in checks_for(r["file"]):
            needed[name] = cmd
    baseline = {}
    for name, cmd in sorted(needed.items()):
        clear_results(base)
        rc, secs = run(cmd, base, os.path.join(WORK, "baseline_%s.log" % name.replace(" ", "_")), args.limit)
        passing = {t for t, v in test_results(base).items() if v == "PASS"}
        baseline[name] = (rc, passing)
        print("baseline %-40s exit %d, %d tests pass (%.0f s)" % (name, rc, len(passing), secs))

    caught = failed = 0
    for r in rows:
        rid = int(r["id"])
        tree = os.path.join(WORK, "row%d" % rid)
        copy_tree(tree)
        label = "row %d %s:%s %s" % (rid, r["file"], r["line"], r["operator"])
        gone = apply_row(tree, r)
        if gone:
            print("FAIL %s: %s, retire the row" % (label, gone))
            failed += 1
            continue
        if not r["file"].startswith("constr/"):
            rc, _ = run(lint_cmd(tree), tree, os.path.join(tree, "lint.log"), 600)
            if rc != 0:
                print("FAIL %s: does not build, retire the row" % label)
                failed += 1
                continue
        verdicts = []
        hit = False
        for name, cmd in checks_for(r["file"]):
            base_rc, base_pass = baseline[name]
            if name == "check_pins" and base_rc != 0:
                verdicts.append("%s: fails on the unchanged tree, no verdict" % name)
                continue
            if name != "check_pins" and not base_pass:
                verdicts.append("%s: no test passes on the unchanged tree, no verdict" % name)
                continue
            clear_results(tree)
            rc, secs = run(cmd, tree, os.path.join(tree, "check_%s.log" % name.replace(" ", "_")), args.limit)
            if name == "check_pins":
                hit = rc != 0
                verdicts.append("%s %s (%.0f s)" % (name, "caught it" if hit else "passed", secs))
            else:
                now = test_results(tree)
                lost = sorted(t for t in base_pass if now.get(t) != "PASS")
                hit = bool(lost)
                verdicts.append("%s %s (%.0f s)" % (name, ("caught it: " + ", ".join(lost[:3])) if hit
                                                   else "passed", secs))
            if hit:
                break
        if hit:
            caught += 1
            print("PASS %s: %s" % (label, "; ".join(verdicts)))
        else:
            failed += 1
            print("FAIL %s: not caught; %s" % (label, "; ".join(verdicts)))
    print("%d passed, %d failed" % (caught, failed))
    return 0 if failed == 0 and caught > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
