#!/usr/bin/env bash
# =============================================================================
# test_check_floorplan.sh : check_floorplan fails on planted faults
# =============================================================================

set -u
cd "$(dirname "$0")/.."

failures=0

# Runs the check, which must fail and print every expected line
expect_failure() {
  local name=$1
  shift
  local -a expected=()
  while [ "$1" != "--" ]; do
    expected+=("$1")
    shift
  done
  shift
  local output status
  output=$("$@" 2>&1)
  status=$?
  if [ $status -eq 0 ]; then
    echo "FAIL $name: the check passed"
    failures=$((failures + 1))
    return
  fi
  for line in "${expected[@]}"; do
    if ! grep -qE "$line" <<< "$output"; then
      echo "FAIL $name: no line matching '$line' in"
      echo "$output" | grep -E '^(PASS|OPEN|FAIL) '
      failures=$((failures + 1))
      return
    fi
  done
  echo "PASS $name"
}

# Bank 2 on the core edge and rst_axi_n on the west edge
expect_failure floorplan_faults \
  "^FAIL +macros +u_bank\[2\]\.u_bank\.u_sram is 0\.00 um from the core's west edge" \
  "^PASS +orientation " \
  "^FAIL +pins +rst_axi_n is on the west edge, planned north" \
  -- openroad -python -no_splash scripts/check_floorplan.py \
  --def tests/cases/floorplan_faults.def --only macros,orientation,pins

# Signals routed on met5
expect_failure routing_met5 \
  "^FAIL +settings +MAX_ROUTING_LAYER is met5" \
  -- python3 scripts/check_floorplan.py --settings tests/cases/routing_met5.mk --only settings

exit $((failures > 0))
