# -----------------------------------------------------------------------------
# handoff.mk
# Hand-off views of a routed revision
# -----------------------------------------------------------------------------

# Each call builds one revision, the base by default. The ECO revision names
# its own results and constraints:
#   make views VIEWS_REVISION=trac_eco VIEWS_RESULTS=DIR VIEWS_FUNC_SDC=FILE VIEWS_SHIFT_SDC=FILE
VIEWS_REVISION  ?= trac
VIEWS_RESULTS   ?= $(FLOW_RESULTS)
VIEWS_ODB       ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_NETLIST   ?= $(VIEWS_RESULTS)/6_final.v
VIEWS_GDS       ?= $(VIEWS_RESULTS)/6_final.gds
VIEWS_FUNC_SDC  ?= flow/trac_func.sdc
VIEWS_SHIFT_SDC ?= flow/trac_shift.sdc
VIEWS_MACROS    ?= $(FLOW_WORK)/views
VIEWS_SRAM_LIB   = $(VIEWS_MACROS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

VIEWS_DIR     = $(abspath $(BUILD))/views/$(VIEWS_REVISION)
VIEWS_WORK    = $(VIEWS_DIR)/work
VIEWS_NAME    = $(VIEWS_DIR)/$(VIEWS_REVISION)
VIEWS_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# OpenRCX rules and technology LEF of each corner, by the kit's min, nom and
# max names. The min set has the lowest resistance and capacitance on every
# layer, so it goes with the fast corner.
VIEWS_RC_ss_100C_1v60 = max
VIEWS_RC_tt_025C_1v80 = nom
VIEWS_RC_ff_n40C_1v95 = min

VIEWS_RULES    = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(VIEWS_RC_$*).calibre
VIEWS_TECH_LEF = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__$(VIEWS_RC_$*).tlef
VIEWS_CELL_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$*.lib

VIEWS_FILES = $(VIEWS_NAME).gds $(VIEWS_NAME).v $(VIEWS_NAME).lef \
              $(VIEWS_NAME)_func.sdc $(VIEWS_NAME)_shift.sdc \
              $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_NAME)_$(corner).spef $(VIEWS_NAME)_$(corner).lib)

# The flow exports TRAC_SCAN_FREE, which leaves scan_en and scan_mode free.
# The views are of functional mode, so both are held at 0 as the SDC does
# without it. Every session runs on two threads.
VIEWS_OPENROAD = env -u TRAC_SCAN_FREE time -f 'Elapsed %e s, peak memory %M KB' \
  openroad -no_splash -threads 2 -exit

.PHONY: views views-files

# =============================================================================
# Views and their check
# =============================================================================

# At most two sessions run at a time
views:
	$(MAKE) --no-print-directory -j2 views-files
	set -o pipefail; python3 scripts/check_views.py --views $(VIEWS_DIR) --revision $(VIEWS_REVISION) \
	  --odb $(VIEWS_ODB) --netlist $(VIEWS_NETLIST) --gds $(VIEWS_GDS) \
	  --func-sdc $(VIEWS_FUNC_SDC) --shift-sdc $(VIEWS_SHIFT_SDC) --sram-lib $(VIEWS_SRAM_LIB) \
	  --build $(VIEWS_WORK)/check 2>&1 | tee $(VIEWS_DIR)/check.txt

views-files: $(VIEWS_FILES)

# Every view is rebuilt when the content of a source or script changes
$(VIEWS_WORK)/sources.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(VIEWS_ODB) $(VIEWS_GDS) $(VIEWS_FUNC_SDC) $(VIEWS_SHIFT_SDC) $(VIEWS_SRAM_LIB) \
	  flow/handoff_extract.tcl flow/handoff_abstract.tcl flow/handoff_model.tcl \
	  flow/handoff_lef.py flow/handoff_liberty.py flow/handoff_sdc.py | cut -c1-64 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# =============================================================================
# Layout, netlist and constraints
# =============================================================================

$(VIEWS_NAME).gds: $(VIEWS_WORK)/sources.sum
	cp $(VIEWS_GDS) $@

$(VIEWS_NAME)_func.sdc: $(VIEWS_WORK)/sources.sum
	python3 flow/handoff_sdc.py $(VIEWS_FUNC_SDC) --out $@

$(VIEWS_NAME)_shift.sdc: $(VIEWS_WORK)/sources.sum
	python3 flow/handoff_sdc.py $(VIEWS_SHIFT_SDC) --out $@

$(VIEWS_NAME).v $(VIEWS_WORK)/abstract.lef &: $(VIEWS_WORK)/sources.sum
	set -o pipefail; VIEWS_ODB=$(VIEWS_ODB) VIEWS_NETLIST=$(VIEWS_NAME).v VIEWS_LEF=$(VIEWS_WORK)/abstract.lef \
	  $(VIEWS_OPENROAD) flow/handoff_abstract.tcl 2>&1 | tee $(VIEWS_WORK)/abstract.log

$(VIEWS_NAME).lef: $(VIEWS_WORK)/abstract.lef
	python3 flow/handoff_lef.py --lef $< --out $@

# =============================================================================
# Corners
# =============================================================================

$(VIEWS_NAME)_%.spef: $(VIEWS_WORK)/sources.sum
	set -o pipefail; VIEWS_ODB=$(VIEWS_ODB) VIEWS_RULES=$(VIEWS_RULES) VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) \
	  VIEWS_SPEF=$@ $(VIEWS_OPENROAD) flow/handoff_extract.tcl 2>&1 | tee $(VIEWS_WORK)/extract_$*.log

$(VIEWS_NAME)_%.lib: $(VIEWS_NAME)_%.spef $(VIEWS_NAME)_func.sdc
	set -o pipefail; VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$< VIEWS_SDC=$(VIEWS_NAME)_func.sdc \
	  VIEWS_CELL_LIB=$(VIEWS_CELL_LIB) VIEWS_SRAM_LIB=$(VIEWS_SRAM_LIB) \
	  VIEWS_LIBRARY=$(VIEWS_REVISION)_$* VIEWS_MODEL=$(VIEWS_WORK)/model_$*.lib \
	  VIEWS_FIGURES=$(VIEWS_WORK)/figures_$*.tsv VIEWS_MODEL_SDC=$(VIEWS_WORK)/model_func_$*.sdc \
	  $(VIEWS_OPENROAD) flow/handoff_model.tcl 2>&1 | tee $(VIEWS_WORK)/model_$*.log
	python3 flow/handoff_liberty.py --model $(VIEWS_WORK)/model_$*.lib --figures $(VIEWS_WORK)/figures_$*.tsv \
	  --out $@
