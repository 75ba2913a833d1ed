# -----------------------------------------------------------------------------
# cases.mk
# Generated testbench inputs and their check
# -----------------------------------------------------------------------------

CASES_DIR   := tests/cases
CASES_FILES := workload_beats.hex flags_beats.hex expected_workload.hex expected_luma.hex \
               expected_luma_decay1.hex expected_luma_decay2.hex expected_parade_gain.hex expected_flags.hex

.PHONY: cases cases-check

cases:
	python3 $(CASES_DIR)/generate_cases.py

# Fails when a committed file differs from what the generator and the model give now
cases-check:
	rm -rf $(BUILD)/cases
	python3 $(CASES_DIR)/generate_cases.py --out $(BUILD)/cases
	for file in $(CASES_FILES); do \
	  cmp $(CASES_DIR)/$$file $(BUILD)/cases/$$file || exit 1; \
	done
	@echo "generated cases match"
