# -----------------------------------------------------------------------------
# eco.mk
# Readout ECO revision on the routed base
# -----------------------------------------------------------------------------

ECO_BASE         ?= $(BUILD)/flow/results/sky130hd/trac/base
ECO_BASE_REPORTS ?= $(BUILD)/flow/reports/sky130hd/trac/base
ECO_RESULTS       = $(FLOW_WORK)/results/sky130hd/trac/eco
ECO_SDC           = $(CURDIR)/eco/trac_eco_func.sdc
ECO_SCRIPTS       = eco/eco_readout.tcl eco/eco_nets.tcl eco/eco_pins.py eco/trac_eco_func.sdc \
                    eco/eco_wires.tcl eco/eco_held_route.tcl eco/eco_def.py eco/eco_splice.tcl flow/edits.tcl \
                    flow/trac_func.sdc flow/floorplan.py flow/pre_global_route.tcl flow/padding.tcl

ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=eco \
  NUM_CORES=$(FLOW_CORES) \
  TRAC_DESIGN=$(FLOW_DESIGN) \
  TRAC_SDC=$(ECO_SDC) \
  $(FLOW_ARGS)

.PHONY: eco signoff-eco signoff-command-eco eco-checks

# =============================================================================
# Revision
# =============================================================================

eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/5_eco_base.odb: $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.sdc
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/5_eco_base.sdc
	cp $(ECO_BASE)/6_final.odb $@

$(ECO_RESULTS)/5_eco_base_%.spef: $(ECO_RESULTS)/5_eco_base.odb eco/eco_extract.tcl
	ECO_CORNER=$* $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco_extract.tcl RUN_LOG_NAME_STEM=5_eco_extract_$*

# Edits and global routing, detailed routing with the clock nets held, and
# the routed wires spliced into the edited database
$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/5_eco_base_slow.spef $(ECO_RESULTS)/5_eco_base_fast.spef $(ECO_SCRIPTS)
	rm -f $@ $(ECO_RESULTS)/5_eco_grt.odb $(ECO_RESULTS)/5_eco_wires.txt
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco_readout.tcl RUN_LOG_NAME_STEM=5_eco_readout
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco_held_route.tcl RUN_LOG_NAME_STEM=5_eco_held_route
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco_splice.tcl RUN_LOG_NAME_STEM=5_eco_splice
	test -s $@

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb
	$(ECO_ORFS) do-finish
	$(ECO_ORFS) do-gds

# =============================================================================
# Sign-off
# =============================================================================

# The command judges the revision against the base's final database, and
# the project's checks then run on the revision's own results
ECO_SIGNOFF_ARGS ?=

signoff-eco: eco
	status=0; \
	$(MAKE) --no-print-directory signoff-command-eco || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

signoff-command-eco: eco
	signoff run signoff/trac_eco.toml --out $(BUILD)/signoff/trac_eco \
	  -D base=$(ECO_BASE) -D results=$(ECO_RESULTS) -D views=$(FLOW_WORK)/views $(ECO_SIGNOFF_ARGS)

# Clock wires and arrivals against the base, SRAM places and the grid, the
# clock tree on the revision's own parasitics (skew limit 0.5 ns, and
# release 1.0's readout floor of this revision, run14 read on run15), then
# the base's simulations
# on the revision's netlist. Scan chains are those of the base, since the
# revision keeps every register.
ECO_CHECKS = eco-clock-wires eco-frozen-layout check-clock-tree scan-sim check-four-state-final check-latency-final

eco-checks:
	@failed=""; \
	for check in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$check CHECKS_RESULTS=$(ECO_RESULTS) CHECKS_BUILD=$(BUILD)/checks/eco \
	    CHECKS_SPEF=$(BUILD)/signoff/trac_eco/parasitics \
	    CHECKS_CLOCK="--spares --skew 0.5 --readout-floor -0.103 -0.103 --func-sdc eco/trac_eco_func.sdc \
	      --power-report $(BUILD)/signoff/trac_eco/report.json" \
	    SCAN_RESULTS=$(ECO_RESULTS) SCAN_REPORTS=$(ECO_BASE_REPORTS) SCAN_BUILD=$(BUILD)/scan/eco \
	    || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL  ECO checks:$$failed"; exit 1; fi; \
	echo "PASS  ECO checks"

.PHONY: eco-clock-wires eco-frozen-layout

eco-clock-wires:
	python3 scripts/check_clock_wires.py --base $(ECO_BASE)/6_final.odb --odb $(ECO_RESULTS)/6_final.odb \
	  --views $(FLOW_WORK)/views --build $(BUILD)/checks/eco/clock_wires

eco-frozen-layout:
	openroad -python -no_splash -exit eco/check_frozen_layout.py \
	  --base $(ECO_BASE)/6_final.odb --odb $(ECO_RESULTS)/6_final.odb
