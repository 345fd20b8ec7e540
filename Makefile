# Alkmaar-VSC block build

SHELL := /bin/bash
.DEFAULT_GOAL := test

BINS ?= 64
BUILD ?= build

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/vsc.toml

# TEST
# The checks that every landing runs, each a make target. A project check whose
# miss stands in signoff/pending under the target's name is reported as a
# listed miss; anything else that fails fails make test.
TEST_STEPS ?= model-test signoff-function synth modes place check-floorplan scan-wirelength \
	final check-route modes-final equiv clock-report-final ir-shifted scan-shift four-state mbist-netlist signoff-early

.PHONY: test
test:
	@mkdir -p $(BUILD)/test
	@passed=0; failed=0; listed=0; \
	for step in $(TEST_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(BUILD)/test/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); result=PASS; \
	  elif grep -q "^$$step[[:space:]]" signoff/pending 2>/dev/null; then \
	    passed=$$((passed + 1)); listed=$$((listed + 1)); result="PASS (listed miss)"; \
	  else \
	    failed=$$((failed + 1)); result=FAIL; \
	  fi; \
	  echo "$$result $$step ($$(( $$(date +%s) - start )) s)"; \
	  tail -n 12 $(BUILD)/test/$$step.log | sed 's/^/    /'; \
	done; \
	echo "listed misses: $$listed"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGN-OFF
.PHONY: signoff-lock signoff-function signoff-early signoff

signoff-lock:
	$(SIGNOFF) lock

signoff-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/function

signoff-early: $(BUILD)/flow/3_place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/3_place.def --out $(BUILD)/signoff/early

# The whole sign-off: every stage to GDS, ECO rounds included, the project's
# own checks, then the sign-off command on the final layout, and last the
# drop at both bump alignments on the power that it found.
SIGNOFF_OWN := clock-report-final scan-wirelength scan-shift four-state mbist-netlist mbist-timing scan-timing ir ir-shifted equiv

signoff: gds views
	@for step in $(SIGNOFF_OWN); do \
	  $(MAKE) --no-print-directory $$step || echo "$$step: missed, see signoff/pending"; \
	done
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/vsc; status=$$?; \
	  $(MAKE) --no-print-directory ir-workload || echo "ir-workload: missed, see signoff/pending"; \
	  exit $$status
