#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
out=build/signoff-ci

# Run one step and count it
step() {
  local name=$1
  shift
  echo "== ci: $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "== ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "== ci: $name FAILED in $((SECONDS - start)) s"
  fi
}

# Check the reference model and its cases
step model_self_test python3 model/ulsync_model.py --self-test
step cases_current python3 model/gen_cases.py --check

# Check that no control output is unknown after reset
step four_state python3 scripts/xprop_check.py --work build/xprop

# Check that the lane clocks run only when their lanes have work
step lane_clock_gating python3 scripts/clock_gating_check.py --work build/clock_gating

# Judge the RTL, its bench, coverage and mutants
step signoff_function signoff run signoff/ulsync.toml --only lock,design,bench,coverage,mutants --out $out/function

# Run the flow through global placement and scan stitching
# Repair and legalization stay in make place, which the full build runs.
step flow_gpl make gpl

# Hold the placed design to the floorplan and scan targets
step floorplan_check make check-floorplan CHECKED_STAGE=gpl
step utilization make check-utilization

# Judge constraints on the placed database
step signoff_early signoff run signoff/ulsync.toml --early build/gpl/ulsync.odb --out $out/early

[ -n "$failures" ] && echo "ci: failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
