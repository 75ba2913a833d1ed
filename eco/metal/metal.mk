# -----------------------------------------------------------------------------
# metal.mk
# Metal-only ECO on the spare cells of a routed base
# -----------------------------------------------------------------------------

METAL_BASE     ?= $(BUILD)/flow/results/sky130hd/trac/base
METAL_STAGE    ?= 6_final
METAL_BASE_GDS ?= $(METAL_BASE)/6_final.gds
METAL_VARIANT  ?= trial
METAL_PATCHES  ?= tests/cases/trial_west.tcl tests/cases/trial_east.tcl
METAL_SOURCES  ?= tests/cases/trial_parity.tcl
METAL_CORES    ?= 4
# 1: the first antenna pass moves violating stretches to higher layers
# before any spare diode is taken (eco/metal/metal_eco.tcl)
export METAL_JUMPERS ?= 0
METAL_RESULTS   = $(FLOW_WORK)/results/sky130hd/trac/$(METAL_VARIANT)
METAL_REPORTS   = $(FLOW_WORK)/reports/sky130hd/trac/$(METAL_VARIANT)
METAL_CHECKS    = $(BUILD)/checks/$(METAL_VARIANT)
METAL_SIGNOFF   = $(BUILD)/signoff/trac_$(METAL_VARIANT)
METAL_SCRIPTS   = eco/metal/metal_eco.tcl eco/metal/patch.tcl eco/metal/patch_report.py \
                  flow/detours.tcl flow/pre_global_route.tcl flow/padding.tcl

# The patch files come as absolute paths, since the flow runs from its own
# folder, under a name of their own: a METAL_PATCHES given on the command
# line reaches the flow's make through MAKEFLAGS and would override them
METAL_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(METAL_VARIANT) \
  NUM_CORES=$(METAL_CORES) \
  TRAC_DESIGN=$(FLOW_DESIGN) \
  $(FLOW_ARGS)

.PHONY: metal metal-estimate metal-checks metal-check-moved metal-timing signoff-trial

# =============================================================================
# Patch
# =============================================================================

metal: $(METAL_RESULTS)/6_final.gds

$(METAL_RESULTS)/6_0_base.odb: $(METAL_BASE)/$(METAL_STAGE).odb
	mkdir -p $(METAL_RESULTS)
	cp $(METAL_BASE)/$(METAL_STAGE).sdc $(METAL_RESULTS)/6_0_base.sdc
	cp $< $@

# The flow's run target drops the session's exit status, so the database
# itself tells whether the patch went through
$(METAL_RESULTS)/6_1_fill.odb: $(METAL_RESULTS)/6_0_base.odb $(METAL_PATCHES) $(METAL_SOURCES) $(METAL_SCRIPTS)
	rm -f $@
	METAL_PATCH_PATHS="$(abspath $(METAL_PATCHES))" \
	  env time -f 'Elapsed time: %E[h:]min:sec. CPU time: user %U sys %S (%P). Peak memory: %MKB.' \
	  $(METAL_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/metal/metal_eco.tcl RUN_LOG_NAME_STEM=6_metal_eco
	test -s $@
	cp $(METAL_RESULTS)/6_0_base.sdc $(METAL_RESULTS)/6_1_fill.sdc
	set -o pipefail; openroad -python -no_splash -exit eco/metal/patch_report.py \
	  --base $(METAL_RESULTS)/6_0_base.odb --odb $@ --state $(METAL_REPORTS)/6_metal_state.txt \
	  | tee $(METAL_REPORTS)/6_metal_patch.txt

# The patch and its global route only, with the router's antenna count and
# the slew and capacitance violators at ss on the global route's parasitics
# (METAL_ESTIMATE in eco/metal/metal_eco.tcl). The flow's run target drops
# the session's exit status, so the report tells whether it went through.
metal-estimate: $(METAL_RESULTS)/6_0_base.odb $(METAL_PATCHES) $(METAL_SOURCES) $(METAL_SCRIPTS)
	rm -f $(METAL_REPORTS)/6_metal_estimate.rpt
	METAL_ESTIMATE=1 METAL_PATCH_PATHS="$(abspath $(METAL_PATCHES))" \
	  $(METAL_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/metal/metal_eco.tcl RUN_LOG_NAME_STEM=6_metal_estimate
	test -s $(METAL_REPORTS)/6_metal_estimate.rpt
	@echo "$$(grep -c VIOLATED $(METAL_REPORTS)/6_metal_estimate.rpt) pins over a limit at ss: $(METAL_REPORTS)/6_metal_estimate.rpt"

# The stock final report and stream-out, as the base's final stage runs them,
# then the cell check against the input database. A result with a changed
# cell loses its GDS, so that no later target takes it.
$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_1_fill.odb
	cp $(METAL_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_final.sdc
	$(METAL_ORFS) do-6_report
	$(METAL_ORFS) do-gds
	openroad -python -no_splash -exit eco/metal/check_metal_only.py \
	  --base $(METAL_BASE)/$(METAL_STAGE).odb --odb $(METAL_RESULTS)/6_final.odb || { rm -f $@; exit 1; }

# =============================================================================
# Checks and reports
# =============================================================================

# Cells against the input database, then the masks against its GDS. Only
# met1 to met4 and their vias, mcon included, may differ. An access via's
# li1 pad can reach a few tens of nm past a cell's pin, so li1 may differ
# through the router's via cells, never through a wire of its own.
METAL_MASKS     ?= mcon met1 via met2 via2 met3 via3 met4
METAL_PAD_MASKS ?= li1

metal-checks:
	mkdir -p $(METAL_CHECKS)
	status=0; \
	openroad -python -no_splash -exit eco/metal/check_metal_only.py \
	  --base $(METAL_BASE)/$(METAL_STAGE).odb --odb $(METAL_RESULTS)/6_final.odb || status=1; \
	set -o pipefail; python3 eco/metal/gds_layers.py --base $(METAL_BASE_GDS) --gds $(METAL_RESULTS)/6_final.gds \
	  --allow $(METAL_MASKS) --pads $(METAL_PAD_MASKS) | tee $(METAL_CHECKS)/masks.txt || status=1; \
	exit $$status

# The cell check must fail on a copy of the result with one cell moved
metal-check-moved:
	mkdir -p $(METAL_CHECKS)
	openroad -python -no_splash -exit eco/metal/move_cell.py \
	  --odb $(METAL_RESULTS)/6_final.odb --out $(METAL_CHECKS)/moved.odb
	if openroad -python -no_splash -exit eco/metal/check_metal_only.py \
	     --base $(METAL_BASE)/$(METAL_STAGE).odb --odb $(METAL_CHECKS)/moved.odb; then \
	  echo "FAIL  the cell check passed a moved cell"; exit 1; \
	fi
	@echo "ok    the cell check fails on a moved cell"

# Patched paths at ss and ff on sign-off's parasitics, after signoff-trial
METAL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

metal-timing:
	mkdir -p $(METAL_CHECKS)
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  METAL_LIBERTY=$(METAL_LIBS)/sky130_fd_sc_hd__$$corner.lib \
	  METAL_SRAM_LIBERTY=$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
	  METAL_ODB=$(METAL_RESULTS)/6_final.odb METAL_SPEF=$(METAL_SIGNOFF)/parasitics/$$corner.spef \
	  METAL_SDC=flow/trac_func.sdc METAL_CORNER=$$corner \
	  openroad -no_splash -exit eco/metal/patch_timing.tcl > $(METAL_CHECKS)/timing_$$corner.txt || exit 1; \
	  grep -A40 "^endpoint" $(METAL_CHECKS)/timing_$$corner.txt | grep "^spare\|^endpoint"; \
	done

# =============================================================================
# Sign-off
# =============================================================================

# The trial changes the logic on purpose, so equivalence is left out
METAL_SIGNOFF_CHECKS ?= antenna,electrical,corners,parasitics,slack,clocks,frozen
METAL_SIGNOFF_CORES  ?= 3

signoff-trial: $(METAL_RESULTS)/6_final.gds
	signoff run signoff/trac_trial.toml -j $(METAL_SIGNOFF_CORES) --only $(METAL_SIGNOFF_CHECKS) --out $(METAL_SIGNOFF) \
	  -D base=$(METAL_BASE) -D start=$(METAL_BASE)/$(METAL_STAGE).odb -D results=$(METAL_RESULTS) \
	  -D views=$(FLOW_WORK)/views
