# -----------------------------------------------------------------------------
# digest.mk
# Layer digests of both revisions' final GDS
# -----------------------------------------------------------------------------

DIGEST_DIR        ?= signoff/digests
DIGEST_PYTHON     ?= $(or $(PYTHON_EXE),python3)
DIGEST_PROCESSES  ?= 2
DIGEST_REVISIONS   = base eco
DIGEST_GDS_base   ?= $(BUILD)/flow/results/sky130hd/trac/base/6_final.gds
DIGEST_GDS_eco    ?= $(BUILD)/flow/results/sky130hd/trac/eco/6_final.gds
DIGEST_LABEL_base  = trac
DIGEST_LABEL_eco   = trac_eco

.PHONY: gds-digests gds-digests-check $(addprefix gds-digest-,$(DIGEST_REVISIONS)) \
        $(addprefix gds-digest-check-,$(DIGEST_REVISIONS))

# =============================================================================
# Digests
# =============================================================================

# Tool versions, read from the tools when the digests are written. A tool
# that gives no version leaves its value empty, which the script refuses.
DIGEST_PDK_INFO = $(PDK_ROOT)/sky130A/.config/nodeinfo.json
DIGEST_PDK      = python3 -c 'import json, sys; info = json.load(open(sys.argv[1])); \
                  print("open_pdks", info["build"]["open_pdks"], info["commit"]["open_pdks"], \
                  "sky130_fd_sc_hd", info["stdcells"]["sky130_fd_sc_hd"], \
                  "sky130_sram_macros", info["memory"]["sky130_sram_macros"])' $(DIGEST_PDK_INFO)
DIGEST_VERSIONS = "openroad=$$(openroad -version)" "yosys=$$(yosys -V)" "klayout=$$(klayout -v)" \
                  "pdk=$$($(DIGEST_PDK))" "threads=$(FLOW_CORES)"

# Written from a release's final GDS and committed with it
gds-digests: $(addprefix gds-digest-,$(DIGEST_REVISIONS))

$(addprefix gds-digest-,$(DIGEST_REVISIONS)): gds-digest-%:
	$(DIGEST_PYTHON) scripts/gds_digest.py --write $(DIGEST_DIR)/$*.json --gds $(DIGEST_GDS_$*) \
	  --label $(DIGEST_LABEL_$*) --processes $(DIGEST_PROCESSES) --versions $(DIGEST_VERSIONS)

# =============================================================================
# Checks
# =============================================================================

gds-digests-check:
	@failed=""; \
	for revision in $(DIGEST_REVISIONS); do \
	  $(MAKE) --no-print-directory gds-digest-check-$$revision || failed="$$failed $$revision"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL  GDS digests:$$failed"; exit 1; fi; \
	echo "PASS  GDS digests of $(DIGEST_REVISIONS)"

$(addprefix gds-digest-check-,$(DIGEST_REVISIONS)): gds-digest-check-%:
	$(DIGEST_PYTHON) scripts/gds_digest.py --check $(DIGEST_DIR)/$*.json --gds $(DIGEST_GDS_$*) \
	  --processes $(DIGEST_PROCESSES)
