#!/usr/bin/env bash
# =============================================================================
# test_ci_unconstrained.sh : CI's endpoint check on zero, one and two misses
# =============================================================================

set -u
cd "$(dirname "$0")/.."
root=$(pwd)
out=$root/build/checks/test_ci_unconstrained
liberty=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

rm -rf "$out"
mkdir -p "$out"

cat > "$out/pair.v" <<'VERILOG'
module pair (input clk, input d, output q, output r);
  sky130_fd_sc_hd__dfxtp_1 first  (.CLK(clk), .D(d), .Q(q));
  sky130_fd_sc_hd__dfxtp_1 second (.CLK(clk), .D(d), .Q(r));
endmodule
VERILOG

passed=0
failed=0

# Output ports given an output delay, and the message count expected
expect_count() {
  local name=$1 constrained=$2 want=$3
  cat > "$out/$name.tcl" <<TCL
source $root/flow/ci_setup.tcl
read_liberty $liberty
read_verilog $out/pair.v
link_design pair
create_clock -period 10 [get_ports clk]
set_input_delay 1 -clock clk [get_ports d]
foreach port {$constrained} { set_output_delay 1 -clock clk [get_ports \$port] }
check_setup -verbose > $out/$name.rpt
set stream [open $out/$name.rpt]
set text [read \$stream]
close \$stream
foreach message [efc_unconstrained_messages \$text] { puts "MESSAGE \$message" }
puts "COUNT [llength [efc_unconstrained_messages \$text]]"
TCL
  sta -no_splash -exit "$out/$name.tcl" > "$out/$name.log" 2>&1
  local count
  count=$(sed -n 's/^COUNT //p' "$out/$name.log")
  if [ "$count" = "$want" ]; then
    echo "PASS $name: $count message(s)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: '${count}' message(s), expected $want, see $out/$name.log"
    failed=$((failed + 1))
  fi
}

expect_count none "q r" 0
expect_count one  "r"   1
expect_count two  ""    1

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
