#!/usr/bin/env python3
# ============================================================================
# stage.py : rerun a flow stage only when its inputs' content changes
# ============================================================================

import argparse
import hashlib
import os
import subprocess
import sys


def digest(paths, command):
    h = hashlib.sha256()
    h.update(command.encode())
    for path in sorted(set(paths)):
        h.update(path.encode())
        with open(path, "rb") as f:
            h.update(hashlib.sha256(f.read()).digest())
    return h.hexdigest()


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--stamp", required=True)
    ap.add_argument("--inputs", nargs="+", required=True)
    ap.add_argument("--outputs", nargs="+", required=True)
    ap.add_argument("command", nargs=argparse.REMAINDER)
    args = ap.parse_args()

    command = " ".join(args.command).lstrip("- ").strip()
    if not command:
        sys.exit("stage.py: no command")
    missing = [p for p in args.inputs if not os.path.isfile(p)]
    if missing:
        sys.exit("stage.py: missing input " + " ".join(missing))

    key = digest(args.inputs, command)
    done = all(os.path.exists(p) for p in args.outputs)
    if done and os.path.isfile(args.stamp) and open(args.stamp).read().strip() == key:
        print(f"stage.py: {os.path.basename(args.stamp)} unchanged, kept")
        return 0

    if os.path.isfile(args.stamp):
        os.remove(args.stamp)
    rc = subprocess.call(command, shell=True)
    if rc != 0:
        return rc
    absent = [p for p in args.outputs if not os.path.exists(p)]
    if absent:
        sys.exit("stage.py: command left no " + " ".join(absent))
    os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
    with open(args.stamp, "w") as f:
        f.write(key + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
