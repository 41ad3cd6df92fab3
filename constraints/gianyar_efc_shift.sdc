# =============================================================================
# gianyar_efc_shift.sdc : scan shift mode clocks, ports and crossings
# =============================================================================

source /opt/signoff/sdc.tcl

# =============================================================================
# Clocks
# =============================================================================

# Every clock shifts at 25 MHz from the tester. Chains never mix clocks.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_axi  -period 40.0 [get_ports clk_axi]
create_clock -name clk_dsp  -period 40.0 [get_ports clk_dsp]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.40 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# The pins of clk_core and clk_axi may be 0.25 ns apart either way (Gianyar-EFC
# interface specification, section 2.1), so that skew is added between the
# two clocks.
set_clock_uncertainty -setup 0.65 -from [get_clocks clk_core] -to [get_clocks clk_axi]
set_clock_uncertainty -setup 0.65 -from [get_clocks clk_axi]  -to [get_clocks clk_core]
set_clock_uncertainty -hold  0.30 -from [get_clocks clk_core] -to [get_clocks clk_axi]
set_clock_uncertainty -hold  0.30 -from [get_clocks clk_axi]  -to [get_clocks clk_core]

# =============================================================================
# Derates, drivers and loads
# =============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, which stands in at every corner, so
# their delays carry twice the margin of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_*]

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The design limit is the cell library's own 1.5 ns. Every SRAM data and
# control input is held to 0.5 ns by the SRAM views of the flow and of
# sign-off, because the timer takes this command on designs, ports and
# clocks only, never on pins.
set_max_transition 1.50 [current_design]

# =============================================================================
# Scan controls
# =============================================================================

set_case_analysis 1 [get_ports scan_en]   ;# every scan flip-flop takes its scan input
set_case_analysis 1 [get_ports scan_mode] ;# internal resets are held inactive

# =============================================================================
# Ports, 10 ns on their own clocks
# =============================================================================

set dsp  [at_mean_arrival clk_dsp]
set axi  [at_mean_arrival clk_axi]
set core [at_mean_arrival clk_core]

set dsp_inputs  [get_ports {rpt_tdata[*] rpt_tvalid[*] rpt_tlast[*]}]
set axi_inputs  [get_ports -filter "direction == input"  s_axil_*]
set axi_outputs [get_ports -filter "direction == output" s_axil_*]
set core_inputs [get_ports {probe_strobe scan_en scan_mode}]

set_input_delay  {*}$dsp  -max 10.0 $dsp_inputs
set_input_delay  {*}$dsp  -min 0.0  $dsp_inputs
set_output_delay {*}$dsp  -max 10.0 [get_ports {rpt_tready[*]}]
set_output_delay {*}$dsp  -min 0.0  [get_ports {rpt_tready[*]}]
set_input_delay  {*}$axi  -max 10.0 $axi_inputs
set_input_delay  {*}$axi  -min 0.0  $axi_inputs
set_output_delay {*}$axi  -max 10.0 $axi_outputs
set_output_delay {*}$axi  -min 0.0  $axi_outputs
set_input_delay  {*}$core -max 10.0 $core_inputs
set_input_delay  {*}$core -min 0.0  $core_inputs
set_output_delay {*}$core -max 10.0 [get_ports irq_round_done]
set_output_delay {*}$core -min 0.0  [get_ports irq_round_done]

# Chain k shifts on the clock in position k, as flow/scan_stitch.tcl builds it.
set chain_clocks {clk_axi clk_dsp clk_dsp clk_core clk_core clk_core clk_core clk_core clk_core clk_core}
array set reference [list clk_core $core clk_axi $axi clk_dsp $dsp]
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set clock $reference([lindex $chain_clocks $chain])
  set_input_delay  {*}$clock -max 10.0 [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}$clock -min 0.0  [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$clock -max 10.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$clock -min 0.0  [get_ports "scan_out\[$chain\]"]
}

# =============================================================================
# Resets
# =============================================================================

# The three resets are asserted asynchronously and reach only their
# synchronizers, so they are bounded and not timed against a clock.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_axi_n rst_dsp_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_axi_n rst_dsp_n}]

# =============================================================================
# Crossings between clk_dsp and clk_core
# =============================================================================

# The scan flip-flops keep their D checks while they shift, so the functional
# crossings between clk_dsp and clk_core are still timed here, though they
# carry nothing in shift. They are bounded as in functional mode, because the
# two trees are not balanced against each other.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_core]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_dsp]
