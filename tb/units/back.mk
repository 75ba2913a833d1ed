# -----------------------------------------------------------------------------
# back.mk
# Sweep, register file and control port testbenches
# -----------------------------------------------------------------------------

BUILD      ?= build
BACK_BUILD := $(BUILD)/units/back
BACK_FLAGS := --binary --timing --no-sched-zero-delay --timescale 1ns/1ps --assert -j 4
BACK_LINT  := --lint-only -Wall -Wno-UNUSEDPARAM

BACK_SWEEP   := rtl/trac_pkg.sv rtl/trac_sweep.sv
BACK_CONTROL := rtl/trac_pkg.sv rtl/trac_sync.sv rtl/trac_reset_sync.sv \
                rtl/trac_registers.sv rtl/trac_control_port.sv

.PHONY: units unit-back unit-back-sweep unit-back-control

units: unit-back

unit-back: unit-back-sweep unit-back-control

unit-back-sweep:
	mkdir -p $(BACK_BUILD)/sweep
	verilator $(BACK_LINT) --top-module trac_sweep $(BACK_SWEEP)
	verilator $(BACK_FLAGS) --top-module trac_sweep_tb --Mdir $(BACK_BUILD)/sweep \
	  -o trac_sweep_tb $(BACK_SWEEP) tb/units/trac_sweep_tb.sv
	$(BACK_BUILD)/sweep/trac_sweep_tb

unit-back-control:
	mkdir -p $(BACK_BUILD)/control
	verilator $(BACK_LINT) -Wno-UNUSEDSIGNAL --top-module trac_registers $(BACK_CONTROL)
	verilator $(BACK_LINT) --top-module trac_control_port $(BACK_CONTROL)
	verilator $(BACK_FLAGS) --top-module trac_control_tb --Mdir $(BACK_BUILD)/control \
	  -o trac_control_tb $(BACK_CONTROL) tb/units/trac_control_tb.sv
	$(BACK_BUILD)/control/trac_control_tb
