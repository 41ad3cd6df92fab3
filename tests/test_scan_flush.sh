#!/usr/bin/env bash
# =============================================================================
# test_scan_flush.sh : scan_flush passes good chains and fails broken ones
# =============================================================================

set -u
cd "$(dirname "$0")/.."
root=$(pwd)
results=${RESULTS:-$root/build/flow/base/results/sky130hd/gianyar_efc/base}
out=$root/build/checks/test_scan_flush
checks=(make --no-print-directory -f scripts/checks.mk ROOT="$root")

# Latest database with stitched chains
odb=${ODB:-}
if [ -z "$odb" ]; then
  for stage in 6_final 3_place; do
    if [ -f "$results/$stage.odb" ]; then
      odb=$results/$stage.odb
      break
    fi
  done
fi
chains=${CHAINS:-$results/scan_chains.txt}
if [ -z "$odb" ] || [ ! -f "$odb" ] || [ ! -f "$chains" ]; then
  echo "FAIL inputs: no database or chain record in $results"
  echo "test_scan_flush: 0 passed, 1 failed"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out"
cp "$odb" "$out/design.odb"
cp "$chains" "$out/scan_chains.txt"
odb=$out/design.odb
chains=$out/scan_chains.txt

passed=0
failed=0

# Checks that a log holds every expected line
expect_lines() {
  local name=$1 log=$2
  shift 2
  for line in "$@"; do
    if ! grep -qE "$line" "$log"; then
      echo "FAIL $name: no line matching '$line' in $log"
      grep -E '^(PASS|FAIL) |scan_flush:' "$log" | head -20
      failed=$((failed + 1))
      return 1
    fi
  done
  echo "PASS $name"
  passed=$((passed + 1))
}

# =============================================================================
# Inputs refused before any simulation
# =============================================================================

"${checks[@]}" scan-flush ODB="$out/none.odb" CHAINS="$chains" SCAN_OUT="$out/missing" > "$out/missing.log" 2>&1
expect_lines missing_database "$out/missing.log" "^scan_flush: error: .*none\.odb is missing"

sed '3a flop 0 1 extra words' "$chains" > "$out/unparsed_chains.txt"
"${checks[@]}" scan-flush ODB="$odb" CHAINS="$out/unparsed_chains.txt" SCAN_OUT="$out/unparsed" > "$out/unparsed.log" 2>&1
expect_lines unparsed_record "$out/unparsed.log" "^scan_flush: error: .*:4: unparsed line: flop 0 1 extra words"

# =============================================================================
# Broken copy of the netlist
# =============================================================================

# Chain 3 has two neighbours' scan inputs swapped, which takes one flop out
# of the chain. Chain 0 has one scan input cut.
"${checks[@]}" scan-netlist ODB="$odb" CHAINS="$chains" SCAN_OUT="$out/netlist" > "$out/netlist.log" 2>&1
length_0=$(awk '$1 == "chain" && $2 == 0 { print $6 }' "$chains")
length_3=$(awk '$1 == "chain" && $2 == 3 { print $6 }' "$chains")
count=$(grep -c '^chain ' "$chains")

python3 - "$out/netlist/netlist.v" "$out/broken.v" "$chains" > "$out/break.log" 2>&1 << 'EOF'
import re
import sys

netlist, broken, chains = sys.argv[1:]
record = {}
for line in open(chains):
    fields = line.split()
    if fields and fields[0] == "flop":
        record[int(fields[1]), int(fields[2])] = fields[3].replace("\\", "")
lengths = {chain: position + 1 for chain, position in record}
text = open(netlist).read()


def scan_input(name):
    start = re.search(r"^\s*\S+\s+\\?" + re.escape(name) + r"\s+\(", text, re.M)
    end = text.index(");", start.end())
    pin = re.compile(r"\.SCD\(([^()]*)\)").search(text, start.end(), end)
    return pin


def connect(name, net):
    global text
    pin = scan_input(name)
    text = text[:pin.start(1)] + net + text[pin.end(1):]


middle = lengths[3] // 2
first, second = record[3, middle], record[3, middle + 1]
first_net, second_net = scan_input(first).group(1), scan_input(second).group(1)
assert first_net != second_net
connect(first, second_net)
connect(second, first_net)
connect(record[0, lengths[0] // 2], "")
open(broken, "w").write(text)
print(f"swapped {first} and {second}, cut {record[0, lengths[0] // 2]}")
EOF
if [ $? -ne 0 ]; then
  echo "FAIL break: the netlist copy could not be broken, see $out/break.log"
  failed=$((failed + 1))
fi

# The record puts chain 0 on clk_core, though its flops shift on clk_axi
sed 's/^chain 0 clock clk_axi /chain 0 clock clk_core /' "$chains" > "$out/wrong_clock_chains.txt"

# =============================================================================
# Good and broken inputs, run side by side
# =============================================================================

"${checks[@]}" scan-flush ODB="$odb" CHAINS="$chains" SCAN_OUT="$out/good" SCAN_THREADS=2 > "$out/good.log" 2>&1 &
good=$!
"${checks[@]}" scan-flush NETLIST="$out/broken.v" CHAINS="$chains" SCAN_OUT="$out/broken" > "$out/broken.log" 2>&1 &
broken=$!
"${checks[@]}" scan-flush NETLIST="$out/netlist/netlist.v" CHAINS="$out/wrong_clock_chains.txt" \
  SCAN_OUT="$out/wrong_clock" > "$out/wrong_clock.log" 2>&1 &
wrong_clock=$!
wait $good
good_status=$?
wait $broken
broken_status=$?
wait $wrong_clock
wrong_clock_status=$?

if [ $good_status -eq 0 ]; then
  expect_lines good_netlist "$out/good.log" "^scan_flush: $count passed, 0 failed"
else
  echo "FAIL good_netlist: exit status $good_status"
  tail -15 "$out/good.log"
  failed=$((failed + 1))
fi

if [ $broken_status -ne 0 ]; then
  expect_lines broken_netlist "$out/broken.log" \
    "^FAIL +chain 0 +clock clk_axi +length +- record +$length_0 " \
    "^FAIL +chain 3 +clock clk_core +length +$((length_3 - 1)) record +$length_3 " \
    "^scan_flush: $((count - 2)) passed, 2 failed"
else
  echo "FAIL broken_netlist: the check passed"
  failed=$((failed + 1))
fi

if [ $wrong_clock_status -ne 0 ]; then
  expect_lines wrong_clock "$out/wrong_clock.log" \
    "^FAIL +chain 0 +clock clk_core +length +$length_0 record +$length_0 +scan_out moved [0-9]+ times away from clk_core edges" \
    "^scan_flush: $((count - 1)) passed, 1 failed"
else
  echo "FAIL wrong_clock: the check passed"
  failed=$((failed + 1))
fi

echo "test_scan_flush: $passed passed, $failed failed"
[ $failed -eq 0 ]
