# -----------------------------------------------------------------------------
# bank.mk
# Bank unit testbench and quick synthesis
# -----------------------------------------------------------------------------

BANK_BUILD   := $(BUILD)/units/bank
BANK_DEPTHS  := 4 7 8 16
BANK_SEED    ?= 1
BANK_RTL     := rtl/trac_pkg.sv rtl/trac_sram.sv rtl/trac_clock_gate.sv rtl/trac_bank.sv
BANK_MODELS  := tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv tb/models/sky130_fd_sc_hd__sdlclkp_4.sv
BANK_BENCH   := tb/units/trac_bank_tb.sv
BANK_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

.PHONY: units unit-bank synth-bank

units: unit-bank

# -----------------------------------------------------------------------------
# Testbench, one build per queue depth
# -----------------------------------------------------------------------------

unit-bank: $(foreach depth,$(BANK_DEPTHS),$(BANK_BUILD)/depth$(depth)/pass)

$(BANK_BUILD)/depth%/pass: $(BANK_RTL) $(BANK_MODELS) $(BANK_BENCH) tb/units/bank.mk
	rm -f $@
	mkdir -p $(BANK_BUILD)/depth$*
	verilator --binary --timing -j 4 --quiet -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --x-assign unique --x-initial unique \
	  -GQUEUE_DEPTH=$* --top-module trac_bank_tb \
	  --Mdir $(BANK_BUILD)/depth$*/obj -o trac_bank_tb \
	  $(BANK_RTL) $(BANK_MODELS) $(BANK_BENCH)
	$(BANK_BUILD)/depth$*/obj/trac_bank_tb +seed=$(BANK_SEED) +verilator+rand+reset+2 \
	  | tee $(BANK_BUILD)/depth$*/run.log
	grep -q '^PASS trac_bank_tb' $(BANK_BUILD)/depth$*/run.log
	touch $@

# -----------------------------------------------------------------------------
# Quick synthesis for the cell count
# -----------------------------------------------------------------------------

BANK_SYNTH_DEPTHS := 4 8 12 16

synth-bank: $(foreach depth,$(BANK_SYNTH_DEPTHS),$(BANK_BUILD)/synth$(depth).log)
	@for depth in $(BANK_SYNTH_DEPTHS); do \
	  awk -v depth=$$depth '/ cells$$/ { cells = $$1 } /Chip area/ { area = $$NF } \
	    END { printf "depth %2d  %5d cells  %9.0f um2\n", depth, cells, area }' $(BANK_BUILD)/synth$$depth.stat; \
	done

$(BANK_BUILD)/synth%.log: $(BANK_RTL) tb/units/bank.mk
	mkdir -p $(BANK_BUILD)
	yosys -q -l $@ \
	  -p 'read_liberty -lib $(BANK_LIBERTY)' \
	  -p 'read_slang -G QUEUE_DEPTH=$* --top trac_bank --blackboxed-module sky130_sram_2kbyte_1rw1r_32x512_8 $(BANK_RTL) tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv' \
	  -p 'synth -top trac_bank -flatten' \
	  -p 'dfflibmap -liberty $(BANK_LIBERTY)' \
	  -p 'abc -liberty $(BANK_LIBERTY)' \
	  -p 'opt_clean' \
	  -p 'tee -o $(BANK_BUILD)/synth$*.stat stat -liberty $(BANK_LIBERTY)'
