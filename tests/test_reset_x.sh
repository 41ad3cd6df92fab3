#!/usr/bin/env bash
# =============================================================================
# test_reset_x.sh : reset_x passes the RTL and fails a missing reset term
# =============================================================================

set -u
cd "$(dirname "$0")/.."
root=$(pwd)
out=$root/build/checks/test_reset_x
checks=(make --no-print-directory -f scripts/checks.mk ROOT="$root")

rm -rf "$out"
mkdir -p "$out"

passed=0
failed=0

# Runs reset-x on an RTL folder and checks its status and lines
expect_run() {
  local name=$1 rtl=$2 want=$3
  shift 3
  "${checks[@]}" reset-x RESET_RTL="$rtl" RESET_OUT="$out/$name" > "$out/$name.log" 2>&1
  local status=$?
  if { [ "$want" = pass ] && [ $status -ne 0 ]; } || { [ "$want" = fail ] && [ $status -eq 0 ]; }; then
    echo "FAIL $name: exit status $status, expected to $want"
    grep -E '^(PASS|FAIL) |reset_x:' "$out/$name.log" | head -20
    failed=$((failed + 1))
    return
  fi
  for line in "$@"; do
    if ! grep -qE "$line" "$out/$name.log"; then
      echo "FAIL $name: no line matching '$line' in $out/$name.log"
      failed=$((failed + 1))
      return
    fi
  done
  echo "PASS $name"
  passed=$((passed + 1))
}

# Copies the RTL with the first line matching a pattern deleted from one
# file, or every such line when the fourth argument is "all"
remove_line() {
  local name=$1 file=$2 pattern=$3 scope=${4:-first}
  mkdir -p "$out/$name/rtl"
  cp rtl/*.sv "$out/$name/rtl/"
  if [ "$scope" = all ]; then
    sed -i "/$pattern/d" "$out/$name/rtl/$file"
  else
    sed -i "0,/$pattern/{/$pattern/d}" "$out/$name/rtl/$file"
  fi
  if cmp -s "rtl/$file" "$out/$name/rtl/$file"; then
    echo "FAIL $name: no line of rtl/$file matches '$pattern'"
    failed=$((failed + 1))
    return 1
  fi
}

expect_run rtl rtl pass "^reset_x: 4 passed, 0 failed"

# BVALID loses its reset term, so it stays X with BREADY low
if remove_line bvalid_reset efc_axil_slave.sv "s_axil_bvalid <= 1'b0;"; then
  expect_run bvalid_reset "$out/bvalid_reset/rtl" fail \
    "^FAIL +all " "s_axil_bvalid is 0+x at .*not cleared in reset" "^reset_x: 0 passed, 4 failed"
fi

# TREADY loses the reset terms of both its register and the running flag
# that gates it, so it is X while rst_dsp_n is asserted
if remove_line tready_reset efc_stream_fifo.sv "\(ready  *\|dsp_running \)<= 1'b0;" all; then
  expect_run tready_reset "$out/tready_reset/rtl" fail \
    "^FAIL +all " "^FAIL +dsp " "rpt_tready is x+ at .*not cleared in reset" "^PASS +core " "^PASS +axi "
fi

echo "test_reset_x: $passed passed, $failed failed"
[ $failed -eq 0 ]
