#!/usr/bin/env bash
# =============================================================================
# test_eco_provision.sh : ECO provision check on good and bad inputs
# =============================================================================

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
script=$root/scripts/eco_provision.tcl
out=$root/build/checks/eco_provision_test
mkdir -p "$out"
passed=0
failed=0

expect() {
  local name=$1 want=$2
  shift 2
  env "$@" openroad -no_splash -exit "$script" > "$out/$name.log" 2>&1
  local got=$?
  if [ "$got" -eq "$want" ]; then
    echo "PASS $name (exit $got)"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $got, expected $want), see $out/$name.log"
    failed=$((failed + 1))
  fi
}

# Good database, then a free-area bar no lane can meet, a fanout bar no
# leaf can meet, a chain record without the lanes, and a missing database
grep -v 'u_lane' "$CHAINS" > "$out/chains_without_lanes.txt"
expect good              0 ECO_ODB="$ODB" ECO_CHAINS="$CHAINS"
expect free_area         1 ECO_ODB="$ODB" ECO_CHAINS="$CHAINS" ECO_MIN_FREE_UM2=1e9
expect leaf_fanout       1 ECO_ODB="$ODB" ECO_CHAINS="$CHAINS" ECO_MAX_LEAF_FANOUT=0
expect chain_record      1 ECO_ODB="$ODB" ECO_CHAINS="$out/chains_without_lanes.txt"
expect missing_database  2 ECO_ODB="$out/none.odb" ECO_CHAINS="$CHAINS"

echo "test_eco_provision: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
