# =============================================================================
# floorplan.tcl : scan replacement after the floorplan is made
# =============================================================================

set scan_replace [file join [file dirname [info script]] scan_replace.tcl]
if { [file exists $scan_replace] } {
  source $scan_replace
} else {
  utl::warn FLW 520 "flow/scan_replace.tcl is not there yet: flops stay without scan"
}
