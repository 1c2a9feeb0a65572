#!/bin/sh
# ============================================================================
# run.sh : region flow on the demonstration design
# ============================================================================
# Usage: flow/demo/run.sh, from the repository root. The exit status is
# non-zero when a placer leaves a cell outside its region or a planted
# fault is not caught.

out=${BUILD:-build}/demo
table=flow/demo/floorplan.csv
device="--85k --package CABGA381 --speed 8 --out-of-context --freq 100"
mkdir -p $out
status=0

# ============================================================================
# Synthesis
# ============================================================================
yosys -q -l $out/synth.log -p "read_slang --keep-hierarchy --top demo_top flow/demo/demo_top.sv; \
  hierarchy -top demo_top; setattr -mod -set keep_hierarchy 1 demo_mixer\$* demo_store\$*; \
  synth_ecp5 -top demo_top -json $out/demo.json" || exit 2

# ============================================================================
# Placement with each placer
# ============================================================================
for placer in heap static; do
  FLOORPLAN_CSV=$table nextpnr-ecp5 $device --json $out/demo.json --placer $placer --seed 1 \
    --pre-place flow/floorplan.py --write $out/routed_$placer.json \
    --log $out/pnr_$placer.log --quiet > $out/floorplan_$placer.txt \
    || { cat $out/floorplan_$placer.txt; echo "demo: $placer run failed"; exit 2; }
  cat $out/floorplan_$placer.txt
  python3 scripts/check_regions.py --floorplan $table $out/routed_$placer.json || status=1
  python3 scripts/plot_placement.py --floorplan $table $out/routed_$placer.json $out/placement_$placer.png
done

# ============================================================================
# Planted faults
# ============================================================================
# Each check below must fail.
expect_fail() {
  label=$1
  shift
  if "$@" > $out/planted.log 2>&1; then
    echo "demo: planted fault not caught: $label"
    status=1
  else
    echo "demo: planted fault caught: $label"
    grep -E "FAIL|ERROR|^    outside" $out/planted.log | head -4
  fi
}

# No region constraints
nextpnr-ecp5 $device --json $out/demo.json --placer heap --seed 1 \
  --write $out/routed_free.json --log $out/pnr_free.log --quiet || exit 2
expect_fail "placement without regions" \
  python3 scripts/check_regions.py --floorplan $table $out/routed_free.json

# Region moved after placement
sed 's/^store,100,76,112,86,/store,100,56,112,66,/' $table > $out/moved.csv
grep -q "^store,100,56," $out/moved.csv || exit 2
expect_fail "store region moved after placement" \
  python3 scripts/check_regions.py --floorplan $out/moved.csv $out/routed_heap.json

# One cell moved out of its region
python3 - $out/routed_heap.json $out/edited.json <<'EOF' || exit 2
import json, sys
design = json.load(open(sys.argv[1]))
cells = design["modules"]["top"]["cells"]
name = next(n for n, c in cells.items() if n.startswith("u_mixer.") and c["type"] == "TRELLIS_FF")
cells[name]["attributes"]["NEXTPNR_BEL"] = "X60/Y60/SLICEA.FF0"
json.dump(design, open(sys.argv[2], "w"))
print(f"demo: moved {name} to X60/Y60")
EOF
expect_fail "one cell moved to X60/Y60" \
  python3 scripts/check_regions.py --floorplan $table $out/edited.json

# Placement attributes removed
sed 's/"NEXTPNR_BEL"/"UNPLACED"/' $out/routed_heap.json > $out/unplaced.json
expect_fail "routed netlist without placement" \
  python3 scripts/check_regions.py --floorplan $table $out/unplaced.json

# Pattern that matches nothing
cp $table $out/unmatched.csv
echo "spare,30,30,40,40,u_missing.*" >> $out/unmatched.csv
expect_fail "pattern without cells" \
  env FLOORPLAN_CSV=$out/unmatched.csv nextpnr-ecp5 $device --json $out/demo.json \
  --pre-place flow/floorplan.py --log $out/pnr_unmatched.log --quiet

# Region too small for its cells
sed 's/^mixer,4,4,13,11,/mixer,4,4,5,5,/' $table > $out/small.csv
grep -q "^mixer,4,4,5,5," $out/small.csv || exit 2
expect_fail "mixer region of four tiles" \
  env FLOORPLAN_CSV=$out/small.csv nextpnr-ecp5 $device --json $out/demo.json \
  --pre-place flow/floorplan.py --log $out/pnr_small.log --quiet

# Region narrower than the mixer's carry chains (seven tiles)
sed 's/^mixer,4,4,13,11,/mixer,4,4,9,14,/' $table > $out/narrow.csv
grep -q "^mixer,4,4,9,14," $out/narrow.csv || exit 2
expect_fail "mixer region six tiles wide" \
  env FLOORPLAN_CSV=$out/narrow.csv nextpnr-ecp5 $device --json $out/demo.json \
  --pre-place flow/floorplan.py --log $out/pnr_narrow.log --quiet
grep -q "carry chain u_mixer" $out/planted.log || { echo "demo: narrow region stopped for another reason"; status=1; }

# Store region of 16 tiles, enough for its cells but not for its seven
# flip-flop control sets, six of which have one member each
sed 's/^store,100,76,112,86,/store,100,79,103,83,/' $table > $out/sets.csv
grep -q "^store,100,79,103,83," $out/sets.csv || exit 2
expect_fail "store region too small by control set" \
  env FLOORPLAN_CSV=$out/sets.csv nextpnr-ecp5 $device --json $out/demo.json \
  --pre-place flow/floorplan.py --log $out/pnr_sets.log --quiet
grep -q "flip-flops need 17 by control set" $out/planted.log || { echo "demo: small store region stopped for another reason"; status=1; }

echo "demo: $( [ $status = 0 ] && echo PASS || echo FAIL )"
exit $status
