# =============================================================================
# session.tcl : Tcl state needed before the SDC is read
# =============================================================================

# The flow leaves scan_en and scan_mode free so that shift paths get hold
# repair; the functional SDC reads this flag.
set ::efc_scan_free 1
