# -----------------------------------------------------------------------------
# scan.mk
# Scan stitching and shift simulation targets
# -----------------------------------------------------------------------------

SCAN_BUILD   := $(BUILD)/scan
SCAN_RESULTS ?= $(BUILD)/flow/results/sky130hd/trac/base
SCAN_REPORTS ?= $(BUILD)/flow/reports/sky130hd/trac/base
SCAN_SEED    ?= 1
SCAN_JOBS    ?= 4

# The flow stitches in its own run, so the simulation reads its final
# database and the report that the hook wrote
SCAN_ODB    ?= $(SCAN_RESULTS)/6_final.odb
SCAN_CHAINS ?= $(SCAN_REPORTS)/3_scan_chains.txt

.PHONY: scan-stitch scan-sim scan-sim-placed

# =============================================================================
# Stitching a copy of the placed design
# =============================================================================

scan-stitch: $(SCAN_BUILD)/placed/3_3_place_gp_scan.odb

$(SCAN_BUILD)/placed/3_3_place_gp_scan.odb: $(SCAN_RESULTS)/3_3_place_gp.odb flow/scan_stitch.tcl
	mkdir -p $(SCAN_BUILD)/placed
	cp $< $(SCAN_BUILD)/placed/3_3_place_gp.odb
	printf '%s\n' 'read_db $(SCAN_BUILD)/placed/3_3_place_gp.odb' 'source flow/scan_stitch.tcl' \
	  'write_db $@' > $(SCAN_BUILD)/placed/stitch.tcl
	set -o pipefail; SCAN_REPORT=$(SCAN_BUILD)/placed/scan_chains.txt \
	  openroad -no_splash -exit $(SCAN_BUILD)/placed/stitch.tcl 2>&1 | tee $(SCAN_BUILD)/placed/stitch.log

# =============================================================================
# Shift simulation
# =============================================================================

scan-sim-placed: $(SCAN_BUILD)/placed/3_3_place_gp_scan.odb
	python3 scripts/scan_shift_sim.py --odb $< --report $(SCAN_BUILD)/placed/scan_chains.txt \
	  --build $(SCAN_BUILD)/placed/sim --seed $(SCAN_SEED) --jobs $(SCAN_JOBS)

scan-sim:
	python3 scripts/scan_shift_sim.py --odb $(SCAN_ODB) --report $(SCAN_CHAINS) \
	  --build $(SCAN_BUILD)/final --seed $(SCAN_SEED) --jobs $(SCAN_JOBS)
