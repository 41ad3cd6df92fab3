#!/usr/bin/env bash
# =============================================================================
# test_clock_report.sh : clock report fails on tight limits and bad inputs
# =============================================================================

set -u
cd "$(dirname "$0")/.."

odb=${ODB:-build/flow/base/results/sky130hd/gianyar_efc/base/6_final.odb}
corner=${CORNER:-tt_025C_1v80}
out=build/clock/test
options=("$@")
failures=0
mkdir -p $out

# Runs the report at one corner into out/NAME.txt and returns its status
run_report() {
  local name=$1
  shift
  bash scripts/clock_report.sh --corners "$corner" --out "$out/$name" "$@" > "$out/$name.txt" 2>&1
}

# Passes when the status and every expected line match
expect() {
  local name=$1 status=$2 wanted=$3
  shift 3
  if [ "$status" -ne "$wanted" ]; then
    echo "FAIL $name: status $status, expected $wanted (see $out/$name.txt)"
    failures=$((failures + 1))
    return
  fi
  for line in "$@"; do
    if ! grep -qE "$line" "$out/$name.txt"; then
      echo "FAIL $name: no line matching '$line' in $out/$name.txt"
      failures=$((failures + 1))
      return
    fi
  done
  echo "PASS $name"
}

# =============================================================================
# Measured figures
# =============================================================================

# Prints the insertion delay, skew and match figures of out/NAME.txt
figures() {
  local file=$out/$1.txt
  local insertion skew match
  insertion=$(sed -n "s/^.* clk_core insertion $corner: max \([0-9.]*\) ns.*/\1/p" "$file")
  skew=$(sed -n "s/^.* clk_core skew $corner: \([0-9.]*\) ns.*/\1/p" "$file")
  match=$(sed -n "s/^.* clk_axi match $corner: .*, [+-]\([0-9.]*\) ns, limit.*/\1/p" "$file")
  if [ -n "$insertion" ] && [ -n "$skew" ] && [ -n "$match" ]; then
    echo "$insertion $skew $match"
  fi
}

run_report measured --odb "$odb" "${options[@]}"
read -r insertion skew match <<< "$(figures measured)"
if [ -z "${match:-}" ]; then
  echo "FAIL measured: the report gave no figures (see $out/measured.txt)"
  exit 1
fi
echo "measured at $corner: insertion $insertion ns, skew $skew ns, match $match ns"

below() { awk -v value="$1" 'BEGIN { printf "%.3f", value - 0.001 }'; }
above() { awk -v value="$1" 'BEGIN { printf "%.3f", value + 0.001 }'; }

# =============================================================================
# Limits 1 ps either side of the figures
# =============================================================================

run_report tight_limits --odb "$odb" "${options[@]}" \
  --insertion-max "$(below $insertion)" --skew-max "$(below $skew)" --match-max "$(below $match)"
expect tight_limits $? 1 \
  "^FAIL clk_core insertion $corner: max $insertion ns" \
  "^FAIL clk_core skew $corner: $skew ns" \
  "^FAIL clk_axi match $corner:" \
  "^RESULT FAIL"

run_report loose_limits --odb "$odb" "${options[@]}" \
  --insertion-max "$(above $insertion)" --skew-max "$(above $skew)" --match-max "$(above $match)"
expect loose_limits $? 0 \
  "^PASS clk_core insertion $corner: max $insertion ns" \
  "^PASS clk_core skew $corner: $skew ns" \
  "^PASS clk_axi match $corner:" \
  "^RESULT PASS"

# =============================================================================
# One sink delayed
# =============================================================================

# A delay buffer goes in front of the latest clk_core register, on a copy of
# the database, which must raise the skew above the limit set 1 ps over the
# clean figure. The buffer's new net has no wires, so both runs of this case
# take the estimate.
if [[ " ${options[*]} " == *" --estimate "* ]]; then
  baseline=measured
else
  baseline=measured_estimate
  run_report $baseline --odb "$odb" --estimate
fi
read -r base_insertion base_skew base_match <<< "$(figures $baseline)"
if [ -z "${base_match:-}" ]; then
  echo "FAIL delayed_sink: the estimate gave no figures (see $out/$baseline.txt)"
  exit 1
fi
latest=$(sed -n 's/^clk_core  *latest register .* ns  *//p' "$out/$baseline/$corner.rpt")
cat > "$out/delay_sink.tcl" <<'EOF_TCL'
read_db $::env(DELAY_ODB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set pin [get_pins $::env(DELAY_PIN)]
insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_1 -load_pins $pin \
  -buffer_name delayed_sink_buffer -net_name delayed_sink_net
write_db $::env(DELAY_OUT)
EOF_TCL
rm -f "$out/delayed_sink.odb"
DELAY_ODB=$odb DELAY_PIN=$latest DELAY_OUT=$out/delayed_sink.odb PDK_ROOT=${PDK_ROOT:-/opt/pdk} \
  openroad -no_splash -exit "$out/delay_sink.tcl" > "$out/delay_sink.log" 2>&1
run_report delayed_sink --odb "$out/delayed_sink.odb" --estimate --insertion-max "$(above "$base_insertion")" \
  --skew-max "$(above "$base_skew")" --match-max "$(above "$base_match")"
expect delayed_sink $? 1 \
  "^FAIL clk_core skew $corner:" \
  "^RESULT FAIL"

# =============================================================================
# Bad inputs
# =============================================================================

run_report missing_database --odb "$out/no_such.odb" "${options[@]}"
status=$?
if grep -q '^PASS' "$out/missing_database.txt"; then
  status=0
fi
expect missing_database $status 2 "^ERROR missing input $out/no_such.odb" "^RESULT FAIL"

run_report missing_spef --odb "$odb" --spef "$out/no_such.spef"
expect missing_spef $? 2 "^ERROR missing input $out/no_such.spef" "^RESULT FAIL"

# A placed database cannot be extracted, and its limit checks must not pass.
if [[ " ${options[*]} " == *" --estimate "* ]]; then
  run_report unrouted --odb "$odb"
  status=$?
  if grep -q '^PASS clk_core' "$out/unrouted.txt"; then
    status=0
  fi
  expect unrouted $status 2 \
    "the database is not routed" \
    "^FAIL clk_core insertion $corner: not run" \
    "^RESULT FAIL"
else
  echo "SKIP unrouted: runs with --estimate only, on a placed database"
fi

exit $((failures > 0))
