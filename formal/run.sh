#!/usr/bin/env bash
# ============================================================================
# run.sh : build and check the Murphi protocol models
# ============================================================================
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${FORMAL_BUILD:-$here/../build/formal}
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
if ! command -v rumur >/dev/null 2>&1; then
  echo "rumur not found, installing the apt package"
  if [ "$(id -u)" -eq 0 ]; then
    apt-get install -y rumur >/dev/null 2>&1 || { apt-get update >/dev/null 2>&1 && apt-get install -y rumur >/dev/null 2>&1; }
  elif command -v sudo >/dev/null 2>&1; then
    sudo apt-get install -y rumur >/dev/null 2>&1 || { sudo apt-get update >/dev/null 2>&1 && sudo apt-get install -y rumur >/dev/null 2>&1; }
  fi
fi
for tool in rumur cc timeout; do
  command -v "$tool" >/dev/null 2>&1 || { echo "FAIL: $tool not found"; exit 1; }
done

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------
if [ $# -gt 0 ]; then
  models=("$@")
else
  models=("$here/segment_protocol.m" "$here/arbiter_pipeline.m")
fi

failed=0
for model in "${models[@]}"; do
  name=$(basename "$model" .m)
  log=$out/$name.log

  if [ ! -f "$model" ]; then
    echo "FAIL $name: model file missing"
    failed=1
    continue
  fi

  # The pipeline model has a free-running clock rule, so deadlock freedom
  # is checked there by its liveness property alone.
  case $name in
    *pipeline*) deadlock=off ;;
    *)          deadlock=stuck ;;
  esac

  # RUMUR_THREADS limits the verifier's threads, 0 takes every core
  if ! rumur --threads "${RUMUR_THREADS:-0}" --deadlock-detection "$deadlock" --output "$out/$name.c" "$model" > "$out/$name.rumur.log" 2>&1; then
    echo "FAIL $name: rumur could not translate the model"
    sed -n 1,5p "$out/$name.rumur.log"
    failed=1
    continue
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    echo "FAIL $name: verifier did not compile"
    failed=1
    continue
  fi

  start=$(date +%s)
  timeout 300 "$out/$name" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | sed 's/^[[:space:]]*//')

  if [ $status -eq 124 ]; then
    echo "FAIL $name: time-out after 300 s"
    failed=1
  elif [ $status -ne 0 ] || ! grep -q 'No error found' "$log" || [ -z "$states" ]; then
    echo "FAIL $name: $(grep -A2 'error trace for the error' "$log" | sed -n 3p | sed 's/^[[:space:]]*//')"
    echo "     $states (exit $status, log $log)"
    failed=1
  else
    echo "PASS $name: $states, ${seconds} s"
  fi
done

exit $failed
