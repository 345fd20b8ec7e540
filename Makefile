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
TEST_STEPS ?= model-test signoff-function mbist-status-race synth modes place check-floorplan scan-wirelength \
	final shift-skew-stage check-route modes-final equiv clock-report-final ir-shifted scan-shift check-chain-table four-state \
	mbist-netlist signoff-early mbist-status-timing shift-skew shift-cut-trace scan-timing-skew-sample capture-timing

# Runs each step into its own log, and counts a step whose miss stands in
# signoff/pending as a listed miss.
define run_steps
passed=0; failed=0; listed=0; \
for step in $(1); do \
  start=$$(date +%s); \
  if $(MAKE) --no-print-directory $(3) $$step > $(2)/$$step.log 2>&1; then \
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

# The whole sign-off: every stage to GDS and the views, then one whole run
# that records its figures, the checks on its reports, and a run with the
# release bars, which starts only once the first has passed. The project's own
# checks run beside them on the same layout, and their logs and summaries stay
# in $(BUILD)/signoff/own.
SIGNOFF_OWN := check-views check-route modes-final equiv clock-report-final scan-wirelength scan-wirelength-final \
	scan-shift check-chain-table four-state mbist-netlist mbist-status-race reset-timing mbist-timing mbist-status-timing \
	scan-timing scan-enable-delay shift-crossings shift-cut-trace shift-skew-stage shift-skew capture-timing \
	ir ir-shifted worst-paths
REQUIREMENT_TARGETS := scan-wirelength-final ir-workload

# Checks that read a sign-off run's reports: the drop at both bump alignments
# on its workload power, and the views' reference arrivals against its timing.
SIGNOFF_AFTER := ir-workload check-view-references
signoff_after_args = IR_POWER_TABLE=$(BUILD)/signoff/$(1)/power/instances.tsv VIEWS_SIGNOFF=$(BUILD)/signoff/$(1)

# SCHEDULE
# One whole run at a time, at four jobs, with the checks on its reports behind
# it and one stream of own checks beside it. Each run's wall time and the peak
# proportional set size of its process tree and of the machine are kept in
# $(BUILD)/signoff/schedule.tsv:
#   1. vsc with --record, its report checks, then vsc with --release into
#      $(BUILD)/signoff/release
#   2. the own checks
# On a clean checkout of 928e82e the whole run took 127 minutes (22.7 GB), the
# release run 128 minutes (22.8 GB) and the own checks 53 minutes (5.2 GB).
SIGNOFF_RUNS := vsc release
SIGNOFF_STATS = $(BUILD)/signoff/schedule.tsv
measured = $(PYTHON) scripts/measure_run.py $(1) $(2) $(SIGNOFF_STATS) --

# One whole run under its label, with its exit status kept
signoff_run = $(call measured,$(1),$(BUILD)/signoff/$(1).log) \
	  $(SIGNOFF) run signoff/$(2).toml -j $(SIGNOFF_JOBS) $(3) --out $(BUILD)/signoff/$(1) \
	  > $(BUILD)/signoff/$(1).measure 2>&1; echo $$? > $(BUILD)/signoff/$(1).status
signoff_group = $(call measured,$(1),$(BUILD)/signoff/$(1).group.log) $(MAKE) --no-print-directory $(2) \
	  > $(BUILD)/signoff/$(1).measure 2>&1

signoff: gds views
	@mkdir -p $(BUILD)/signoff/own
	@rm -f $(SIGNOFF_STATS) $(BUILD)/signoff/*.status $(BUILD)/signoff/*.measure $(BUILD)/signoff/*/after.txt
	@{ $(call signoff_run,vsc,vsc,--record); \
	   $(call signoff_group,after_vsc,signoff-after); \
	   if grep -q '^SIGNOFF PASS' $(BUILD)/signoff/vsc.log; then \
	     $(call signoff_run,release,vsc,--release); \
	   else \
	     echo "release run not started, since vsc did not pass" | tee $(BUILD)/signoff/release.log; \
	     echo 1 > $(BUILD)/signoff/release.status; \
	   fi; } & \
	{ $(call signoff_group,own,signoff-own); } & \
	wait
	@cat $(BUILD)/signoff/own/summary.txt $(BUILD)/signoff/own/after.txt 2>&1
	@for name in $(SIGNOFF_RUNS); do echo "== $$name"; tail -n 4 $(BUILD)/signoff/$$name.log; done
	@cat $(BUILD)/signoff/*.measure | grep -E '^(FAIL|NOTE|[a-z_0-9]+: exit)'
	@$(MAKE) --no-print-directory signoff-status
	@failed=0; \
	for name in $(SIGNOFF_RUNS); do \
	  if [ "$$(cat $(BUILD)/signoff/$$name.status 2>/dev/null)" != 0 ] || \
	     ! grep -q '^SIGNOFF PASS' $(BUILD)/signoff/$$name.log; then \
	    echo "FAIL: sign-off run $$name: $$(grep -h '^FAIL' $(BUILD)/signoff/$$name.measure | head -1)"; failed=1; \
	  fi; \
	done; \
	if grep -q "^FAIL" $(BUILD)/signoff/own/summary.txt $(BUILD)/signoff/own/after.txt; then \
	  echo "FAIL: an own check failed"; failed=1; \
	fi; \
	exit $$failed

# The stream of own checks and the checks on the run's reports, each with its
# summary
.PHONY: signoff-own signoff-after
signoff-own:
	@mkdir -p $(BUILD)/signoff/own
	@{ $(call run_steps,$(SIGNOFF_OWN),$(BUILD)/signoff/own); } > $(BUILD)/signoff/own/summary.txt

signoff-after:
	@mkdir -p $(BUILD)/signoff/own
	@{ $(call run_steps,$(SIGNOFF_AFTER),$(BUILD)/signoff/own,$(call signoff_after_args,vsc)); } > $(BUILD)/signoff/own/after.txt

# The three parts of the status, from the last make signoff.
.PHONY: signoff-status
signoff-status:
	@for name in $(SIGNOFF_RUNS); do \
	  verdict=$$(grep -h '^SIGNOFF ' $(BUILD)/signoff/$$name.log 2>/dev/null | tail -1); \
	  echo "STATUS sign-off command, $$name: $${verdict:-no verdict}"; \
	done
	@missed=; for target in $(REQUIREMENT_TARGETS); do \
	  cat $(BUILD)/signoff/own/summary.txt $(BUILD)/signoff/own/after.txt 2>/dev/null | \
	    grep -q "^PASS $$target\b" || missed="$$missed $$target"; \
	done; \
	echo "STATUS requirement targets: $${missed:+not met:}$${missed:-all met ($(REQUIREMENT_TARGETS))}"
	@echo "STATUS own checks that miss: $$(cat $(BUILD)/signoff/own/summary.txt $(BUILD)/signoff/own/after.txt 2>/dev/null | \
	  grep -E '^(MISS|FAIL)' | sed 's/ ([0-9]* s)//' | paste -sd, - | sed 's/,/, /g')"
