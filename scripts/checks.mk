# -----------------------------------------------------------------------------
# checks.mk
# Project checks beside the sign-off command
# -----------------------------------------------------------------------------

CHECKS_BUILD   := $(BUILD)/checks
CHECKS_RESULTS ?= $(BUILD)/flow/results/sky130hd/trac/base
CHECKS_VIEWS   ?= $(BUILD)/flow/views

CHECKS = check-four-state check-four-state-final check-latency check-latency-final \
         check-utilization check-clock-tree

.PHONY: own-checks $(CHECKS)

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

# The extracted SPEF beside the database is read where it exists
check-clock-tree:
	python3 scripts/check_clock_tree.py --odb $(CHECKS_RESULTS)/6_final.odb --views $(CHECKS_VIEWS) \
	  --build $(CHECKS_BUILD)/clock_tree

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
