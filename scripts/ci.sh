#!/usr/bin/env bash
# The checks of every landing, each reported on its own line
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.log

passed=0
failed=0
record() {
  local name=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "pass  $name"
  else
    failed=$((failed + 1))
    echo "FAIL  $name (build/ci/$name.log)"
    tail -n 15 "build/ci/$name.log" | sed 's/^/      /'
  fi
}

# The slice's flow through placement runs beside the function checks
make --no-print-directory ci-slice NUM_CORES=6 > build/ci/slice_flow.log 2>&1 &
slice_job=$!

signoff run signoff/seginus_vrf.toml --only lock,design,bench,coverage,mutants -j 6 \
  --out build/signoff/ci_function > build/ci/function.log 2>&1
record function $?

make --no-print-directory bench-entries > build/ci/bench_entries.log 2>&1
record bench_entries $?

make --no-print-directory xcheck > build/ci/xcheck.log 2>&1
record xcheck $?

make --no-print-directory xcheck-bad > build/ci/xcheck_bad_input.log 2>&1
record xcheck_bad_input $?

make --no-print-directory view-margins > build/ci/view_margins.log 2>&1
record view_margins $?

make --no-print-directory view-margins-bad > build/ci/view_margins_bad_input.log 2>&1
record view_margins_bad_input $?

wait "$slice_job"
record slice_flow $?

# The top is synthesized against the views of the slice just placed
make --no-print-directory abstract-slice-place NUM_CORES=6 > build/ci/top_early.log 2>&1 && \
  make --no-print-directory ci-top-early >> build/ci/top_early.log 2>&1
record top_early $?

make --no-print-directory check-floorplan-slice-bad > build/ci/floorplan_bad_input.log 2>&1
record floorplan_bad_input $?

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
