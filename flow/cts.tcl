# =============================================================================
# cts.tcl : timing repair after the clock tree is built
# =============================================================================

# The SDC counts port budgets from the clock arrival once the tree exists,
# so it is read again here. SDC_FILE is not passed to this stage.
set ::clock_tree_built 1
set ::efc_scan_free 1
read_sdc $::env(EFC_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
