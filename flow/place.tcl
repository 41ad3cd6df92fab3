# =============================================================================
# place.tcl : scan stitching after global placement
# =============================================================================

set scan_stitch [file join [file dirname [info script]] scan_stitch.tcl]
if { [file exists $scan_stitch] } {
  source $scan_stitch
} else {
  utl::warn FLW 521 "flow/scan_stitch.tcl is not there yet: chains stay open"
}
