# -----------------------------------------------------------------------------
# front.mk
# Unit testbenches of the front pipeline
# -----------------------------------------------------------------------------

FRONT_BUILD   := $(BUILD)/units/front
FRONT_SEED    ?= 1
FRONT_UNITS   := input convert coordinate router
FRONT_TARGETS := $(addprefix unit-front-,$(FRONT_UNITS))
FRONT_SOURCES := rtl/trac_pkg.sv rtl/trac_clock_gate.sv tb/models/sky130_fd_sc_hd__sdlclkp_4.sv
FRONT_LINT    := --lint-only -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL
FRONT_FLAGS   := --binary --timing --assert -j 4 --timescale 1ns/1ps --x-assign unique --x-initial unique

.PHONY: units unit-front $(FRONT_TARGETS)

units: unit-front

unit-front: $(FRONT_TARGETS)

# Registers without reset start random. Each bench prints PASS only after its
# own checks, so a run that stops early or never starts fails on the grep.
$(FRONT_TARGETS): unit-front-%:
	rm -rf $(FRONT_BUILD)/$*
	mkdir -p $(FRONT_BUILD)/$*
	verilator $(FRONT_LINT) --top-module trac_$* $(FRONT_SOURCES) rtl/trac_$*.sv
	verilator $(FRONT_FLAGS) --top-module trac_$*_tb --Mdir $(FRONT_BUILD)/$* -o trac_$*_tb \
	  $(FRONT_SOURCES) rtl/trac_$*.sv tb/units/trac_$*_tb.sv > $(FRONT_BUILD)/$*/build.log 2>&1 \
	  || { cat $(FRONT_BUILD)/$*/build.log; exit 1; }
	set -o pipefail; $(FRONT_BUILD)/$*/trac_$*_tb +verilator+seed+$(FRONT_SEED) +verilator+rand+reset+2 \
	  | tee $(FRONT_BUILD)/$*/run.log
	grep -q '^PASS trac_$*' $(FRONT_BUILD)/$*/run.log
