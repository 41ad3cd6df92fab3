#!/usr/bin/env bash
# =============================================================================
# test_sram_views.sh : SRAM view input slew limits seen by the timer
# =============================================================================

set -u
cd "$(dirname "$0")/.."
root=$(pwd)
out=$root/build/checks/test_sram_views
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_sram_macros/lib

rm -rf "$out"
mkdir -p "$out/views"
python3 flow/sram_views.py --out "$out/views" > "$out/views.log" 2>&1 \
  || { echo "FAIL views: flow/sram_views.py stopped, see $out/views.log"; exit 1; }

cat > "$out/pair.v" <<'VERILOG'
module pair (input clk, input [8:0] address, input [9:0] probe_address,
             input [31:0] data, input [7:0] probe_data, input [3:0] mask,
             input select, input write,
             output [31:0] bank_out, output [7:0] probe_out);
  sky130_sram_2kbyte_1rw1r_32x512_8 bank (.clk0(clk), .csb0(select), .web0(write),
    .wmask0(mask), .addr0(address), .din0(data), .dout0(bank_out),
    .clk1(clk), .csb1(select), .addr1(address), .dout1());
  sky130_sram_1kbyte_1rw1r_8x1024_8 probe (.clk0(clk), .csb0(select), .web0(write),
    .wmask0(mask[0]), .addr0(probe_address), .din0(probe_data), .dout0(probe_out),
    .clk1(clk), .csb1(select), .addr1(probe_address), .dout1());
endmodule
VERILOG

passed=0
failed=0

# Input slew on every data and control port, and the pins expected over
expect_pins() {
  local name=$1 slew=$2 want=$3
  cat > "$out/$name.tcl" <<TCL
read_liberty $out/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $out/views/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib
read_verilog $out/pair.v
link_design pair
create_clock -period 20 [get_ports clk]
set_input_transition 0.05 [get_ports clk]
set_input_transition $slew [get_ports {address* probe_address* data* probe_data* mask* select write}]
report_check_types -max_slew -violators
TCL
  sta -no_splash -exit "$out/$name.tcl" > "$out/$name.log" 2>&1
  local count limits
  count=$(grep -c 'VIOLATED' "$out/$name.log")
  limits=$(awk '/VIOLATED/ { print $2 }' "$out/$name.log" | sort -u | tr '\n' ' ')
  if [ "$count" -eq "$want" ] && { [ "$want" -eq 0 ] || [ "$limits" = "0.50 " ]; }; then
    echo "PASS $name: $count pins over their limit ${limits:-none}"
    passed=$((passed + 1))
  else
    echo "FAIL $name: $count pins over limits '${limits}', expected $want at 0.50, see $out/$name.log"
    failed=$((failed + 1))
  fi
}

# Inputs: 9+9+32+4+2+1 on the bank, 10+10+8+1+2+1 on the probe table
expect_pins within 0.45 0
expect_pins over   0.60 89

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
