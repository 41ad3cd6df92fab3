# =============================================================================
# congestion.tcl : trial global route after global placement
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage 3_3_place_gp
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] global_route.tcl]

# The clock is routed as signal here: the tree is not built yet.
set report $::env(REPORTS_DIR)/congestion_$stage.rpt
global_route -congestion_report_file $report -allow_congestion -verbose

puts "Congestion report $report"
