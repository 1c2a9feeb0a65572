#!/usr/bin/env python3
# ============================================================================
# check_pins.py : LPF against pin table, clock table and device
# ============================================================================

import argparse
import csv
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA381"

# Side of the die for each bank, and the one supply each side may use
BANK_SIDE = {0: "top", 1: "top", 2: "right", 3: "right", 6: "left", 7: "left", 8: "bottom"}
SIDE_STANDARD = {"right": "LVCMOS18", "left": "LVCMOS33", "top": "LVCMOS33"}

CLOCK_PINS = {"rgmii_rxc": "PCLK", "host_clk": "PCLK", "osc_clk": "GPLL"}


def fail(errors, text):
    errors.append(text)


# ============================================================================
# Readers
# ============================================================================
def read_lpf(path):
    locate, iobuf, freq = {}, {}, {}
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        m = re.fullmatch(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;', line)
        if m:
            if m.group(1) in locate:
                raise ValueError(f"{path}:{number}: {m.group(1)} located twice")
            locate[m.group(1)] = m.group(2)
            continue
        m = re.fullmatch(r'IOBUF\s+PORT\s+"([^"]+)"\s+(.*);', line)
        if m:
            attrs = dict(a.split("=", 1) for a in m.group(2).split())
            iobuf[m.group(1)] = attrs
            continue
        m = re.fullmatch(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s+MHZ\s*;', line)
        if m:
            freq[m.group(2)] = (m.group(1), float(m.group(3)))
            continue
        raise ValueError(f"{path}:{number}: line not understood: {raw.rstrip()}")
    return locate, iobuf, freq


def read_top_ports(path):
    text = open(path).read()
    header = text[text.index("module cheju_top"):text.index(");")]
    ports = {}
    for m in re.finditer(r"^\s*(input|output|inout)\s+(?:logic|wire)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)",
                         header, re.M):
        direction, msb, lsb, name = m.groups()
        if msb is None:
            ports[name] = direction
        else:
            for i in range(int(lsb), int(msb) + 1):
                ports[f"{name}[{i}]"] = direction
    if not ports:
        raise ValueError(f"{path}: no ports found")
    return ports


def read_device():
    db = json.load(open(IODB))
    meta = {(m["row"], m["col"], m["pio"]): m for m in db["pio_metadata"]}
    balls = {}
    for ball, loc in db["packages"][PACKAGE].items():
        m = meta.get((loc["row"], loc["col"], loc["pio"]))
        if m is not None:
            balls[ball] = (m["bank"], m.get("function", ""))
    return balls


# ============================================================================
# Checks
# ============================================================================
def check(lpf_path, pins_path, clocks_path, top_path, doc_path):
    errors = []
    locate, iobuf, freq = read_lpf(lpf_path)
    ports = read_top_ports(top_path)
    balls = read_device()
    table = list(csv.DictReader(open(pins_path)))
    clocks = list(csv.DictReader(open(clocks_path)))

    # Pin table against the top level
    rows = {r["Port"]: r for r in table}
    for port in ports:
        if port not in rows:
            fail(errors, f"{port}: no row in the pin table")
    for port in rows:
        if port not in ports:
            fail(errors, f"{port}: in the pin table but not a top-level port")

    # LPF against the pin table and the device
    bank_standard = {}
    for port, row in rows.items():
        ball = locate.get(port)
        if ball is None:
            fail(errors, f"{port}: no LOCATE in the LPF")
            continue
        if ball != row["Ball"]:
            fail(errors, f"{port}: LPF site {ball}, pin table {row['Ball']}")
        if ball not in balls:
            fail(errors, f"{port}: {ball} is not a user I/O of {PACKAGE}")
            continue
        bank, function = balls[ball]
        if str(bank) != row["Bank"]:
            fail(errors, f"{port}: {ball} is in bank {bank}, pin table says {row['Bank']}")
        if row["Direction"] != ports.get(port, row["Direction"]):
            fail(errors, f"{port}: direction {ports[port]}, pin table {row['Direction']}")
        standard = iobuf.get(port, {}).get("IO_TYPE")
        if standard is None:
            fail(errors, f"{port}: no IO_TYPE in the LPF")
            continue
        if standard != row["I/O standard"]:
            fail(errors, f"{port}: LPF {standard}, pin table {row['I/O standard']}")
        side = BANK_SIDE.get(bank)
        if side not in SIDE_STANDARD or SIDE_STANDARD[side] != standard:
            fail(errors, f"{port}: {standard} on bank {bank} ({side} side)")
        if bank_standard.setdefault(bank, standard) != standard:
            fail(errors, f"bank {bank} mixes {bank_standard[bank]} and {standard}")
        if port.startswith("host_") and side != "right":
            fail(errors, f"{port}: host bridge pin off the right side")
        if not port.startswith("host_") and side == "right":
            fail(errors, f"{port}: 3.3 V interface pin on the right side")
        kind = CLOCK_PINS.get(port)
        if kind and kind not in function:
            fail(errors, f"{port}: {ball} has no {kind} function ({function or 'none'})")
    for port in locate:
        if port not in rows:
            fail(errors, f"{port}: LOCATE for a port that is not in the pin table")

    # Clock table against the FREQUENCY constraints
    if len(clocks) != 5:
        fail(errors, f"clock table has {len(clocks)} domains, the design has 5")
    for row in clocks:
        kind, name = row["Constraint"].split()[1:3] if row["Constraint"].startswith("FREQUENCY") else (None, None)
        if name not in freq:
            fail(errors, f"{row['Domain']}: no FREQUENCY constraint on {name}")
            continue
        if freq[name][0] != kind or abs(freq[name][1] - float(row["Frequency (MHz)"])) > 0.001:
            fail(errors, f"{row['Domain']}: LPF {freq[name]}, clock table {kind} {row['Frequency (MHz)']}")

    # The interface specification carries both tables
    if not os.path.isfile(doc_path):
        fail(errors, f"{doc_path}: missing")
    else:
        doc = open(doc_path).read()
        for name in ("pins.csv", "clocks.csv"):
            if not re.search(r":file:\s*\S*" + re.escape(name), doc):
                fail(errors, f"{doc_path}: does not include {name}")

    return errors, len(rows), len(clocks)


# ============================================================================
# Self-test on broken copies
# ============================================================================
def self_test(args):
    cases = {
        "pin moved to another bank": ("lpf", 'SITE "J20"', 'SITE "D13"'),
        "1.8 V standard on a 3.3 V bank": ("lpf", 'IOBUF PORT "sdram_cke"         IO_TYPE=LVCMOS33',
                                           'IOBUF PORT "sdram_cke"         IO_TYPE=LVCMOS18'),
        "decode clock lowered": ("lpf", '"dec_clk"    90.000 MHZ', '"dec_clk"    80.000 MHZ'),
        "pin table row dropped": ("pins", "led[3]", "led_spare"),
    }
    caught = 0
    for name, (which, old, new) in cases.items():
        with tempfile.TemporaryDirectory() as tmp:
            lpf = shutil.copy(args.lpf, os.path.join(tmp, "x.lpf"))
            pins = shutil.copy(args.pins, os.path.join(tmp, "pins.csv"))
            target = lpf if which == "lpf" else pins
            text = open(target).read()
            if old not in text:
                print(f"self-test: cannot apply '{name}'")
                return 1
            open(target, "w").write(text.replace(old, new, 1))
            rc = subprocess.call([sys.executable, __file__, "--lpf", lpf, "--pins", pins,
                                  "--clocks", args.clocks, "--top", args.top, "--doc", args.doc],
                                 stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
            status = "caught" if rc != 0 else "MISSED"
            caught += rc != 0
            print(f"self-test: {name}: {status}")
    print(f"{caught} passed, {len(cases) - caught} failed")
    return 0 if caught == len(cases) else 1


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--lpf", default=os.path.join(ROOT, "constr", "cheju.lpf"))
    ap.add_argument("--pins", default=os.path.join(ROOT, "constr", "pins.csv"))
    ap.add_argument("--clocks", default=os.path.join(ROOT, "constr", "clocks.csv"))
    ap.add_argument("--top", default=os.path.join(ROOT, "rtl", "top", "cheju_top.sv"))
    ap.add_argument("--doc", default=os.path.join(ROOT, "doc", "interface.rst"))
    ap.add_argument("--self-test", action="store_true")
    args = ap.parse_args()

    if args.self_test:
        return self_test(args)
    try:
        errors, pins, clocks = check(args.lpf, args.pins, args.clocks, args.top, args.doc)
    except (OSError, ValueError, KeyError) as exc:
        print(f"check_pins: cannot check: {exc}")
        return 1
    for e in errors:
        print(f"check_pins: {e}")
    print(f"check_pins: {pins} pins, {clocks} clocks, {len(errors)} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
