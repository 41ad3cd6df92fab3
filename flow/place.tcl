# =============================================================================
# place.tcl : scan stitching and corridor buffers after global placement
# =============================================================================

set flow_dir [file dirname [info script]]

set scan_stitch [file join $flow_dir scan_stitch.tcl]
if { [file exists $scan_stitch] } {
  source $scan_stitch
} else {
  utl::warn FLW 521 "flow/scan_stitch.tcl is not there yet: chains stay open"
}

source [file join $flow_dir corridors.tcl]
