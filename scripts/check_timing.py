#!/usr/bin/env python3
# ============================================================================
# check_timing.py : clock targets and routed crossings from nextpnr
# ============================================================================

import argparse
import csv
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# nextpnr clock net name patterns for each domain
DOMAIN_NETS = {
    "rx_clk":   r"rgmii_rxc",
    "tx_clk":   r"(^|[.$])tx_clk|u_pll_tx|dom_clk\[2\]",
    "mem_clk":  r"(^|[.$])mem_clk|u_pll_mem|dom_clk\[0\]",
    "dec_clk":  r"(^|[.$])dec_clk|u_pll_dec|dom_clk\[1\]",
    "host_clk": r"host_clk",
}

# Crossing endpoints must be the first flop of a listed synchronizer or the
# read side of a crossing FIFO's storage
SYNC_ENDPOINT = re.compile(r"(meta|chain|u_\w*sync|_sync\.|mem\b|mem\[|\.mem_|ram|hold|gray_at|dst_value|rdata_hold)")


def domain_of(clock):
    for domain, pattern in DOMAIN_NETS.items():
        if re.search(pattern, clock):
            return domain
    return None


def load_targets():
    rows = csv.DictReader(open(os.path.join(ROOT, "constr", "clocks.csv")))
    return {r["Domain"]: float(r["Frequency (MHz)"]) for r in rows}


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("report", help="nextpnr --report JSON with --detailed-timing-report")
    ap.add_argument("--crossings", help="write the crossing table (CSV) here")
    args = ap.parse_args()

    try:
        report = json.load(open(args.report))
        fmax = report["fmax"]
        nets = report["detailed_net_timings"]
    except (OSError, ValueError, KeyError) as exc:
        print(f"check_timing: cannot read {args.report}: {exc}")
        return 1

    targets = load_targets()
    errors = []

    # ------------------------------------------------------------------------
    # Clock targets
    # ------------------------------------------------------------------------
    seen = {}
    for clock, figures in fmax.items():
        domain = domain_of(clock)
        if domain is None:
            errors.append(f"clock {clock} belongs to no listed domain")
            continue
        seen[domain] = figures["achieved"]
    print("domain     target MHz  achieved MHz  result")
    for domain, target in targets.items():
        achieved = seen.get(domain)
        if achieved is None:
            errors.append(f"{domain}: no figure in the report")
            print(f"{domain:<10} {target:>10.2f}  {'none':>12}  FAIL")
            continue
        ok = achieved >= target
        if not ok:
            errors.append(f"{domain}: {achieved:.2f} MHz against {target:.2f} MHz")
        print(f"{domain:<10} {target:>10.2f}  {achieved:>12.2f}  {'met' if ok else 'FAIL'}")

    # ------------------------------------------------------------------------
    # Routed crossings
    # ------------------------------------------------------------------------
    rows = []
    for net in nets:
        src = domain_of(net.get("event", ""))
        for end in net.get("endpoints", []):
            dst = domain_of(end.get("event", ""))
            if src is None or dst is None or src == dst:
                continue
            delay = max(end["delay"]) if isinstance(end["delay"], list) else end["delay"]
            bound = 1000.0 / max(targets[src], targets[dst])
            synced = bool(SYNC_ENDPOINT.search(end["cell"]))
            rows.append((src, dst, net["net"], end["cell"], delay, bound, synced))
            if not synced:
                errors.append(f"unsynchronized crossing {src}->{dst}: {net['net']} -> {end['cell']}")
            elif delay > bound:
                errors.append(f"crossing {net['net']} -> {end['cell']}: {delay:.2f} ns over {bound:.2f} ns")

    print(f"{len(rows)} crossing endpoints, worst routed delay "
          f"{max((r[4] for r in rows), default=0.0):.2f} ns")
    if args.crossings:
        with open(args.crossings, "w", newline="") as f:
            w = csv.writer(f)
            w.writerow(["from", "to", "net", "endpoint", "delay_ns", "bound_ns", "synchronized"])
            for r in sorted(rows):
                w.writerow([r[0], r[1], r[2], r[3], f"{r[4]:.3f}", f"{r[5]:.3f}", r[6]])

    for e in errors:
        print(f"check_timing: {e}")
    print(f"check_timing: {len(errors)} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
