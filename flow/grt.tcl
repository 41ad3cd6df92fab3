# =============================================================================
# grt.tcl : global routing with repair, overflow allowed
# =============================================================================

# The stock stage stops at any overflow, in its first route (GRT-0116) and
# in the incremental routes after repair (GRT-0232). The route of the
# central outline keeps 46 tracks of overflow, at most one a gcell, along
# the line where row 1 and the probe table end (y = 483.8 um). This stage is
# the stock one with that overflow allowed and reported, and without its
# antenna repair, which routes incrementally and stops at the same overflow.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

set flow_dir [file dirname [info script]]
source [file join $flow_dir global_route.tcl]

set report_dir $::env(REPORTS_DIR)
pin_access
global_route -congestion_iterations 30 -congestion_report_file $report_dir/congestion.rpt \
  -allow_congestion -verbose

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
global_route -end_incremental -allow_congestion \
  -congestion_report_file $report_dir/congestion_post_repair_design.rpt

# Setup and hold with routed parasitics
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $report_dir/congestion_post_repair_timing.rpt

# Antennas are repaired after detailed routing: repair_antennas here routes
# incrementally and stops at the same overflow (GRT-0232).
check_placement -verbose
check_antennas -report_file $report_dir/grt_antennas.log

estimate_parasitics -global_routing
report_metrics 5 "global route"
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
