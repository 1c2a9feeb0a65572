#!/usr/bin/env bash
# ============================================================================
# scan_ooc.sh : block_scanner synthesis and out-of-context place and route
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/ooc/scan}
seeds=${SEEDS:-"1 2 3 4"}
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
yosys -q -l "$out/yosys.log" -p "
  read_slang --top block_scanner \
    $root/rtl/pkg/cheju_pkg.sv \
    $root/rtl/scan/scan_prefilter.sv \
    $root/rtl/scan/scan_setup.sv \
    $root/rtl/scan/scan_decoder.sv \
    $root/rtl/scan/block_scanner.sv
  synth_ecp5 -top block_scanner -nowidelut -json $out/block_scanner.json
  tee -o $out/utilization.txt stat
"

# ----------------------------------------------------------------------------
# Placement region
# ----------------------------------------------------------------------------
# With REGION set, every cell is kept inside that rectangle of the floorplan
# table, as the scanner is placed on the full die.
place=()
if [ -n "${REGION:-}" ]; then
  table=${FLOORPLAN_CSV:-$root/flow/floorplan.csv}
  rect=$(awk -F, -v r="$REGION" '$1 == r { print $2, $3, $4, $5 }' "$table")
  if [ -z "$rect" ]; then
    echo "no region $REGION in $table" >&2
    exit 1
  fi
  cat > "$out/region.py" <<EOF
packed = True
for name, cell in ctx.cells:
    if str(cell.type) == "LUT4":
        packed = False
if not packed:
    ctx.pack()
ctx.createRectangularRegion("$REGION", $(echo "$rect" | tr ' ' ','))
for name, cell in ctx.cells:
    if str(cell.type) in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"):
        ctx.constrainCellToRegion(name, "$REGION")
EOF
  place=(--pre-place "$out/region.py")
fi

# ----------------------------------------------------------------------------
# Place and route, one seed per job
# ----------------------------------------------------------------------------
for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
    --freq 120 --seed "$seed" --json "$out/block_scanner.json" "${place[@]}" \
    --report "$out/report_seed$seed.json" \
    --log "$out/nextpnr_seed$seed.log" > /dev/null 2>&1 &
done
wait

# A seed without a timing line (crash, missing log) fails the script
status=0
for seed in $seeds; do
  line=$(grep "Max frequency for clock" "$out/nextpnr_seed$seed.log" 2>/dev/null | tail -n 1 || true)
  if [ -z "$line" ]; then
    line="no timing result"
    status=1
  fi
  echo "seed $seed: $line"
done
exit $status
