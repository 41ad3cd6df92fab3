# =============================================================================
# config_cts.mk : ORFS clock tree settings for gianyar_efc
# =============================================================================

# Timing repair runs in the hook, after the SDC is read again with the
# tree built, so that port budgets count from the real clock arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(EFC_ROOT)/flow/clock_trunk.tcl
export POST_CTS_TCL           = $(EFC_ROOT)/flow/cts.tcl
export EFC_SDC_FILE           = $(SDC_FILE)

export HOLD_SLACK_MARGIN = 0.05

# The tree builder's arguments (CTS_ARGS) are set in clock_trunk.tcl,
# which names the nets below the trunks and the clock gates.
