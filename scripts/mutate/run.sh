#!/usr/bin/env bash
# ============================================================================
# run.sh : planted bugs, every row must be caught
# ============================================================================
# Usage: scripts/mutate/run.sh [--only ID ...]

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
exec python3 "$ROOT/scripts/mutate/run_mutants.py" "$@"
