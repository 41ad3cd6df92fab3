# =============================================================================
# sram_clock_estimate.tcl : SRAM clock pin arrivals on a parasitic estimate
# =============================================================================
#
# A probe of the run records, not part of the flow. Run in a clone as an
# ORFS script: PROBE_ODB, PROBE_SDC (names in the results folder) and
# PROBE_EST (place or grt), e.g.
#   make --eval 'x: ; $(ORFS) run RUN_SCRIPT=$(ROOT)/runs/probes/sram_clock_estimate.tcl RUN_LOG_NAME_STEM=probe' x
# (run r33, section 6). The register search also lists the SRAMs, so its
# latest entry can be an SRAM pin.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PROBE_ODB) $::env(PROBE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if { $::env(PROBE_EST) == "grt" } { estimate_parasitics -global_routing } else { estimate_parasitics -placement }
set_propagated_clock [all_clocks]
foreach p [get_pins -hierarchical */u_sram/clk*] {
  puts [format "ARR %-40s %.3f" [get_full_name $p] [get_property $p arrival_max_rise]]
}
set worst 0; set wp ""
foreach p [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "is_clock==1"] {
  set a [get_property $p arrival_max_rise]
  if { $a ne "" && $a > $worst } { set worst $a; set wp [get_full_name $p] }
}
puts [format "REG latest %s %.3f" $wp $worst]
