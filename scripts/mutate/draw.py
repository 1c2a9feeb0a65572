#!/usr/bin/env python3
# ============================================================================
# draw.py : draw planted-bug rows from the RTL and constraints
# ============================================================================
"""Draws source lines with a fixed seed and picks each one's fault from a
fixed list of operators. New rows are appended to the table; rows already
in it are never changed or dropped here."""

import argparse
import csv
import os
import random
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
TABLE = os.path.join(ROOT, "scripts", "mutate", "table.csv")
FIELDS = ["id", "file", "line", "operator", "original", "mutated", "seed"]

# Files the simulation does not see are not drawn: the PLL wrapper is
# replaced by a model in every testbench
SKIP = {"rtl/top/clock_plls.sv"}
MIN_LINES = 80


# ----------------------------------------------------------------------------
# RTL operators
# ----------------------------------------------------------------------------
def code_part(line):
    return line.split("//", 1)[0]


def matching_paren(text, start):
    depth = 0
    for i in range(start, len(text)):
        if text[i] == "(":
            depth += 1
        elif text[i] == ")":
            depth -= 1
            if depth == 0:
                return i
    return -1


def op_invert_condition(line):
    code = code_part(line)
    m = re.search(r"\bif\s*\(", code)
    if not m:
        return None
    open_at = m.end() - 1
    close_at = matching_paren(code, open_at)
    if close_at < 0:
        return None
    cond = code[open_at + 1:close_at]
    return line[:open_at + 1] + "!(" + cond + ")" + line[close_at:]


def op_swap_eq(line):
    code = code_part(line)
    m = re.search(r"(?<![=!<>])(==|!=)(?!=)", code)
    if not m:
        return None
    new = "!=" if m.group(1) == "==" else "=="
    return line[:m.start()] + new + line[m.end():]


def op_swap_and_or(line):
    code = code_part(line)
    m = re.search(r"&&|\|\|", code)
    if not m:
        return None
    new = "||" if m.group(0) == "&&" else "&&"
    return line[:m.start()] + new + line[m.end():]


def sized_constant(line, delta):
    code = code_part(line)
    m = re.search(r"\b(\d+)'d(\d+)\b", code)
    if not m:
        return None
    width, value = int(m.group(1)), int(m.group(2))
    new = value + delta
    if new < 0 or new >= (1 << width):
        return None
    return line[:m.start()] + "%d'd%d" % (width, new) + line[m.end():]


def op_const_plus1(line):
    return sized_constant(line, +1)


def op_const_minus1(line):
    return sized_constant(line, -1)


def op_drop_reset(line):
    code = code_part(line)
    m = re.search(r"\bif\s*\(\s*(\w*rst\w*)\s*\)", code)
    if not m:
        return None
    return line[:m.start()] + "if (1'b0)" + line[m.end():]


RTL_OPERATORS = [
    ("invert_condition", op_invert_condition),
    ("swap_eq", op_swap_eq),
    ("swap_and_or", op_swap_and_or),
    ("const_plus1", op_const_plus1),
    ("const_minus1", op_const_minus1),
    ("drop_reset_term", op_drop_reset),
]


# ----------------------------------------------------------------------------
# Constraint operators
# ----------------------------------------------------------------------------
def lpf_sites(lines):
    return [m.group(1) for m in (re.search(r'SITE\s+"([^"]+)"', l) for l in lines) if m]


def op_move_pin(line, rng, sites):
    m = re.search(r'(LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+")([^"]+)(")', line)
    if not m:
        return None
    # Another pin's site, which sits in another bank or collides
    others = [s for s in sites if s != m.group(2)]
    return line[:m.start(2)] + rng.choice(others) + line[m.end(2):]


def op_lower_frequency(line, rng, sites):
    m = re.search(r"(FREQUENCY\s+(PORT|NET)\s+\"[^\"]+\"\s+)([\d.]+)(\s*MHZ)", line, re.I)
    if not m:
        return None
    value = float(m.group(3)) * 0.8
    return line[:m.start(3)] + "%.3f" % value + line[m.end(3):]


def op_change_iotype(line, rng, sites):
    m = re.search(r"IO_TYPE=(LVCMOS18|LVCMOS33)", line)
    if not m:
        return None
    new = "LVCMOS33" if m.group(1) == "LVCMOS18" else "LVCMOS18"
    return line[:m.start(1)] + new + line[m.end(1):]


LPF_OPERATORS = [
    ("move_pin", op_move_pin),
    ("lower_frequency", op_lower_frequency),
    ("change_iotype", op_change_iotype),
]


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
def rtl_files(only=None):
    out = []
    for root, _, files in os.walk(os.path.join(ROOT, "rtl")):
        for name in sorted(files):
            if not name.endswith(".sv"):
                continue
            rel = os.path.relpath(os.path.join(root, name), ROOT)
            lines = open(os.path.join(ROOT, rel)).read().splitlines()
            code = [l for l in lines if code_part(l).strip()]
            if rel not in SKIP and len(code) >= MIN_LINES and (not only or only in rel):
                out.append(rel)
    return sorted(out)


def draw_rtl(rng, taken, only=None):
    files = rtl_files(only)
    if not files:
        raise SystemExit("no RTL file of %d code lines or more matches %r" % (MIN_LINES, only or ""))
    for _ in range(1000):
        rel = rng.choice(files)
        lines = open(os.path.join(ROOT, rel)).read().splitlines()
        number = rng.randrange(len(lines)) + 1
        if (rel, number) in taken:
            continue
        line = lines[number - 1]
        ops = [(name, f(line)) for name, f in RTL_OPERATORS]
        ops = [(name, new) for name, new in ops if new and new != line]
        if not ops:
            continue
        name, new = rng.choice(ops)
        return rel, number, name, line, new
    raise SystemExit("no RTL line found for an operator")


def draw_lpf(rng, taken):
    rel = "constr/cheju.lpf"
    lines = open(os.path.join(ROOT, rel)).read().splitlines()
    sites = lpf_sites(lines)
    for _ in range(1000):
        number = rng.randrange(len(lines)) + 1
        if (rel, number) in taken:
            continue
        line = lines[number - 1]
        ops = [(name, f(line, rng, sites)) for name, f in LPF_OPERATORS]
        ops = [(name, new) for name, new in ops if new and new != line]
        if not ops:
            continue
        name, new = rng.choice(ops)
        return rel, number, name, line, new
    raise SystemExit("no constraint line found for an operator")


BANNER = [
    "# " + "=" * 76,
    "# table.csv : planted-bug rows, written by scripts/mutate/draw.py",
    "# " + "=" * 76,
]


def read_table(path):
    if not os.path.exists(path):
        return []
    with open(path, newline="") as f:
        return list(csv.DictReader(l for l in f if not l.startswith("#")))


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--seed", type=int, default=1951)
    ap.add_argument("--rtl", type=int, default=4, help="RTL rows to add")
    ap.add_argument("--constraints", type=int, default=1, help="constraint rows to add")
    ap.add_argument("--table", default=TABLE)
    ap.add_argument("--only", help="draw RTL lines only from paths containing this")
    args = ap.parse_args()

    rows = read_table(args.table)
    taken = {(r["file"], int(r["line"])) for r in rows}
    rng = random.Random(args.seed)
    next_id = 1 + max([int(r["id"]) for r in rows] or [0])
    new_rows = []
    for kind in ["rtl"] * args.rtl + ["lpf"] * args.constraints:
        if kind == "rtl":
            rel, number, op, line, new = draw_rtl(rng, taken, args.only)
        else:
            rel, number, op, line, new = draw_lpf(rng, taken)
        taken.add((rel, number))
        new_rows.append({"id": next_id, "file": rel, "line": number, "operator": op,
                         "original": line, "mutated": new, "seed": args.seed})
        next_id += 1

    with open(args.table, "w", newline="") as f:
        f.write("\n".join(BANNER) + "\n")
        w = csv.DictWriter(f, fieldnames=FIELDS, lineterminator="\n")
        w.writeheader()
        for r in rows + new_rows:
            w.writerow(r)
    for r in new_rows:
        print("%3d %-32s %5d %-18s %s" % (r["id"], r["file"], r["line"], r["operator"], r["mutated"].strip()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
