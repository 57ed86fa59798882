#!/bin/sh
set -u
layout=${LAYOUT_DIR:-build/layout}
status=0

expect_failure() {
  name=$1
  message=$2
  shift 2
  if output=$(python3 scripts/check_floorplan.py "$@" 2>&1); then
    echo "FAIL $name: the check passed"
    status=1
  elif printf '%s\n' "$output" | grep -q "$message"; then
    echo "ok   $name fails as it should"
  else
    echo "FAIL $name: the check failed for another reason"
    printf '%s\n' "$output"
    status=1
  fi
}

expect_failure floorplan_cell_in_keepout "keep-out: it holds 1 placed cells" \
  --def tests/cases/floorplan_cell_in_keepout.def
expect_failure floorplan_odd_chain "chain 5 holds 3 flip-flops, not an even number" \
  --chains tests/cases/floorplan_odd_chain.json

# the placed design must pass
if python3 scripts/check_floorplan.py --def "$layout/7_detail_place.def" --start-def "$layout/2_scan_swap.def" \
  --chains "$layout/scan_chains.json" --flow flow; then
  echo "ok   placed design passes"
else
  echo "FAIL placed design in $layout"
  status=1
fi
exit $status
