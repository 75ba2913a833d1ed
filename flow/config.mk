# -----------------------------------------------------------------------------
# config.mk
# OpenROAD flow settings of the trace accumulator
# -----------------------------------------------------------------------------

TRAC_HOME   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
TRAC_FLOW   := $(TRAC_HOME)/flow
TRAC_VIEWS   = $(WORK_HOME)/views
TRAC_DESIGN ?= $(TRAC_HOME)/design.json

export PLATFORM        = sky130hd
export DESIGN_NAME     = trac
export DESIGN_NICKNAME = trac
export YOSYS_EXE      ?= $(shell command -v yosys)

# =============================================================================
# Libraries and corners
# =============================================================================

SRAM         = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIB     = $(TRAC_VIEWS)/$(SRAM)_TT_1p8V_25C.lib
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export ADDITIONAL_LEFS = $(TRAC_VIEWS)/$(SRAM).lef
export ADDITIONAL_LIBS = $(SRAM_LIB)
export ADDITIONAL_GDS  = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

# The platform names the typical library, so the slow one is forced here
override export LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)

# The SRAM has a typical view only, which serves both corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB)

export LAYER_PARASITICS_FILE = $(TRAC_VIEWS)/layer_rc.tcl
# The platform's settings are read after these and set RCX_RULES to the
# flow's pattern rules, so the kit's rules take `override` (the final
# report's extraction reads it; the round and the ECO name the rules themselves)
override export RCX_RULES    = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# =============================================================================
# Constraints
# =============================================================================

export SDC_FILE       = $(TRAC_FLOW)/trac_func.sdc
export TRAC_SDC       = $(SDC_FILE)
export TRAC_SCAN_FREE = 1

# =============================================================================
# Synthesis
# =============================================================================

export VERILOG_FILES = $(addprefix $(TRAC_HOME)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TRAC_DESIGN)))

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 1
export SYNTH_REPEATABLE_BUILD = 1
export ABC_CLOCK_PERIOD_IN_PS = 12120

# ABC_AREA selects ABC's delay script. With plain adders in place of the
# adder cells it maps deep arithmetic faster at the slow corner, for area.
export ABC_AREA       = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# Enable flops have no lean scan twin, so enables stay as muxes
export DONT_USE_CELLS += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

# =============================================================================
# Floorplan
# =============================================================================

TRAC_OUTLINE := $(shell python3 $(TRAC_FLOW)/floorplan.py --outline \
  --sram-lef $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM).lef)
export DIE_AREA  = $(wordlist 1,4,$(TRAC_OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(TRAC_OUTLINE))

export POST_FLOORPLAN_TCL = $(TRAC_FLOW)/scan_replace.tcl
export PDN_TCL            = $(TRAC_FLOW)/pdn.tcl
export PWR_NETS_VOLTAGES  = VPWR 1.80
export GND_NETS_VOLTAGES  = VGND 0.0

export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met4
export MIN_CLK_ROUTING_LAYER = met3

# =============================================================================
# Placement
# =============================================================================

# Cells, taps and SRAMs fill under half of the core, so the logic is spread
# to keep the banks' blocks in the spine from crowding the lower layers
export PLACE_DENSITY         = 0.35

# Timing-driven global placement took three times as long and diverged
# (GPL-0307) in two of four runs of the same netlist and settings
export GPL_TIMING_DRIVEN     = 0
export POST_GLOBAL_PLACE_TCL = $(TRAC_FLOW)/release_guides.tcl
export PRE_RESIZE_TCL        = $(TRAC_FLOW)/fanout_tree.tcl
export PRE_DETAIL_PLACE_TCL  = $(TRAC_FLOW)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(TRAC_FLOW)/connect_supplies.tcl

# The placer's congestion estimate counts every tile over an SRAM as
# overflowed (39% of the tiles, the SRAMs' share of the core), so its
# routability mode only inflated cells, by 80% until it diverged
export GPL_ROUTABILITY_DRIVEN = 0

# Port buffering otherwise picks a delay cell (clkdlybuf4s15_1), which sits in
# every port path and keeps its footprint through resizing
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4

# =============================================================================
# Later stages
# =============================================================================

# Each stage's settings stand in a file of their own, so that a change to
# them reruns only that stage and the ones after it
include $(TRAC_FLOW)/cts.mk
include $(TRAC_FLOW)/route.mk
