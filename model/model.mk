# -----------------------------------------------------------------------------
# model.mk
# Murphi models of the bank pipeline and readout
# -----------------------------------------------------------------------------

MODEL_BUILD   := $(BUILD)/model
MODEL_THREADS := 4
MODEL_CFLAGS  := -std=c11 -O2 -mcx16

.PHONY: model model-variants

# -----------------------------------------------------------------------------
# Runs: name, model and the constants set for the run
# -----------------------------------------------------------------------------

define MODEL_RUNS
pipeline_depth4 | bank_pipeline |
pipeline_depth5 | bank_pipeline | QUEUE_DEPTH=5 NIBBLES=1 READOUT_RUN=2 QUEUE_LIMIT=2
messages        | bank_messages |
endef

# -----------------------------------------------------------------------------
# Variants: name, model, constants and the error each must report
# -----------------------------------------------------------------------------

# Every variant flips one design choice. The other constants only widen a
# progress bound or select the depth at which the fault can be reached. The
# verifier runs on several threads, so where two checks can see the same fault
# first, either error is accepted (alternatives separated by semicolons).
define MODEL_VARIANTS
no_allow              | bank_pipeline | ALLOW_RULE=ALLOW_NONE FREEZE_LIMIT=12 QUEUE_LIMIT=20                | progress: a freeze of the pair ends
occupancy_allow       | bank_pipeline | ALLOW_RULE=ALLOW_OCCUPANCY FREEZE_LIMIT=12 QUEUE_LIMIT=20           | progress: a freeze of the pair ends
empty_allow           | bank_pipeline | QUEUE_DEPTH=5 NIBBLES=1 READOUT_RUN=2 QUEUE_LIMIT=2 ALLOW_RULE=ALLOW_EMPTY | progress: a readout request issues
endless_readout       | bank_pipeline | QUEUE_DEPTH=5 NIBBLES=1 READOUT_RUN=0 QUEUE_LIMIT=12              | progress: a queued operation issues
newer_write_only      | bank_pipeline | FORWARD_OLDER=false                                                | data: read of the word written at the same edge is used
older_write_only      | bank_pipeline | FORWARD_NEWER=false                                                | order: readout misses or repeats; data: modify works on a stale copy
raw_readout           | bank_pipeline | READOUT_FORWARDED=false                                            | order: readout misses or repeats
held_input            | bank_pipeline | FREEZE_CLEARS_INPUT=false                                          | data: hits waiting to issue are neither lost nor doubled
coalesce_into_issue   | bank_pipeline | COALESCE_RULE=COALESCE_ANY                                         | data: hits waiting to issue are neither lost nor doubled
no_coalesce_into_head | bank_pipeline | QUEUE_DEPTH=5 NIBBLES=1 READOUT_RUN=2 QUEUE_LIMIT=2 COALESCE_RULE=COALESCE_BEHIND_HEAD | ownership: at most one queue entry a word
late_decode           | bank_pipeline | DECODE_NEXT_OCCUPANCY=false FREEZE_LIMIT=12 REQUEST_LIMIT=12 QUEUE_LIMIT=12 | queue overflow
single_request_slot   | bank_messages | REQUEST_SLOTS=1                                                    | request accepted with no free request slot
zero_beat_shortcut    | bank_messages | ZERO_BEAT_IN_LINE=false                                            | order: beat out of request order
clear_readout         | bank_messages | CLEAR_RAISES_READOUT=true                                          | readout word that no request expects
output_count_only     | bank_messages | READY_COUNTS_IN_FLIGHT=false                                       | output buffer overflow
short_output          | bank_messages | OUTPUT_SLOTS=5                                                     | requests accepted on consecutive clocks
endef

export MODEL_RUNS MODEL_VARIANTS

# -----------------------------------------------------------------------------
# Build one verifier: directory, name, model, constants
# -----------------------------------------------------------------------------

# A constant that is not found stops the run, so that a renamed constant never
# leaves a check at its default without notice.
define MODEL_FUNCTIONS
build_model() { \
  local target=$$1/$$2 source=model/$$3.m setting name value; \
  mkdir -p $$1; \
  cp $$source $$target.m; \
  for setting in $$4; do \
    name=$${setting%%=*}; \
    value=$${setting#*=}; \
    grep -Eq "^ +$$name +: [^;]+;" $$target.m \
      || { echo "$$source has no constant $$name"; return 1; }; \
    sed -Ei "s/^( +$$name +): [^;]+;/\1: $$value;/" $$target.m; \
  done; \
  rumur --threads $(MODEL_THREADS) --output $$target.c $$target.m > $$target.rumur.log 2>&1 \
    || { cat $$target.rumur.log; return 1; }; \
  cc $(MODEL_CFLAGS) -o $$target $$target.c -lpthread; \
}; \
first_error() { \
  grep -m1 -E 'Assertion failed|invariant ".*" failed|not hit|liveness property|deadlock|undefined value' $$1 \
    | sed -E 's/^[[:space:]]+//; s/^Assertion failed: [^ ]+ //'; \
}; \
explored() { \
  grep -E 'states, .* rules fired' $$1 | sed -E 's/^[[:space:]]+//'; \
}; \
trim() { \
  sed -E 's/^[[:space:]]+//; s/[[:space:]]+$$//' <<< "$$1"; \
}
endef

define MODEL_TOOLS
command -v rumur > /dev/null \
  || { echo "rumur not found, the Debian package rumur is needed (apt-get install rumur)"; exit 1; }
endef

# -----------------------------------------------------------------------------
# Design constants, every run must report no error
# -----------------------------------------------------------------------------

model:
	@$(MODEL_TOOLS)
	@$(MODEL_FUNCTIONS); \
	failed=0; \
	while IFS='|' read -r name source settings; do \
	  name=$$(trim "$$name"); \
	  build_model $(MODEL_BUILD) $$name $$(trim "$$source") "$$settings" || exit 1; \
	  log=$(MODEL_BUILD)/$$name.log; \
	  if $(MODEL_BUILD)/$$name > $$log 2>&1 && grep -q 'No error found' $$log; then \
	    printf '%-16s pass  %s\n' $$name "$$(explored $$log)"; \
	  else \
	    printf '%-16s FAIL  %s (%s)\n' $$name "$$(first_error $$log)" $$log; \
	    failed=1; \
	  fi; \
	done <<< "$$MODEL_RUNS"; \
	exit $$failed

# -----------------------------------------------------------------------------
# Variants, every run must fail with its own error
# -----------------------------------------------------------------------------

model-variants:
	@$(MODEL_TOOLS)
	@$(MODEL_FUNCTIONS); \
	failed=0; \
	while IFS='|' read -r name source settings expected; do \
	  name=$$(trim "$$name"); \
	  expected=$$(trim "$$expected"); \
	  build_model $(MODEL_BUILD)/variants $$name $$(trim "$$source") "$$settings" || exit 1; \
	  log=$(MODEL_BUILD)/variants/$$name.log; \
	  $(MODEL_BUILD)/variants/$$name > $$log 2>&1; \
	  found=$$(first_error $$log); \
	  matched=0; \
	  IFS=';' read -ra alternatives <<< "$$expected"; \
	  for alternative in "$${alternatives[@]}"; do \
	    alternative=$$(trim "$$alternative"); \
	    [[ -n "$$found" && "$$found" == *"$$alternative"* ]] && matched=1; \
	  done; \
	  if grep -q 'No error found' $$log; then \
	    printf '%-22s FAIL  no error found\n' $$name; \
	    failed=1; \
	  elif [ $$matched = 1 ]; then \
	    printf '%-22s fails as expected  %s\n' $$name "$$found"; \
	  else \
	    printf '%-22s FAIL  %s\n' $$name "$${found:-no result, see $$log}"; \
	    failed=1; \
	  fi; \
	done <<< "$$MODEL_VARIANTS"; \
	exit $$failed
