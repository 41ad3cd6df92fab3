# =============================================================================
# place.tcl : scan stitching after global placement
# =============================================================================

source [file join [file dirname [info script]] scan_stitch.tcl]
