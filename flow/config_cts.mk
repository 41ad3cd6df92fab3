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

# Clusters of up to 30 sinks within 100 um took the trial tree from 905 to
# 564 buffers, with the same latency.
export CTS_CLUSTER_SIZE     = 30
export CTS_CLUSTER_DIAMETER = 100

