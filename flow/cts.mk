# -----------------------------------------------------------------------------
# cts.mk
# Clock tree settings of the trace accumulator
# -----------------------------------------------------------------------------

# =============================================================================
# Clock tree
# =============================================================================

# Leaves of at most 12 registers within 40 um, and clock gates gathered by
# fours within 150 um, in place of the builder's 1,386 um, which left leaves
# over the clock-path slew limit
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 12 -sink_clustering_max_diameter 40 \
  -macro_clustering_size 4 -macro_clustering_max_diameter 150

# CLOCK_TREE=designed (the default) builds the core clock's tree from the
# floorplan in clock_tree.tcl before the tree builder runs, which then builds
# the control clock's tree only: run13 passed the project's clock-tree check
# with it (0.418 ns of register skew at ss, extracted). CLOCK_TREE=builder
# gives the tree builder's tree with the net splitting of clock_repeat.tcl,
# which run10c and run12c used (1.225 ns).
export CLOCK_TREE ?= designed
ifeq ($(CLOCK_TREE),designed)
export CTS_ARGS = -clk_nets ctl_clk -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 12 -sink_clustering_max_diameter 40
else ifneq ($(CLOCK_TREE),builder)
$(error CLOCK_TREE is builder or designed, not $(CLOCK_TREE))
endif

export PRE_CTS_TCL            = $(TRAC_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TRAC_FLOW)/post_cts.tcl

# Hold is repaired with 50 ps to spare for the step from estimated to
# extracted parasitics
export HOLD_SLACK_MARGIN = 0.05
