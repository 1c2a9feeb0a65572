#!/usr/bin/env bash
# ============================================================================
# variants.sh : show each model rule is needed
# ============================================================================
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${FORMAL_BUILD:-$here/../build/formal}/variants
mkdir -p "$out"
rm -f "$out"/*.m

protocol=$here/segment_protocol.m
pipeline=$here/arbiter_pipeline.m

# ----------------------------------------------------------------------------
# Copies, each of which must fail
# ----------------------------------------------------------------------------
sed 's/^\(  TABLE_FREE_ON_SQUASH *: \)true;/\1false;/'  "$protocol" > "$out/protocol_table_window.m"
sed 's/^\(  READ_VALID_TO_LIMIT *: \)true;/\1false;/'   "$protocol" > "$out/protocol_read_past_limit.m"
sed 's/^\(  SCAN_AFTER_WRITE *: \)true;/\1false;/'      "$protocol" > "$out/protocol_scan_before_write.m"
sed 's/^\(  LIMIT_QUEUE_AFTER_END *: \)true;/\1false;/' "$protocol" > "$out/protocol_limit_at_end.m"
sed 's/^\(  TARGET_HELD *: \)true;/\1false;/'           "$protocol" > "$out/protocol_target_live.m"
sed 's/^\(  DROP_LATE_SEGMENTS *: \)true;/\1false;/'    "$protocol" > "$out/protocol_late_segments.m"
sed 's/^\(  WHOLE_BURST_READS *: \)false;/\1true;/'     "$protocol" > "$out/protocol_whole_burst.m"
sed 's/response\[l\].gen = lane\[l\].gen/true/'         "$protocol" > "$out/protocol_no_generation.m"

sed 's/^\(  TGT_STAGES *: \)1;/\12;/'                       "$pipeline" > "$out/pipeline_target_stage.m"
sed 's/^\(  QUEUE_HEAD_WRITE_THROUGH *: \)true;/\1false;/'  "$pipeline" > "$out/pipeline_queue_head_late.m"
sed 's/^\(  NO_ASSIGN_ON_SQUASH *: \)true;/\1false;/'       "$pipeline" > "$out/pipeline_assign_squashed.m"
sed 's/^\(  DROP_SAME_CYCLE *: \)true;/\1false;/'           "$pipeline" > "$out/pipeline_same_cycle_end.m"

# The pass hold needs a third table entry to matter, and the pipeline model
# already has three.
sed 's/^\(  LANE_HOLDS_AFTER_PASS *: \)true;/\1false;/'     "$pipeline" > "$out/pipeline_no_hold.m"
sed 's/^\(  LANE_FIXED_WAIT *: \)0;/\11;/'                  "$pipeline" > "$out/pipeline_fixed_wait.m"

# A limit that passes an event the arbiter holds but has not taken
sed 's/^\(  LIMIT_AT_HELD_EVENT *: \)true;/\1false;/'     "$pipeline" > "$out/pipeline_no_held_clamp.m"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
failed=0
for copy in "$out"/*.m; do
  name=$(basename "$copy" .m)
  if cmp -s "$copy" "$protocol" || cmp -s "$copy" "$pipeline"; then
    echo "BAD  $name: copy is unchanged"
    failed=1
    continue
  fi
  result=$(FORMAL_BUILD=$out/run "$here/run.sh" "$copy")
  status=$?
  if [ $status -eq 0 ]; then
    echo "BAD  $name: passes"
    failed=1
  elif echo "$result" | grep -q 'time-out\|not found\|could not\|did not compile\|missing'; then
    echo "BAD  $name: $result"
    failed=1
  else
    echo "OK   $name: $(echo "$result" | sed -n 1p | sed 's/^FAIL [^:]*: //; s/^Assertion failed: [^ ]* //')"
  fi
done

exit $failed
