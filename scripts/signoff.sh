#!/usr/bin/env bash
# Full build and sign-off
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
start_all=$SECONDS

# Run one step and count it
step() {
  local name=$1
  shift
  echo "== signoff: $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "== signoff: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "== signoff: $name FAILED in $((SECONDS - start)) s"
  fi
}

# Build every stage to the GDS, then the hand-off views
# Every later step reads the final database. Without it, each of them would start the flow again
# from the stage that failed, so they are counted as failed without running.
step flow_final make final
if [ "$failed" -gt 0 ]; then
  echo "signoff: no final database, so the views, the own checks and the sign-off run are not run"
  echo "signoff: failed: flow_final, and not run: views floorplan_check utilization clock_report cell_roles scan_shift four_state lane_clock_gating wire_cap stage_slack views_timing signoff"
  echo "0 passed, 13 failed in $(( (SECONDS - start_all) / 60 )) min"
  exit 1
fi
step views make views

# Own checks of the floorplan, the tree, the cells and the chains
step floorplan_check make check-floorplan
step utilization make check-utilization
step clock_report make clock-report
step cell_roles make check-roles
step scan_shift python3 scripts/scan_shift.py build/final/ulsync.v --work build/scan_shift
step four_state python3 scripts/xprop_check.py --work build/xprop
step lane_clock_gating python3 scripts/clock_gating_check.py --work build/clock_gating
step wire_cap make check-wire-cap
step stage_slack make check-slack
step views_timing make check-views

# Whole sign-off run in both modes
# SIGNOFF_CORES sets the cores it may use.
step signoff signoff run signoff/ulsync.toml -j "${SIGNOFF_CORES:-8}" --record

[ -n "$failures" ] && echo "signoff: failed:$failures"
echo "$passed passed, $failed failed in $(( (SECONDS - start_all) / 60 )) min"
[ "$failed" -eq 0 ]
