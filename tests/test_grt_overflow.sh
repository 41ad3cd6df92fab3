#!/usr/bin/env bash
# =============================================================================
# test_grt_overflow.sh : global-route overflow limit on set router outputs
# =============================================================================

set -u
cd "$(dirname "$0")/.."
root=$(pwd)
out=$root/build/checks/test_grt_overflow
rm -rf "$out"
mkdir -p "$out"

# Congestion table as the router prints it, with the given total overflow
table() {
  cat <<TEXT
[INFO GRT-0096] Final congestion report:
Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
---------------------------------------------------------------------------------------
li1                  0             0            0.00%             0 /  0 /  0
met1            225434         93147           41.32%             0 /  0 /  0
met2            286597        111676           38.97%             0 /  1 /  $1
---------------------------------------------------------------------------------------
Total           908260        318492           35.07%             0 /  1 /  $1

[INFO GRT-0018] Total wirelength: 3066711 um
TEXT
}

passed=0
failed=0

# One output, the limit, and whether the stage must go on
expect() {
  local name=$1 limit=$2 want=$3
  cat > "$out/$name.tcl" <<TCL
source $root/flow/grt_overflow.tcl
set stream [open $out/$name.txt]
set text [read \$stream]
close \$stream
if { [catch { efc_route_overflow \$text "$name" $limit } message] } {
  puts "STOPPED \$message"
} else {
  puts "WENT ON \$message"
}
TCL
  local result
  result=$(tclsh "$out/$name.tcl" 2>&1 | tail -1)
  if [[ $result == "$want"* ]]; then
    echo "PASS $name: $result"
    passed=$((passed + 1))
  else
    echo "FAIL $name: wanted $want, got: $result"
    failed=$((failed + 1))
  fi
}

table 0 > "$out/clean.txt"
expect clean 10 "WENT ON 0"

table 10 > "$out/at_limit.txt"
expect at_limit 10 "WENT ON 10"

table 11 > "$out/over_limit.txt"
expect over_limit 10 "STOPPED"

{ table 0; table 81; } > "$out/last_table.txt"
expect last_table 10 "STOPPED"

grep -v '^Total  ' "$out/clean.txt" > "$out/no_table.txt"
expect no_table 10 "STOPPED"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
