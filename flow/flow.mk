# -----------------------------------------------------------------------------
# flow.mk
# Physical flow targets of the trace accumulator
# -----------------------------------------------------------------------------

FLOW_WORK    := $(abspath $(BUILD))/flow
FLOW_VARIANT ?= base
FLOW_CORES   ?= 8
FLOW_DESIGN  ?= $(CURDIR)/design.json
FLOW_RESULTS  = $(FLOW_WORK)/results/sky130hd/trac/$(FLOW_VARIANT)
FLOW_REPORTS  = $(FLOW_WORK)/reports/sky130hd/trac/$(FLOW_VARIANT)
FLOW_LOGS     = $(FLOW_WORK)/logs/sky130hd/trac/$(FLOW_VARIANT)

# NUM_CORES is pinned so that a run repeats
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(FLOW_CORES) \
  TRAC_DESIGN=$(FLOW_DESIGN) \
  $(FLOW_ARGS)

FLOW_RTL     := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_DESIGN))
FLOW_VIEWS    = $(FLOW_WORK)/views/layer_rc.tcl
FLOW_STAMPS   = $(FLOW_WORK)/stamps/$(FLOW_VARIANT)

.PHONY: macro-views synth floorplan place cts route final flow-cells flow-timing flow-check flow-early FORCE

# =============================================================================
# Stage inputs
# =============================================================================

# A stage reruns when the content of its own inputs changes, not their dates,
# so that a build folder kept from an earlier checkout is reused. Each stage's
# sum file is rewritten only when a digest in it differs.
FLOW_INPUTS_synth     = $(FLOW_DESIGN) $(FLOW_RTL) flow/config.mk flow/trac_func.sdc flow/macro_views.py
FLOW_INPUTS_floorplan = flow/config.mk flow/trac_func.sdc flow/floorplan.py flow/scan_replace.tcl flow/pdn.tcl
FLOW_INPUTS_place     = flow/release_guides.tcl flow/spare_cells.tcl flow/scan_stitch.tcl flow/port_buffers.tcl flow/fanout_tree.tcl flow/padding.tcl flow/connect_supplies.tcl
FLOW_INPUTS_cts       = flow/cts.mk flow/pre_cts.tcl flow/sram_clock.tcl flow/clock_repeat.tcl flow/clock_balance.tcl flow/post_cts.tcl flow/clock_tree.tcl flow/keepout.tcl flow/readout_registers.tcl
FLOW_INPUTS_route     = flow/route.mk flow/pre_global_route.tcl flow/clock_spacing.tcl flow/post_global_route.tcl
FLOW_INPUTS_eco       = flow/net_names.tcl flow/edits.tcl flow/eco_extract.tcl flow/eco_route.tcl flow/detours.tcl flow/round_route.tcl
FLOW_INPUTS_balance   = flow/edits.tcl flow/eco_extract.tcl flow/clock_rebalance.tcl flow/detours.tcl flow/round_route.tcl
FLOW_INPUTS_electrical = flow/edits.tcl flow/eco_extract.tcl flow/electrical_eco.tcl flow/detours.tcl flow/round_route.tcl
FLOW_INPUTS_final     =

# Settings given on the command line that change a stage, when not the default
export CLOCK_TREE    ?= designed
FLOW_SETTINGS_cts     = $(filter-out CLOCK_TREE=designed,CLOCK_TREE=$(CLOCK_TREE))
export CLOCK_SPACING ?= none
FLOW_SETTINGS_route   = $(filter-out CLOCK_SPACING=none,CLOCK_SPACING=$(CLOCK_SPACING))

$(FLOW_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(FLOW_INPUTS_$*) /dev/null | cut -c1-64; $(if $(FLOW_SETTINGS_$*),echo "$(FLOW_SETTINGS_$*)";) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# =============================================================================
# Run-time views
# =============================================================================

macro-views: $(FLOW_VIEWS)

$(FLOW_VIEWS): flow/macro_views.py
	python3 flow/macro_views.py --pdk $(PDK_ROOT)/sky130A --out $(FLOW_WORK)/views

# =============================================================================
# Stages
# =============================================================================

synth: $(FLOW_RESULTS)/1_synth.odb flow-cells
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.sum
	python3 flow/macro_views.py --pdk $(PDK_ROOT)/sky130A --out $(FLOW_WORK)/views
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

# The floorplan script runs between the outline and the tap cells
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/floorplan.sum
	$(ORFS) do-2_1_floorplan
	set -o pipefail; env time -f 'Elapsed time: %E[h:]min:sec. CPU time: user %U sys %S (%P). Peak memory: %MKB.' \
	  openroad -python -no_splash -exit flow/floorplan.py \
	  --odb $(FLOW_RESULTS)/2_1_floorplan.odb \
	  --sram-lef $(FLOW_WORK)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	  2>&1 | tee $(FLOW_LOGS)/2_1_floorplan_strip.log
	$(ORFS) do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place.sum
	$(ORFS) do-place

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/cts.sum
	$(ORFS) do-cts

$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/route.sum
	$(ORFS) do-route

# The repair round reads the flow's routed and filled database. It runs
# three times, since each pass sizes the nets it changes against placement
# estimates, which miss the detours that only the next extraction shows. On
# run9 a second pass took the slew misses at ss from 390 to 77, and a third
# to 41. Only the last pass repairs antennas. Each step extracts its input in
# a session of its own, then edits and routes it in another.
ROUND = ROUND_INPUT=$(1) ROUND_OUTPUT=$(2) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=$(2)_extract && \
        ROUND_INPUT=$(1) ROUND_OUTPUT=$(2) $(4) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(3) RUN_LOG_NAME_STEM=$(2)

$(FLOW_RESULTS)/5_4_named.odb: $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_STAMPS)/eco.sum
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/net_names.tcl RUN_LOG_NAME_STEM=5_4_net_names

$(FLOW_RESULTS)/5_4_round1.odb: $(FLOW_RESULTS)/5_4_named.odb
	$(call ROUND,5_4_named,5_4_round1,eco_route.tcl)

$(FLOW_RESULTS)/5_4_round2.odb: $(FLOW_RESULTS)/5_4_round1.odb
	$(call ROUND,5_4_round1,5_4_round2,eco_route.tcl)

$(FLOW_RESULTS)/5_4_round3.odb: $(FLOW_RESULTS)/5_4_round2.odb
	$(call ROUND,5_4_round2,5_4_round3,eco_route.tcl,ROUND_LAST=1)

# The core clock's leaves balanced again on the extraction, in two passes:
# the tree stage balances on placement estimates, and run19's skew at ss
# was 0.451 ns on sign-off's extraction against 0.225 ns at the tree stage
$(FLOW_RESULTS)/5_4_balance1.odb: $(FLOW_RESULTS)/5_4_round3.odb $(FLOW_STAMPS)/balance.sum
	$(call ROUND,5_4_round3,5_4_balance1,clock_rebalance.tcl)

$(FLOW_RESULTS)/5_4_balance2.odb: $(FLOW_RESULTS)/5_4_balance1.odb
	$(call ROUND,5_4_balance1,5_4_balance2,clock_rebalance.tcl)

# Repeaters on the nets that the round leaves over a slew or capacitance
# limit, in two passes, and the database that the final stage reads
$(FLOW_RESULTS)/5_4_electrical1.odb: $(FLOW_RESULTS)/5_4_balance2.odb $(FLOW_STAMPS)/electrical.sum
	$(call ROUND,5_4_balance2,5_4_electrical1,electrical_eco.tcl)

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_4_electrical1.odb
	$(call ROUND,5_4_electrical1,5_route,electrical_eco.tcl)

# The flow's own gds target checks every stage by date, which rebuilds all
# of them in a fresh checkout, so the stream-out steps are called directly
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb $(FLOW_STAMPS)/final.sum
	$(ORFS) do-finish
	$(ORFS) do-gds

# =============================================================================
# Reports
# =============================================================================

flow-cells:
	set -o pipefail; python3 flow/cell_count.py $(FLOW_RESULTS)/1_2_yosys.v | tee $(FLOW_REPORTS)/synth_cells.txt

# Reports read the stage's database as it stands and never rebuild it
flow-timing:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_place_report

flow-check:
	openroad -python -no_splash -exit scripts/check_floorplan.py \
	  --odb $(FLOW_RESULTS)/3_place.odb --config flow/config.mk

flow-early:
	signoff run signoff/trac.toml --early $(FLOW_RESULTS)/3_place.odb
