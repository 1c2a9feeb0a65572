#!/usr/bin/env python3
# ============================================================================
# run_watched.py : run a tool and stop it when its log stalls
# ============================================================================

import argparse
import os
import signal
import subprocess
import sys
import time


def log_size(path):
    try:
        return os.path.getsize(path)
    except OSError:
        return -1


def last_line(path):
    try:
        with open(path, "rb") as handle:
            handle.seek(max(0, os.path.getsize(path) - 4096))
            lines = handle.read().decode(errors="replace").splitlines()
        return lines[-1] if lines else "(empty log)"
    except OSError:
        return "(no log)"


def main():
    parser = argparse.ArgumentParser(description="run a command, stop it when its log stops growing")
    parser.add_argument("--log", required=True, help="log file the command writes")
    parser.add_argument("--idle", type=float, default=1800, help="seconds without log growth before the stop")
    parser.add_argument("--limit", type=float, default=14400, help="seconds before the stop in any case")
    parser.add_argument("--poll", type=float, default=15)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command")

    start = time.monotonic()
    process = subprocess.Popen(command, start_new_session=True)
    size, grown = log_size(args.log), start
    reason = None

    # Poll the log until the command ends or stalls
    while process.poll() is None:
        time.sleep(args.poll)
        now = time.monotonic()
        current = log_size(args.log)
        if current != size:
            size, grown = current, now
        if now - grown > args.idle:
            reason = f"no log output for {now - grown:.0f} s"
        elif now - start > args.limit:
            reason = f"time limit of {args.limit:.0f} s reached"
        if reason:
            break

    if reason is None:
        return process.returncode

    # Stop the whole process group
    os.killpg(process.pid, signal.SIGTERM)
    try:
        process.wait(timeout=30)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
    print(f"run_watched: STOPPED after {time.monotonic() - start:.0f} s, {reason}; "
          f"last log line: {last_line(args.log)}", file=sys.stderr)
    return 124


if __name__ == "__main__":
    sys.exit(main())
