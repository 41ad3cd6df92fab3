# =============================================================================
# sram_clock_grt.tcl : first global route of 4_cts.odb, SRAM clock arrivals on its estimate
# =============================================================================
#
# A probe of the run records, not part of the flow. Run in a clone as an
# ORFS script, as sram_clock_estimate.tcl (run r33, section 6). The
# congestion report is written to build/probe_congestion.rpt.

set efc_root [file normalize [file join [file dirname [info script]] .. ..]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $efc_root/flow/global_route.tcl
pin_access
global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $efc_root/build/probe_congestion.rpt
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing
foreach p [get_pins -hierarchical */u_sram/clk*] {
  puts [format "ARR %-40s %.3f" [get_full_name $p] [get_property $p arrival_max_rise]]
}
set worst 0; set wp ""
foreach p [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "is_clock==1"] {
  if { [get_property [$p instance] is_memory] } continue
  set a [get_property $p arrival_max_rise]
  if { $a ne "" && $a > $worst } { set worst $a; set wp [get_full_name $p] }
}
puts [format "REG latest %s %.3f" $wp $worst]
report_worst_slack -max
report_worst_slack -min
