# =============================================================================
# picture.tcl : layout picture of the latest database
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

# The newest of the final, placed and floorplan databases
set stage ""
set newest 0
foreach candidate { 6_final 3_place 3_3_place_gp 2_floorplan } {
  set path $::env(RESULTS_DIR)/$candidate.odb
  if { [file exists $path] && [file mtime $path] > $newest } {
    set stage $candidate
    set newest [file mtime $path]
  }
}
if { [info exists ::env(EFC_PICTURE_STAGE)] } {
  set stage $::env(EFC_PICTURE_STAGE)
}
read_db $::env(RESULTS_DIR)/$stage.odb
set ::efc_picture $::env(REPORTS_DIR)/gianyar_efc_$stage.png
set ::efc_routed [string match {[56]_*} $stage]

# The views are drawn off screen in a GUI session of their own.
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible $::efc_routed
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible $::efc_routed
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -width 2000 $::efc_picture
} false

puts "Picture written to $::efc_picture"
