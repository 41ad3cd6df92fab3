# =============================================================================
# antennas.tcl : antenna repair with margin after global routing
# =============================================================================

# The stock pass repairs to the rule's ratio. Long nets that the detailed
# router later reroutes can break it again, so a second pass keeps 30% in
# hand, which avoids another detailed route for antennas.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
