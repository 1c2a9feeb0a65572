#!/usr/bin/env python3
# ============================================================================
# lane_cycles.py : RTL lane cycles per token class against the model
# ============================================================================
"""Input is ideal (read data 4 cycles after each request, no gaps) and the
staging is drained every cycle, so only the decoder's own cycles count.
Exit status 1 means the model differs from the RTL, and 2 an incomplete run.
"""

import argparse
import glob
import os
import random
import subprocess
import sys
import zlib

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests", "gen"))
import deflate_writer as dw  # noqa: E402
from cheju_model.lane import run_lane  # noqa: E402

TOLERANCE  = 0.10
MIN_TOKENS = 5


# ----------------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------------
def gzip_of(data, level=6, strategy=zlib.Z_DEFAULT_STRATEGY, flush_every=0):
    engine = zlib.compressobj(level, zlib.DEFLATED, 31, 9, strategy)
    if not flush_every:
        return engine.compress(data) + engine.flush()
    out = b""
    for first in range(0, len(data), flush_every):
        out += engine.compress(data[first:first + flush_every])
        out += engine.flush(zlib.Z_FULL_FLUSH)
    return out + engine.flush()


def text(rng, size):
    words = [bytes(rng.choice(b"abcdefghijklmnopqrstuvwxyz") for _ in range(rng.randint(2, 9)))
             for _ in range(600)]
    out = bytearray()
    while len(out) < size:
        out += rng.choice(words) + rng.choice([b" ", b" ", b", ", b".\n"])
    return bytes(out[:size])


def fixed_literals(data, block):
    writer = dw.BitWriter()
    for first in range(0, len(data), block):
        dw.fixed_block(writer, list(data[first:first + block]), first + block >= len(data))
    return dw.gzip_member(writer.getvalue(), data)


def headers(rng, prose):
    out = b""
    for index in range(24):
        data = prose[index * 200:index * 200 + 200]
        engine = zlib.compressobj(6, zlib.DEFLATED, -15)
        body = engine.compress(data) + engine.flush()
        name = bytes(rng.choice(b"abcdefgh") for _ in range(index * 3)) if index % 2 else None
        comment = b"c" * index if index % 3 == 0 else None
        extra = bytes(index) if index % 4 == 1 else None
        header = dw.gzip_header(name=name, comment=comment, extra=extra, hcrc=index % 5 == 2)
        out += dw.gzip_member(body, data, header)
    return out


def streams():
    rng = random.Random(2026)
    flat = bytes(rng.randrange(64) + 32 for _ in range(40000))
    skewed = bytes(min(255, int(rng.expovariate(1 / 24.0))) for _ in range(40000))
    noise = rng.randbytes(30000)
    prose = text(rng, 120000)
    return [
        ("literals_short",  gzip_of(flat, 6, zlib.Z_HUFFMAN_ONLY)),
        ("literals_mixed",  gzip_of(skewed, 6, zlib.Z_HUFFMAN_ONLY)),
        ("literals_fixed",  fixed_literals(noise[:20000], 500)),
        ("matches_dynamic", gzip_of(prose, 6)),
        ("matches_fixed",   gzip_of(prose[:40000], 6, zlib.Z_FIXED)),
        ("stored",          gzip_of(noise, 0)),
        ("many_blocks",     gzip_of(prose[:60000], 6, flush_every=1500)),
        ("members",         b"".join(gzip_of(prose[k:k + 300], 6) for k in range(0, 6000, 300))),
        ("header_fields",   headers(rng, prose)),
    ]


# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
class Incomplete(Exception):
    pass


def build(rtl, out):
    sources = sorted(glob.glob(os.path.join(rtl, "*.sv")))
    if not sources:
        raise Incomplete("no lane sources in %s" % rtl)
    binary = os.path.join(out, "lane_cycles")
    command = [
        "verilator", "--cc", "--exe", "--build", "-j", "3", "-O2",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "inflate_lane",
        "-GLANE_ID=4'd5", "-CFLAGS", "-I%s -O1 -std=c++17" % os.path.join(ROOT, "tb", "common"),
        "-Mdir", os.path.join(out, "obj"), "-o", binary,
        os.path.join(HERE, "lane_cycles_tb.cpp"),
        os.path.join(ROOT, "rtl", "pkg", "cheju_pkg.sv")] + sources
    with open(os.path.join(out, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            raise Incomplete("lane build failed, see %s" % log.name)
    return binary


def read_stamps(path):
    runs = {}
    name = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "stream":
                name = fields[1]
                runs[name] = {"stamps": [], "units": [], "end": None}
            elif fields[0] == "unit":
                cycle = int(fields[1])
                for unit in fields[2:]:
                    runs[name]["stamps"].append(cycle)
                    runs[name]["units"].append(int(unit, 16))
            elif fields[0] == "end":
                runs[name]["end"] = [int(value) for value in fields[1:]]
    return runs


# ----------------------------------------------------------------------------
# Attribution
# ----------------------------------------------------------------------------
# Tokens of the symbol loop come out four units at a time, so their cycles
# are fitted over runs of tokens. Other tokens are timed one by one.
FITTED = ("literal", "literal_long", "match", "match_long", "stored_byte")
FIT_RUN = 48


def width_class(width):
    return "" if width <= 7 else ("_8_9" if width <= 9 else "_10_15")


def fit_features(kind, detail):
    if kind in ("literal", "literal_long"):
        return {"literal" + width_class(detail[0]): 1}
    if kind in ("match", "match_long"):
        row = {"match": 1}
        for name, width in zip(("length", "distance"), detail):
            if width > 7:
                row[name + width_class(width)] = 1
        return row
    return {kind: 1}


def solve(rows, values):
    """Least squares by the normal equations; rows are dicts of counts."""
    names = sorted({name for row in rows for name in row})
    size = len(names)
    matrix = [[0.0] * (size + 1) for _ in range(size)]
    for row, value in zip(rows, values):
        vector = [row.get(name, 0) for name in names]
        for i in range(size):
            if vector[i]:
                for j in range(size):
                    matrix[i][j] += vector[i] * vector[j]
                matrix[i][size] += vector[i] * value
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(matrix[row][column]))
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        if abs(matrix[column][column]) < 1e-9:
            raise ValueError("class %s cannot be fitted" % names[column])
        for row in range(size):
            if row != column:
                factor = matrix[row][column] / matrix[column][column]
                for j in range(column, size + 1):
                    matrix[row][j] -= factor * matrix[column][j]
    return {name: matrix[i][size] / matrix[i][i] for i, name in enumerate(names)}


def timed(tokens, stamps):
    """Tokens with the cycles from the previous unit-writing token's last
    unit to their own last unit. Tokens that write no unit are carried in
    the next token's entry as leading headers."""
    out = []
    leading = []
    last_end = 0
    last_time = 0
    for kind, end, model, detail in tokens:
        if end == last_end:
            leading.append((kind, model, detail))
            continue
        now = stamps[end - 1]
        out.append((kind, model, detail, now - last_time, leading))
        leading = []
        last_end = end
        last_time = now
    return out


def fit_runs(streams_timed):
    """Runs of loop tokens: (feature counts, RTL cycles, model cycles)."""
    runs = []
    for entries in streams_timed:
        row, rtl, model, count = {}, 0, 0.0, 0
        for kind, model_cycles, detail, cycles, leading in entries:
            if kind not in FITTED or leading:
                row, rtl, model, count = {}, 0, 0.0, 0
                continue
            for name, value in fit_features(kind, detail).items():
                row[name] = row.get(name, 0) + value
            rtl += cycles
            model += model_cycles
            count += 1
            if count >= FIT_RUN:
                runs.append((row, rtl, model))
                row, rtl, model, count = {}, 0, 0.0, 0
    return runs


def summarise(streams_timed):
    runs = fit_runs(streams_timed)
    rows = [run[0] for run in runs]
    rtl_fit = solve(rows, [run[1] for run in runs])
    model_fit = solve(rows, [run[2] for run in runs])
    counts = {}
    for row in rows:
        for name, value in row.items():
            counts[name] = counts.get(name, 0) + value
    classes = {name: [counts[name], rtl_fit[name], model_fit[name]] for name in rtl_fit}

    # Tokens outside the loop are timed alone. Tokens that write no unit
    # share their entry's cycles less the cost of the token that follows
    # them, fitted for loop tokens and the model's for the others, whose
    # classes are checked on their own entries.
    singles = {}
    builds = []
    for entries in streams_timed:
        for kind, model, detail, cycles, leading in entries:
            if not leading:
                if kind not in FITTED:
                    add(singles, kind, 1, cycles, model)
                continue
            follower = model
            if kind in FITTED:
                follower = sum(rtl_fit.get(name, 0) * value
                               for name, value in fit_features(kind, detail).items())
            share = (cycles - follower) / len(leading)
            for name, header_model, header_detail in leading:
                if name == "table_build":
                    builds.append((header_detail, share, header_model))
                add(singles, name, 1, share, header_model)
    for name, (count, rtl, model) in singles.items():
        classes[name] = [count, rtl / count, model / count]
    return classes, builds


def add(table, name, count, rtl, model):
    entry = table.setdefault(name, [0, 0.0, 0.0])
    entry[0] += count
    entry[1] += rtl
    entry[2] += model


def build_fit(builds):
    rows = [dict(detail, blocks=1) for detail, _, _ in builds]
    return solve(rows, [rtl for _, rtl, _ in builds])


def compare(chosen, runs):
    """Report lines and the classes or streams where the model misses."""
    incomplete = []
    streams_timed = []
    totals = []
    for name, data in chosen:
        lane = run_lane(data, tokens=True)
        run = runs.get(name)
        if run is None or run["end"] is None:
            incomplete.append("%s: no end" % name)
            continue
        # Units first, so that every cycle is matched to the right token
        if run["units"] != lane.units:
            incomplete.append("%s: RTL units differ from the model's" % name)
            continue
        streams_timed.append(timed(lane.tokens, run["stamps"]))
        totals.append((name, sum(token[2] for token in lane.tokens), run["end"][0], run["end"][1]))
    if incomplete:
        raise Incomplete("; ".join(incomplete))

    classes, builds = summarise(streams_timed)
    lines = []
    misses = []
    lines.append("%-15s %8s %9s %9s" % ("Class", "Tokens", "RTL", "Model"))
    for kind in sorted(classes):
        count, rtl, model = classes[kind]
        flag = ""
        if kind != "table_build" and count >= MIN_TOKENS and \
                abs(rtl - model) > TOLERANCE * max(model, 1.0):
            flag = "  differs"
            misses.append(kind)
        lines.append("%-15s %8d %9.2f %9.2f%s" % (kind, count, rtl, model, flag))

    fit = build_fit(builds)
    error = sum(abs(rtl - model) for _, rtl, model in builds) / sum(rtl for _, rtl, _ in builds)
    lines.append("")
    lines.append("Table build, RTL cycles fitted over %d blocks:" % len(builds))
    lines.append("  " + ", ".join("%s %.2f" % (name, value) for name, value in sorted(fit.items())))
    lines.append("  model against RTL, mean error %.1f%%" % (100 * error))
    if error > TOLERANCE:
        misses.append("table_build")

    lines.append("")
    lines.append("%-15s %10s %10s %6s %8s" % ("Stream", "RTL", "Model", "Ratio", "Starved"))
    for name, model, rtl, starved in totals:
        flag = ""
        if abs(rtl - model) > TOLERANCE * model:
            flag = "  differs"
            misses.append(name)
        lines.append("%-15s %10d %10.0f %6.3f %8d%s" % (name, rtl, model, rtl / model, starved, flag))
    return lines, misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl", "lane"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "model", "lane_cycles"))
    parser.add_argument("--stamps", help="analyse this stamp file and build nothing")
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    # Verilator runs make in its own folder, so every path is absolute
    chosen = streams()
    stamps = args.stamps
    try:
        if stamps is None:
            cases = os.path.join(out, "cases.txt")
            with open(cases, "w") as handle:
                for name, data in chosen:
                    handle.write("%s %s\n" % (name, data.hex()))
            binary = build(os.path.abspath(args.rtl), out)
            stamps = os.path.join(out, "stamps.txt")
            done = subprocess.run([binary, "+cases=" + cases, "+out=" + stamps], cwd=out)
            if done.returncode:
                raise Incomplete("the bench exited with %d" % done.returncode)
        lines, misses = compare(chosen, read_stamps(stamps))
    except Incomplete as reason:
        print("incomplete run: %s" % reason)
        return 2
    print("\n".join(lines))
    if misses:
        print("\nmodel differs from the RTL: " + ", ".join(misses))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
