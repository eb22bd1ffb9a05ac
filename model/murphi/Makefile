# ============================================================================
# Makefile
# Runs the ordering protocol models
# ============================================================================

HERE              := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export BUILD      ?= $(abspath $(HERE)/../../build/murphi)
export CC         ?= gcc
export TIME_LIMIT ?= 300

RUN               := $(HERE)/run_model.sh
THREADS           := 4

PASS_RUNS         := messages pipeline
FAIL_RUNS         := messages_weak_done messages_reset_clears_owed \
                     pipeline_no_claim_bypass pipeline_no_presence_bypass \
                     pipeline_no_error_bypass pipeline_no_stall_reread

.PHONY: all clean $(PASS_RUNS) $(FAIL_RUNS)

# ---------------------------------------------------------------- all runs
# Every run is made even after a failure, so the log shows each verdict.
all:
	@failed=0; \
	for run in $(PASS_RUNS) $(FAIL_RUNS); do \
	  $(MAKE) --no-print-directory -f $(HERE)/Makefile $$run || failed=$$((failed + 1)); \
	done; \
	if [ $$failed = 0 ]; then \
	  echo "PASS  murphi: every model and variant as required"; \
	else \
	  echo "FAIL  murphi: $$failed runs not as required"; exit 1; \
	fi

# ---------------------------------------------------------------- models that must pass
messages:
	@$(RUN) $@ messages.m pass $(THREADS) -

pipeline:
	@$(RUN) $@ pipeline.m pass $(THREADS) -

# ---------------------------------------------------------------- variants that must fail
# One thread, so the counterexample is the same on every run. The weak
# done rule keeps going past its first trace to show both ways it fails.
messages_weak_done:
	@MAX_ERRORS=20 $(RUN) $@ messages.m fail 1 \
	  "run from invalidated content leaves after done" WEAK_DONE=true

messages_reset_clears_owed:
	@$(RUN) $@ messages.m fail 1 \
	  "fabric: read on a tag that is still outstanding" RESET_CLEARS_OWED=true

pipeline_no_claim_bypass:
	@$(RUN) $@ pipeline.m fail 1 \
	  "fill overwrites a bank that an open present slot needs" CLAIM_BYPASS=false

pipeline_no_presence_bypass:
	@$(RUN) $@ pipeline.m fail 1 \
	  'invariant "waiting slot has a live fetch" failed' PRESENCE_BYPASS=false

pipeline_no_error_bypass:
	@$(RUN) $@ pipeline.m fail 1 \
	  'invariant "waiting slot has a live fetch" failed' ERROR_BYPASS=false

pipeline_no_stall_reread:
	@$(RUN) $@ pipeline.m fail 1 \
	  "present slot reads another line" STALL_REREAD=false

clean:
	cd $(BUILD) && rm -f $(foreach run,$(PASS_RUNS) $(FAIL_RUNS),$(run) $(run).m $(run).c $(run).log $(run).build.log)
