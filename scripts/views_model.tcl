# =============================================================================
# views_model.tcl : Liberty timing model of the block at one corner
# =============================================================================

set design $::env(HANDOFF_DESIGN)
set stem   $::env(HANDOFF_OUT)/$design
set corner $::env(HANDOFF_CORNER)

# Only this corner's cell Liberty is loaded, beside the macros' typical
# view. With several corners in one session, write_timing_model gives the
# fast model the slow clock-to-output delays, which hides hold misses in
# the parent.
read_db $::env(HANDOFF_ODB)
read_liberty $::env(HANDOFF_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
foreach library $::env(HANDOFF_MACRO_LIBS) {
  read_liberty $library
}
read_spef ${stem}_$corner.spef
read_sdc $::env(HANDOFF_MODEL_SDC)

report_parasitic_annotation

write_timing_model -library_name ${design}_$corner -cell_name $design ${stem}_$corner.lib
