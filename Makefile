# -----------------------------------------------------------------------------
# Makefile
# Build, test and sign-off targets of the trace accumulator
# -----------------------------------------------------------------------------

SHELL  := /bin/bash
BUILD  := build
export TMPDIR := /tmp

.PHONY: all test ci units model flow signoff clean bench function

all: test

include tb/units.mk
include model/model.mk
include tests/cases/cases.mk
include flow/flow.mk
-include scripts/scan.mk
-include scripts/checks.mk

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

bench:
	signoff run signoff/trac.toml --only lock,design,bench --out $(BUILD)/signoff/bench

function:
	signoff run signoff/trac.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/function

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# Function checks, then the flow through global placement and its early sign-off
ci: units cases-check function place-gp flow-check-gp flow-early-gp

clean:
	rm -rf $(BUILD)/*
