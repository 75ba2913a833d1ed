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

.PHONY: a1-synth a1-metal a1-metal-eco a1-digests signoff-a1 signoff-a1-base signoff-a1-eco

# =============================================================================
# Synthesis of the patched RTL and the two patches
# =============================================================================

a1-synth: vzoom-copy
	$(MAKE) --no-print-directory synth FLOW_DESIGN=$(A1_DESIGN) FLOW_VARIANT=a1_synth

# Each revision's A1 from its own A0 final database
a1-metal:
	$(MAKE) --no-print-directory metal metal-checks METAL_VARIANT=a1 METAL_BASE=$(A1_BASE_A0) \
	  METAL_PATCHES=$(A1_PATCH) METAL_SOURCES= METAL_JUMPERS=1

a1-metal-eco:
	$(MAKE) --no-print-directory metal metal-checks METAL_VARIANT=a1_eco METAL_BASE=$(A1_ECO_A0) \
	  METAL_PATCHES=$(A1_PATCH) METAL_SOURCES= METAL_JUMPERS=1

# =============================================================================
# Sign-off
# =============================================================================

# A0 is rebuilt from this checkout, and the A1 run stops unless every GDS
# layer of both revisions matches release 1.2's digests
a1-digests: final eco
	$(MAKE) --no-print-directory gds-digests-check

signoff-a1-base: a1-synth
	signoff run signoff/trac_a1.toml --out $(BUILD)/signoff/trac_a1 $(A1_SIGNOFF_ARGS) \
	  -D start=$(A1_BASE_A0)/6_final.odb -D synth=$(A1_SYNTH) -D results=$(A1_RESULTS)

signoff-a1-eco: a1-synth
	status=0; \
	signoff run signoff/trac_eco_a1.toml --out $(BUILD)/signoff/trac_eco_a1 $(A1_SIGNOFF_ARGS) \
	  -D start=$(A1_ECO_A0)/6_final.odb -D synth=$(A1_SYNTH) -D results=$(A1_ECO_RESULTS) || status=1; \
	signoff run signoff/trac_eco_a1_frozen.toml --out $(BUILD)/signoff/trac_eco_a1_frozen $(A1_SIGNOFF_ARGS) \
	  -D start=$(A1_RESULTS)/6_final.odb -D synth=$(A1_SYNTH) -D results=$(A1_ECO_RESULTS) || status=1; \
	exit $$status

# The whole of stepping A1: A0 and its digest check, both patches, then
# the three sign-off runs. Every sign-off runs, and the target fails if any
# does.
signoff-a1: a1-digests
	$(MAKE) --no-print-directory a1-metal
	$(MAKE) --no-print-directory a1-metal-eco
	status=0; \
	$(MAKE) --no-print-directory signoff-a1-base || status=1; \
	$(MAKE) --no-print-directory signoff-a1-eco || status=1; \
	exit $$status
