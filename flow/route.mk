# -----------------------------------------------------------------------------
# route.mk
# Routing settings of the trace accumulator
# -----------------------------------------------------------------------------

# =============================================================================
# Global routing
# =============================================================================

export PRE_GLOBAL_ROUTE_TCL  = $(TRAC_FLOW)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TRAC_FLOW)/post_global_route.tcl

# CLOCK_SPACING=trunk keeps the upper clock tree's long nets 1.7 um from
# other wires on met3 and met4 (clock_spacing.tcl), which halved the ECO's
# largest clock-arrival change in run17 but did not bring it within 1 ps.
# The default, none, is the flow of the signed-off runs.
export CLOCK_SPACING ?= none
ifeq ($(filter none trunk,$(CLOCK_SPACING)),)
$(error CLOCK_SPACING is none or trunk, not $(CLOCK_SPACING))
endif

# The router gives no vertical capacity to the cell that holds an SRAM's top
# edge, where the port-0 and dout1 pins are, so about a hundred pin tracks
# stay over capacity at the tighter layer adjustments of run3 and run4.
# Global routing goes on with any that remain, and detailed routing, which
# sees the real pins, settles them.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose

# =============================================================================
# Antennas
# =============================================================================

# Antennas are repaired once, after global routing, by the hook. The flow's
# own rounds are left out: at global route its call stopped on the top-edge
# congestion (GRT-0232), and after detailed routing its incremental route
# stopped with GRT-0183 (run3).
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
