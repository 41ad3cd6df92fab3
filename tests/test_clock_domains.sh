#!/usr/bin/env bash
# =============================================================================
# test_clock_domains.sh : the clock tree step's clock check, on a placed design
# =============================================================================
#
# Usage: tests/test_clock_domains.sh DB.odb (CI gives the global placement)
set -euo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
[ -f "${1:-}" ] || { echo "FAIL clock domains: no database '${1:-}'"; exit 1; }
TEST_ODB="$1" openroad -no_splash -exit "$root/tests/test_clock_domains.tcl"
