# =============================================================================
# gianyar_efc_func.sdc : functional mode clocks, ports and crossings
# =============================================================================

source /opt/signoff/sdc.tcl

# =============================================================================
# Clocks
# =============================================================================

create_clock -name clk_core -period 13.333 [get_ports clk_core]
create_clock -name clk_axi  -period 26.666 -waveform {0.000 13.333} [get_ports clk_axi]
create_clock -name clk_dsp  -period 18.870 [get_ports clk_dsp]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.40 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# clk_axi is divided from clk_core outside the block and timed as synchronous
# to it. The two pins may be 0.25 ns apart either way (Gianyar-EFC interface
# specification, section 2.1), so that skew is added between the two clocks.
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

# Functional use holds both scan controls low. The flow sets ::efc_scan_free
# to leave them free, so that the shift paths get hold repair as well.
set scan_free [expr {[info exists ::efc_scan_free] && $::efc_scan_free}]
if {!$scan_free} {
  set_case_analysis 0 [get_ports scan_en]   ;# scan shift is off in functional use
  set_case_analysis 0 [get_ports scan_mode] ;# internal resets follow their synchronizers
}

# =============================================================================
# Report streams, clk_dsp
# =============================================================================

set dsp [at_mean_arrival clk_dsp]
set_input_delay  {*}$dsp -max 10.4 [get_ports {rpt_tdata[*] rpt_tvalid[*] rpt_tlast[*]}]
set_input_delay  {*}$dsp -min 0.0  [get_ports {rpt_tdata[*] rpt_tvalid[*] rpt_tlast[*]}]
set_output_delay {*}$dsp -max 10.4 [get_ports {rpt_tready[*]}]
set_output_delay {*}$dsp -min 0.0  [get_ports {rpt_tready[*]}]

# =============================================================================
# AXI4-Lite register port, clk_axi
# =============================================================================

set axi [at_mean_arrival clk_axi]
set axi_inputs  [get_ports -filter "direction == input"  s_axil_*]
set axi_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay  {*}$axi -max 10.7 $axi_inputs
set_input_delay  {*}$axi -min 0.0  $axi_inputs
set_output_delay {*}$axi -max 10.7 $axi_outputs
set_output_delay {*}$axi -min 0.0  $axi_outputs

# =============================================================================
# Probe strobe and interrupt, clk_core
# =============================================================================

set core [at_mean_arrival clk_core]
set_input_delay  {*}$core -max 4.7 [get_ports probe_strobe]
set_input_delay  {*}$core -min 0.0 [get_ports probe_strobe]
set_output_delay {*}$core -max 4.7 [get_ports irq_round_done]
set_output_delay {*}$core -min 0.0 [get_ports irq_round_done]

# =============================================================================
# Scan ports
# =============================================================================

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

if {!$scan_free} {
  set_input_delay {*}$core -max 10.0 [get_ports {scan_en scan_mode}]
  set_input_delay {*}$core -min 0.0  [get_ports {scan_en scan_mode}]
} else {
  # Left free in the flow, both controls are static test inputs that reach
  # every domain. They are bounded like asynchronous inputs, so that repair
  # works on the shift paths behind them and not on a made-up crossing.
  set_max_delay 10.0 -ignore_clock_latency -from [get_ports {scan_en scan_mode}]
  set_false_path -hold -from [get_ports {scan_en scan_mode}]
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

# The stream FIFOs' Gray pointers, the read mux from their DSP-side storage and
# the reset and state synchronizers are the only paths between clk_dsp and
# clk_core, which have no phase relation. Each path is bounded below the
# shortest period so that a pointer settles before its synchronizer samples it
# twice, and hold has no meaning across it.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_core]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_dsp]
