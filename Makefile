# Alkmaar-VSC block build

SHELL := /bin/bash
.DEFAULT_GOAL := test

BINS ?= 64
BUILD ?= build

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/vsc.toml
SIGNOFF_JOBS ?= 4

# TEST
# The checks that every landing runs, each a make target. A project check whose
# miss stands in signoff/pending under the target's name is reported and
# counted as a listed miss, which does not fail make test; anything else that
# fails does.
TEST_STEPS ?= model-test signoff-function synth modes place check-floorplan scan-wirelength \
	final check-route modes-final equiv clock-report-final ir-shifted scan-shift check-chain-table four-state mbist-netlist signoff-early \
	eco-sim mbist-status-race eco1 eco1-check-moves eco1-check-frozen

# Runs each step into its own log, and counts a step whose miss stands in
# signoff/pending as a listed miss.
define run_steps
passed=0; failed=0; listed=0; \
for step in $(1); do \
  start=$$(date +%s); \
  if $(MAKE) --no-print-directory $$step > $(2)/$$step.log 2>&1; then \
    passed=$$((passed + 1)); result=PASS; \
  elif grep -q "^$$step[[:space:]]" signoff/pending 2>/dev/null; then \
    listed=$$((listed + 1)); result="MISS (listed)"; \
  else \
    failed=$$((failed + 1)); result=FAIL; \
  fi; \
  echo "$$result $$step ($$(( $$(date +%s) - start )) s)"; \
  tail -n 12 $(2)/$$step.log | sed 's/^/    /'; \
done; \
echo "$$passed passed, $$listed missed (listed), $$failed failed"; \
test $$failed -eq 0
endef

.PHONY: test
test:
	@mkdir -p $(BUILD)/test
	@$(call run_steps,$(TEST_STEPS),$(BUILD)/test)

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
# drop at both bump alignments on the power that it found. Each own check's
# log and the summary stay in $(BUILD)/signoff/own.
SIGNOFF_OWN := check-views check-route modes-final equiv clock-report-final scan-wirelength scan-wirelength-final \
	scan-shift four-state mbist-netlist reset-timing mbist-timing scan-timing scan-enable-delay shift-crossings ir ir-shifted worst-paths

signoff: gds views
	@mkdir -p $(BUILD)/signoff/own
	@{ $(call run_steps,$(SIGNOFF_OWN),$(BUILD)/signoff/own); } | tee $(BUILD)/signoff/own/summary.txt
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/vsc; status=$$?; \
	  $(MAKE) --no-print-directory ir-workload > $(BUILD)/signoff/own/ir-workload.log 2>&1; workload=$$?; \
	  cat $(BUILD)/signoff/own/ir-workload.log; \
	  if [ $$workload -eq 0 ]; then echo "PASS ir-workload"; \
	  elif grep -q "^ir-workload[[:space:]]" signoff/pending; then echo "MISS (listed) ir-workload"; \
	  else echo "FAIL ir-workload"; fi | tee -a $(BUILD)/signoff/own/summary.txt; \
	  ! grep -q "^FAIL" $(BUILD)/signoff/own/summary.txt && exit $$status
