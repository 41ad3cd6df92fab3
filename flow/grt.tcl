# =============================================================================
# grt.tcl : global routing with repair and antenna repair
# =============================================================================

# The stock stage, plus the antenna repair that the stock stage leaves out
# unless MAX_REPAIR_ANTENNAS_ITER_GRT is set, here with a ratio margin so
# that the detailed route's longer wires stay under the rule. The central
# outline's macro edges are on the gcell grid rule of the floorplan
# document (section 4), which left no overflow in the trial route.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

set flow_dir [file dirname [info script]]
source [file join $flow_dir global_route.tcl]

set report_dir $::env(REPORTS_DIR)
pin_access

# On run r34's clock tree the first route with 30 congestion iterations
# stopped with 81 tracks over at two dout1 edges. With 100 it left 0 or 1
# track, and with other layer capacities one track in one to three gcells
# of the central band. The detailed router takes such overflow, so each
# route here may leave up to EFC_GRT_OVERFLOW_LIMIT tracks, and the stage
# stops above that or when the route's congestion table cannot be read.
source [file join $flow_dir grt_overflow.tcl]

efc_global_route "first route" -congestion_iterations 100 \
  -congestion_report_file $report_dir/congestion.rpt

# With cloned gates the first route disables the non-default rule of the
# macro tree's root net to relieve congestion (GRT-0273), and the antenna
# repair's incremental route then counted 200 tracks of that net against 9
# in one gcell and stopped (GRT-0232, runs r21 and r22e). The rule is taken
# off every clock net once the first route is done, so that the later
# routes treat these nets as the first route left them.
if { [info exists ::env(EFC_GATE_CLONES)] && $::env(EFC_GATE_CLONES) } {
  set ndr_nets 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL" } {
      $net setNonDefaultRule NULL
      incr ndr_nets
    }
  }
  puts "Non-default rules taken off $ndr_nets clock nets after the first route"
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Slew and capacitance with routed parasitics
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
efc_global_route "after repair_design" -end_incremental \
  -congestion_report_file $report_dir/congestion_post_repair_design.rpt

# Setup and hold with routed parasitics
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
efc_global_route "after repair_timing" -end_incremental \
  -congestion_report_file $report_dir/congestion_post_repair_timing.rpt

# Antennas, with a margin of 30% under the ratio. Congestion is allowed as
# in the routes above, and the detailed route judges what is left.
check_antennas -report_file $report_dir/grt_antennas_before.log
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose
check_antennas -report_file $report_dir/grt_antennas.log

estimate_parasitics -global_routing
report_metrics 5 "global route"
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
