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

set ::efc_picture $::env(REPORTS_DIR)/congestion_$stage.png
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Instances/StdCells/*" visible true
  foreach category [[ord::get_db_block] getMarkerCategories] {
    if { [string match -nocase *congestion* [$category getName]] } {
      gui::select_marker_category $category
    }
  }
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -width 2000 $::efc_picture
} false
puts "Congestion report $report, picture $::efc_picture"
