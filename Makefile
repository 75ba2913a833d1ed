# -----------------------------------------------------------------------------
# Makefile
# Build, test and sign-off targets of the trace accumulator
# -----------------------------------------------------------------------------

SHELL  := /bin/bash
BUILD  := build
export TMPDIR := /tmp

.PHONY: all test ci ci-function ci-flow units model flow signoff signoff-base signoff-command-base clean bench function

all: test

test: ci

include tb/units.mk
include model/model.mk
include tests/cases/cases.mk
include flow/flow.mk
include flow/handoff.mk
include eco/eco.mk
-include eco/metal/metal.mk
-include scripts/scan.mk
-include scripts/checks.mk
-include scripts/digest.mk
-include tests/formal/formal.mk

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

bench:
	signoff run signoff/trac.toml --only lock,design,bench --out $(BUILD)/signoff/bench

function:
	signoff run signoff/trac.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# Function checks beside the flow through placement and its early sign-off.
# Placement runs on to legal rows, since the floorplan check reads the
# rails and keep-outs, which only a legal placement shows. Each side runs
# its steps in order.
ci:
	$(MAKE) --no-print-directory -j2 ci-function ci-flow

ci-function:
	$(MAKE) --no-print-directory units
	$(MAKE) --no-print-directory cases-check
	$(MAKE) --no-print-directory function
	$(MAKE) --no-print-directory formal
	$(MAKE) --no-print-directory reset-crossings

ci-flow:
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory check-placed
	$(MAKE) --no-print-directory early-placed

CI_PLACED = $(FLOW_RESULTS)/3_place.odb

check-placed:
	openroad -python -no_splash -exit scripts/check_floorplan.py \
	  --odb $(CI_PLACED) --config flow/config.mk

early-placed:
	signoff run signoff/trac.toml --early $(CI_PLACED) --out $(BUILD)/signoff/early

# The sign-off: the flow to GDS, the command on both revisions side by side
# (the ECO stage needs only the base's final database, so it is built
# beside the base's sign-off, and the ECO revision's starts when it is
# built), then the project's own checks of the base and of the ECO revision,
# one after the other, and last the readout inputs' own timing of both.
# Every step always runs, and the target fails if any does.
# SIGNOFF_ARGS=--record writes both revisions' figures to runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff: final
	status=0; \
	$(MAKE) --no-print-directory -k -j2 signoff-command-base signoff-command-eco \
	  ECO_SIGNOFF_ARGS="$(SIGNOFF_ARGS)" || status=1; \
	$(MAKE) --no-print-directory scan-sim own-checks || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory readout-hold || status=1; \
	exit $$status

# The base alone: the command, then the project's own checks
signoff-base:
	status=0; \
	$(MAKE) --no-print-directory signoff-command-base || status=1; \
	$(MAKE) --no-print-directory scan-sim own-checks || status=1; \
	exit $$status

signoff-command-base:
	signoff run signoff/trac.toml --out $(BUILD)/signoff/trac $(SIGNOFF_ARGS)

clean:
	rm -rf $(BUILD)/*
