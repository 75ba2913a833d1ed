# -----------------------------------------------------------------------------
# checks.mk
# Project checks beside the sign-off command
# -----------------------------------------------------------------------------

CHECKS_BUILD   := $(BUILD)/checks
CHECKS_RESULTS ?= $(BUILD)/flow/results/sky130hd/trac/base
CHECKS_VIEWS   ?= $(BUILD)/flow/views
CHECKS_SPEF    ?= $(BUILD)/signoff/trac/parasitics
# The clock-tree check's limits of the base: register skew, the readout port
# registers' earliest arrival against the register mean at ss (release 1.0's,
# run14, read on run15's identical database) and sign-off's power report.
# The ECO revision gives its own (eco.mk).
CHECKS_CLOCK   ?= --spares --skew 0.40 --readout-floor -0.089 -0.089 --power-report $(BUILD)/signoff/trac/report.json

CHECKS = check-reset-crossings check-four-state check-four-state-final check-latency check-latency-final \
         check-utilization check-clock-tree

.PHONY: own-checks check-clock-tree-cts $(CHECKS)

# =============================================================================
# Reset-domain crossings of the register port's clock (RTL)
# =============================================================================

# Every ctl_clk register that a reset clears at once feeds only ctl_clk
# registers that the same reset clears. port_run[0] is the control reset's
# assertion synchronizer. The case is the register port before its mend, on
# which the check must find the core reset's path into ctl_ack and the
# launch registers.
RESET_CROSSINGS_ALLOW = --allow 'u_control_port.port_run[0]' \
  'the control reset assertion synchronizer: it samples ctl_reset_n, which falls at once, at ctl_clk edges'

.PHONY: reset-crossings check-reset-crossings check-reset-crossings-case

reset-crossings: check-reset-crossings check-reset-crossings-case

check-reset-crossings:
	python3 scripts/check_reset_crossings.py --clock ctl_clk --resets ctl_rst_n core_rst_n \
	  $(RESET_CROSSINGS_ALLOW) --build $(CHECKS_BUILD)/reset_crossings/trac

check-reset-crossings-case:
	@mkdir -p $(CHECKS_BUILD)/reset_crossings
	@status=0; \
	python3 scripts/check_reset_crossings.py --top trac_control_port --clock ctl_clk \
	  --resets ctl_reset_n core_reset_n core_rst_n \
	  --replace rtl/trac_control_port.sv tests/cases/rdc_control_port_bad.sv \
	  --build $(CHECKS_BUILD)/reset_crossings/case > $(CHECKS_BUILD)/reset_crossings/case.log || status=$$?; \
	cat $(CHECKS_BUILD)/reset_crossings/case.log; \
	if [ $$status -ne 1 ] || ! grep -q "^FINDING: done_sync (cleared by core_rst_n) feeds ctl_ack," \
	    $(CHECKS_BUILD)/reset_crossings/case.log; then \
	  echo "FAIL  the reset-crossing check did not find the old register port's crossings (exit $$status)"; \
	  exit 1; \
	fi; \
	echo "PASS  the reset-crossing check fails on the old register port, as it must"

# =============================================================================
# Netlist simulations
# =============================================================================

check-four-state:
	python3 scripts/four_state_sim.py --netlist $(CHECKS_RESULTS)/1_2_yosys.v \
	  --build $(CHECKS_BUILD)/four_state/synth

check-four-state-final:
	python3 scripts/four_state_sim.py --odb $(CHECKS_RESULTS)/6_final.odb \
	  --build $(CHECKS_BUILD)/four_state/final

check-latency:
	python3 scripts/readout_latency.py --netlist $(CHECKS_RESULTS)/1_2_yosys.v \
	  --build $(CHECKS_BUILD)/latency/synth

check-latency-final:
	python3 scripts/readout_latency.py --odb $(CHECKS_RESULTS)/6_final.odb \
	  --build $(CHECKS_BUILD)/latency/final

# =============================================================================
# Layout
# =============================================================================

check-utilization:
	python3 scripts/check_utilization.py --odb $(CHECKS_RESULTS)/3_place.odb --final $(CHECKS_RESULTS)/6_final.odb \
	  --build $(CHECKS_BUILD)/utilization

# The final database is read with the sign-off run's parasitics of each
# corner and with sign-off's power report; the tree stage's with placement
# estimates, without the readout floor and the power, which only the final
# database and sign-off give
check-clock-tree:
	python3 scripts/check_clock_tree.py --odb $(CHECKS_RESULTS)/6_final.odb --views $(CHECKS_VIEWS) \
	  --spef-dir $(CHECKS_SPEF) --build $(CHECKS_BUILD)/clock_tree $(CHECKS_CLOCK)

check-clock-tree-cts:
	python3 scripts/check_clock_tree.py --odb $(CHECKS_RESULTS)/4_cts.odb --views $(CHECKS_VIEWS) \
	  --spares --build $(CHECKS_BUILD)/clock_tree_cts

# =============================================================================
# Readout timing
# =============================================================================

# Sign-off's timing tables give only each endpoint's worst path, so the
# readout inputs' own hold and setup are reported here for both revisions,
# at ss and ff on sign-off's parasitics
READOUT_REVISIONS  = base eco
READOUT_REPORTS   ?= $(BUILD)/reports
READOUT_ODB_base  ?= $(BUILD)/flow/results/sky130hd/trac/base/6_final.odb
READOUT_ODB_eco   ?= $(BUILD)/flow/results/sky130hd/trac/eco/6_final.odb
READOUT_SPEF_base ?= $(BUILD)/signoff/trac/parasitics
READOUT_SPEF_eco  ?= $(BUILD)/signoff/trac_eco/parasitics
READOUT_SDC_base   = flow/trac_func.sdc
READOUT_SDC_eco    = eco/trac_eco_func.sdc

.PHONY: readout-hold $(addprefix readout-hold-,$(READOUT_REVISIONS))

readout-hold:
	@failed=""; \
	for revision in $(READOUT_REVISIONS); do \
	  $(MAKE) --no-print-directory readout-hold-$$revision || failed="$$failed $$revision"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL  readout timing:$$failed"; exit 1; fi; \
	echo "PASS  readout timing of $(READOUT_REVISIONS)"

$(addprefix readout-hold-,$(READOUT_REVISIONS)): readout-hold-%:
	python3 scripts/readout_hold.py --odb $(READOUT_ODB_$*) --spef-dir $(READOUT_SPEF_$*) --sdc $(READOUT_SDC_$*) \
	  --build $(CHECKS_BUILD)/readout_hold/$* --report $(READOUT_REPORTS)/readout_hold_$*.txt

# =============================================================================
# All checks
# =============================================================================

# Each check runs whatever the others gave
own-checks:
	@failed=""; \
	for check in $(CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL  own checks:$$failed"; exit 1; fi; \
	echo "PASS  own checks"
