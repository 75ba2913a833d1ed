# -----------------------------------------------------------------------------
# a1.mk
# Stepping A1: specification change 1 in metal on both revisions of A0
# -----------------------------------------------------------------------------

# Stepping A0 is the flow's base and ECO revisions as make final and make
# eco build them. A1 is each of them with eco/vzoom/metal.tcl patched onto
# its spare cells by the metal-only ECO (eco/metal/metal.mk), judged
# against the synthesis of the patched RTL:
#
#   a1        the base revision's A1, signed off by signoff/trac_a1.toml
#   a1_eco    the ECO revision's A1, by signoff/trac_eco_a1.toml, and its
#             freeze and cell count against a1 by signoff/trac_eco_a1_frozen.toml
A1_PATCH      := eco/vzoom/metal.tcl
A1_DESIGN     := $(CURDIR)/eco/vzoom/design.json
A1_SYNTH      := $(FLOW_WORK)/results/sky130hd/trac/a1_synth
A1_BASE_A0    := $(FLOW_WORK)/results/sky130hd/trac/base
A1_ECO_A0     := $(FLOW_WORK)/results/sky130hd/trac/eco
A1_RESULTS    := $(FLOW_WORK)/results/sky130hd/trac/a1
A1_ECO_RESULTS := $(FLOW_WORK)/results/sky130hd/trac/a1_eco
A1_SIGNOFF_ARGS ?=
# Two sign-off runs go side by side. The scratch sign-offs of A1 at -j 4
# peaked at 11 to 12 GB in their largest process and some 20 GB with the
# decks and timing sessions beside it, so the cores are shared between the
# two and nothing else runs beside them
A1_SIGNOFF_CORES ?= 6

.PHONY: a1-synth a1-metal a1-metal-eco a1-digests signoff-a1 signoff-a1-base signoff-a1-eco signoff-a1-frozen \
        a1-views a1-checks a1-clock-wires a1-timing a1-scan-sim

# =============================================================================
# Synthesis of the patched RTL and the two patches
# =============================================================================

a1-synth: vzoom-copy
	$(MAKE) --no-print-directory synth FLOW_DESIGN=$(A1_DESIGN) FLOW_VARIANT=a1_synth

# Each revision's A1 from its own A0 final database
a1-metal:
	$(MAKE) --no-print-directory metal metal-checks METAL_VARIANT=a1 METAL_BASE=$(A1_BASE_A0) \
	  METAL_PATCHES=$(A1_PATCH) METAL_SOURCES=

a1-metal-eco:
	$(MAKE) --no-print-directory metal metal-checks METAL_VARIANT=a1_eco METAL_BASE=$(A1_ECO_A0) \
	  METAL_PATCHES=$(A1_PATCH) METAL_SOURCES=

# =============================================================================
# Sign-off
# =============================================================================

# A0 is rebuilt from this checkout, and the A1 run stops unless every GDS
# layer of both revisions matches release 1.2's digests
a1-digests: final eco
	$(MAKE) --no-print-directory gds-digests-check

signoff-a1-base: a1-synth
	signoff run signoff/trac_a1.toml -j $(A1_SIGNOFF_CORES) --out $(BUILD)/signoff/trac_a1 $(A1_SIGNOFF_ARGS) \
	  -D start=$(A1_BASE_A0)/6_final.odb -D synth=$(A1_SYNTH) -D results=$(A1_RESULTS)

signoff-a1-eco: a1-synth
	signoff run signoff/trac_eco_a1.toml -j $(A1_SIGNOFF_CORES) --out $(BUILD)/signoff/trac_eco_a1 $(A1_SIGNOFF_ARGS) \
	  -D start=$(A1_ECO_A0)/6_final.odb -D synth=$(A1_SYNTH) -D results=$(A1_ECO_RESULTS)

signoff-a1-frozen: a1-synth
	signoff run signoff/trac_eco_a1_frozen.toml -j $(A1_SIGNOFF_CORES) --out $(BUILD)/signoff/trac_eco_a1_frozen $(A1_SIGNOFF_ARGS) \
	  -D start=$(A1_RESULTS)/6_final.odb -D synth=$(A1_SYNTH) -D results=$(A1_ECO_RESULTS)

# The project's records of each A1 against its A0, after the sign-off runs,
# whose parasitics they read: clock wires and register arrivals, the
# patched paths at ss and ff, and the scan chains shifted through the
# patched netlist (the spare flip-flops that the patch loads keep their
# scan links)
A1_CHECKS = a1-clock-wires a1-timing a1-scan-sim

a1-checks:
	@failed=""; \
	for check in $(A1_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL  A1 checks:$$failed"; exit 1; fi; \
	echo "PASS  A1 checks"

a1-clock-wires:
	status=0; \
	python3 scripts/check_clock_wires.py --base $(A1_BASE_A0)/6_final.odb --odb $(A1_RESULTS)/6_final.odb \
	  --views $(FLOW_WORK)/views --build $(BUILD)/checks/a1/clock_wires || status=1; \
	python3 scripts/check_clock_wires.py --base $(A1_ECO_A0)/6_final.odb --odb $(A1_ECO_RESULTS)/6_final.odb \
	  --views $(FLOW_WORK)/views --build $(BUILD)/checks/a1_eco/clock_wires || status=1; \
	exit $$status

a1-timing:
	$(MAKE) --no-print-directory metal-timing METAL_VARIANT=a1 METAL_SIGNOFF=$(BUILD)/signoff/trac_a1
	$(MAKE) --no-print-directory metal-timing METAL_VARIANT=a1_eco METAL_SIGNOFF=$(BUILD)/signoff/trac_eco_a1

a1-scan-sim:
	$(MAKE) --no-print-directory scan-sim SCAN_RESULTS=$(A1_RESULTS) SCAN_BUILD=$(BUILD)/scan/a1
	$(MAKE) --no-print-directory scan-sim SCAN_RESULTS=$(A1_ECO_RESULTS) SCAN_BUILD=$(BUILD)/scan/a1_eco

# Hand-off views of both A1s, each read back against its own database
a1-views:
	$(MAKE) --no-print-directory views VIEWS_REVISION=trac_a1 VIEWS_RESULTS=$(A1_RESULTS)
	$(MAKE) --no-print-directory views VIEWS_REVISION=trac_eco_a1 VIEWS_RESULTS=$(A1_ECO_RESULTS) \
	  VIEWS_FUNC_SDC=eco/trac_eco_func.sdc

# The whole of stepping A1: A0 and its digest check, both patches beside
# the synthesis of the patched RTL, then the three sign-off runs (the two
# revisions' side by side with their views, then the second ECO
# configuration beside the records). Every sign-off runs, and the target
# fails if any does.
signoff-a1: a1-digests
	$(MAKE) --no-print-directory -k -j3 a1-metal a1-metal-eco a1-synth
	status=0; \
	$(MAKE) --no-print-directory -k -j3 signoff-a1-base signoff-a1-eco a1-views || status=1; \
	$(MAKE) --no-print-directory -k -j2 signoff-a1-frozen a1-checks || status=1; \
	exit $$status
