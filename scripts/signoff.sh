#!/usr/bin/env bash
# Whole sign-off: both levels rebuilt to GDS, the signoff command on each, and the
# project's own checks, each reported on its own line
set -uo pipefail
cd "$(dirname "$0")/.."
logs=build/signoff_logs
mkdir -p "$logs"
rm -f "$logs"/*.log

cores=${SIGNOFF_CORES:-8}
passed=0
failed=0
step() {
  local name=$1
  shift
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name"
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($logs/$name.log)"
    tail -n 25 "$logs/$name.log" | sed 's/^/      /'
  fi
}

# Slice to GDS and its views for the top, one corner a session
step slice_flow make --no-print-directory abstract-slice NUM_CORES="$cores"

# The slice's sign-off runs beside the top's flow, which needs only the slice's views,
# on the cores that the top's placement and routing leave
slice_cores=$(( cores > 9 ? cores - 6 : 4 ))
signoff run signoff/vrf_slice.toml -j "$slice_cores" > "$logs/slice_signoff_run.log" 2>&1 &
slice_signoff=$!
slice_signoff_result() {
  wait "$slice_signoff"
  local rc=$?
  cat "$logs/slice_signoff_run.log"
  return "$rc"
}

# Top to GDS over the routed slice
# The top runs at its own pinned thread counts (flow/seginus_vrf.mk)
step top_flow make --no-print-directory final-top
step slice_signoff slice_signoff_result

# The top's sign-off runs beside the project's checks, which read only the flow's
# final databases, on the cores that the checks (four threads each) leave
signoff run signoff/seginus_vrf.toml -j "$cores" > "$logs/top_signoff_run.log" 2>&1 &
top_signoff=$!
top_signoff_result() {
  wait "$top_signoff"
  local rc=$?
  cat "$logs/top_signoff_run.log"
  return "$rc"
}

# The project's own checks, and each seen to fail on its bad input
for check in flat-timing clock-domain slvt-share counts slice-fit scan-slice scan-top xcheck view-margins; do
  step "$check" make --no-print-directory "$check"
  step "$check-bad" make --no-print-directory "$check-bad"
done
step port-reference make --no-print-directory port-reference
step top_signoff top_signoff_result

# Hand-off views of both levels, each read back, and the read-back seen to fail
step handoff make --no-print-directory -j 3 handoff
step handoff-bad make --no-print-directory handoff-bad

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
