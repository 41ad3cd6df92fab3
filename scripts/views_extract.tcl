# =============================================================================
# views_extract.tcl : parasitics of the final layout, one SPEF per corner
# =============================================================================

set design  $::env(HANDOFF_DESIGN)
set stem    $::env(HANDOFF_OUT)/$design
set corners $::env(HANDOFF_CORNERS)

read_db $::env(HANDOFF_ODB)

# The kit has one set of extraction rules, which serves every corner, so
# the wires are extracted once and the SPEF is copied under each corner's
# name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RCX)

set first ${stem}_[lindex $corners 0].spef
file delete $first
write_spef $first
if {![file exists $first] || [file size $first] == 0} {
  error "no parasitics extracted, the database may not be routed"
}
foreach corner [lrange $corners 1 end] {
  file copy -force $first ${stem}_$corner.spef
}
puts "One extraction with [file tail $::env(HANDOFF_RCX)], written for $corners"
