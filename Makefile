# Alkmaar-VSC block build

SHELL := /bin/bash
.DEFAULT_GOAL := test

BINS ?= 64
BUILD ?= build

-include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/vsc.toml

# TEST
# The checks that every landing runs. Each step is a make target; the last line
# counts them, and make test fails if any step failed.
TEST_STEPS ?= model-test signoff-function synth modes place check-floorplan scan-wirelength signoff-early

.PHONY: test
test:
	@mkdir -p $(BUILD)/test
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(BUILD)/test/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); result=PASS; \
	  else \
	    failed=$$((failed + 1)); result=FAIL; \
	  fi; \
	  echo "$$result $$step ($$(( $$(date +%s) - start )) s)"; \
	  tail -n 15 $(BUILD)/test/$$step.log | sed 's/^/    /'; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGN-OFF
.PHONY: signoff-lock signoff-function signoff-early signoff

signoff-lock:
	$(SIGNOFF) lock

signoff-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/function

signoff-early: $(BUILD)/flow/3_place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/3_place.def --out $(BUILD)/signoff/early

signoff:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/vsc
