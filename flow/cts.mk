# -----------------------------------------------------------------------------
# cts.mk
# Clock tree settings of the trace accumulator
# -----------------------------------------------------------------------------

# =============================================================================
# Clock tree
# =============================================================================

export PRE_CTS_TCL            = $(TRAC_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TRAC_FLOW)/post_cts.tcl

# Hold is repaired with 50 ps to spare for the step from estimated to
# extracted parasitics
export HOLD_SLACK_MARGIN = 0.05
