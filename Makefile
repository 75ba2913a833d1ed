# -----------------------------------------------------------------------------
# Makefile
# Build, test and sign-off targets of the trace accumulator
# -----------------------------------------------------------------------------

SHELL  := /bin/bash
BUILD  := build
export TMPDIR := /tmp

.PHONY: all test units model flow signoff clean

all: test

include tb/units.mk
include model/model.mk
include flow/flow.mk

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

bench:
	signoff run signoff/trac.toml --only lock,design,bench --out $(BUILD)/signoff/bench

clean:
	rm -rf $(BUILD)/*
