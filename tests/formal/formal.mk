# -----------------------------------------------------------------------------
# formal.mk
# Proofs of the mutants that survive the testbench
# -----------------------------------------------------------------------------

SHELL        := /bin/bash
BUILD        ?= build
FORMAL_BUILD ?= $(BUILD)/formal
FORMAL_DIR   := tests/formal
FORMAL_OUT   := $(abspath $(FORMAL_BUILD))

.PHONY: formal formal-fail-demo

# -----------------------------------------------------------------------------
# Proofs: name, script and the mutant it holds equivalent
# -----------------------------------------------------------------------------

# The environment facts are proven on the top level and assumed by the unit
# proofs, so that run carries no mutant.
define FORMAL_PROOFS
clear_step  | clear_step.sby  | clear_step_stuck
entry_clock | entry_clock.sby | entry_clock_inverted
queue_empty | queue_empty.sby | queue_empty_no_reset
environment | environment.sby |
endef

# -----------------------------------------------------------------------------
# Failures: the same scripts on a mutant that is not equivalent
# -----------------------------------------------------------------------------

define FORMAL_FAILURES
clear_step  | clear_step.sby  | clear_address_stuck
entry_clock | entry_clock.sby | entry_clock_stuck
queue_empty | queue_empty.sby | occupancy_no_reset
environment | environment.sby | sweep_allow_reset_low
endef

export FORMAL_PROOFS FORMAL_FAILURES

# -----------------------------------------------------------------------------
# Run one script: folder, script, mutant, task
# -----------------------------------------------------------------------------

# Each run reads its own copy of rtl/ with the mutated unit written into it.
# sby exits with 0 for a pass, 2 for a counterexample, 4 for an undecided
# induction and 16 for an error.
define FORMAL_FUNCTIONS
run_script() { \
  local folder=$$1 script=$$2 mutant=$$3 task=$$4 start; \
  rm -rf $$folder/rtl $$folder/$$task $$folder/$$task.log; \
  mkdir -p $$folder/rtl; \
  cp rtl/*.sv $$folder/rtl/; \
  if [ -n "$$mutant" ]; then \
    python3 $(FORMAL_DIR)/mutate.py $$mutant --into $$folder/rtl || return 16; \
  fi; \
  start=$$(date +%s); \
  ( cd $(FORMAL_DIR) && FORMAL_RTL=$$folder/rtl sby -f -d $$folder/$$task $$script $$task ) \
    > $$folder/$$task.log 2>&1; \
  status=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  return $$status; \
}; \
failed_assertion() { \
  grep -m1 -E 'summary: +failed assertion' $$1 | sed -E 's/.*failed assertion [^ ]+ at //'; \
}; \
trim() { \
  sed -E 's/^[[:space:]]+//; s/[[:space:]]+$$//' <<< "$$1"; \
}
endef

define FORMAL_TOOLS
for tool in sby yosys yosys-smtbmc yices-smt2; do \
  command -v $$tool > /dev/null || { echo "$$tool not found"; exit 1; }; \
done
endef

# -----------------------------------------------------------------------------
# Every proof and its cover run must pass
# -----------------------------------------------------------------------------

formal:
	@$(FORMAL_TOOLS)
	@$(FORMAL_FUNCTIONS); \
	failed=0; \
	while IFS='|' read -r name script mutant; do \
	  name=$$(trim "$$name"); \
	  for task in prove cover; do \
	    run_script $(FORMAL_OUT)/$$name $$(trim "$$script") "$$(trim "$$mutant")" $$task; \
	    status=$$?; \
	    log=$(FORMAL_OUT)/$$name/$$task.log; \
	    if [ $$status = 0 ]; then \
	      printf '%-12s %-6s pass  %4d s\n' $$name $$task $$seconds; \
	    else \
	      printf '%-12s %-6s FAIL  %4d s  %s (%s)\n' $$name $$task $$seconds \
	        "$$(grep -m1 -oE 'DONE \([A-Z]+, rc=[0-9]+\)' $$log)" $$log; \
	      failed=1; \
	    fi; \
	  done; \
	done <<< "$$FORMAL_PROOFS"; \
	exit $$failed

# -----------------------------------------------------------------------------
# Every failure run must end on a counterexample
# -----------------------------------------------------------------------------

formal-fail-demo:
	@$(FORMAL_TOOLS)
	@$(FORMAL_FUNCTIONS); \
	failed=0; \
	while IFS='|' read -r name script mutant; do \
	  name=$$(trim "$$name"); \
	  mutant=$$(trim "$$mutant"); \
	  run_script $(FORMAL_OUT)/failures/$$name $$(trim "$$script") $$mutant prove; \
	  status=$$?; \
	  log=$(FORMAL_OUT)/failures/$$name/prove.log; \
	  if [ $$status = 2 ]; then \
	    printf '%-12s %-22s fails as expected  %4d s  %s\n' $$name $$mutant $$seconds "$$(failed_assertion $$log)"; \
	  else \
	    printf '%-12s %-22s FAIL  exit %d, no counterexample (%s)\n' $$name $$mutant $$status $$log; \
	    failed=1; \
	  fi; \
	done <<< "$$FORMAL_FAILURES"; \
	exit $$failed
