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
	eco-sim mbist-status-race eco1 eco1-check-moves eco1-check-frozen eco1-equiv eco1-status-timing \
	eco2 eco2-check-moves eco2-check-frozen eco2-equiv eco2-shift-skew shift-cut-trace scan-timing-skew-sample capture-timing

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

# The whole sign-off: every stage to GDS, ECO rounds included, the ECO of
# the patched RTL on that layout, the skew ECO on the ECO's layout, and the
# views of the ECO layouts. Each configuration's whole run records its
# figures, and the handed-over layout's configuration then runs with the
# release bars. The project's own checks run on the release layout and on the
# skew ECO's layout, which is the one handed over, and the first ECO's layout
# runs its own stage's checks. Checks that read a run's reports follow it.
# Each own check's log and the summaries stay in $(BUILD)/signoff/own,
# own_eco1 and own_eco2.
SIGNOFF_OWN := check-views check-route modes-final equiv clock-report-final scan-wirelength scan-wirelength-final \
	scan-shift four-state mbist-netlist reset-timing mbist-timing scan-timing scan-enable-delay shift-crossings shift-cut-trace \
	ir ir-shifted worst-paths
SIGNOFF_ECO_CONFIG := signoff/vsc_eco1.toml
SIGNOFF_ECO_OWN := eco1-check-moves eco1-check-frozen eco1-equiv mbist-status-timing
SIGNOFF_ECO_ARGS = LAYOUT_DIR=$(ECO1_DIR) $(ECO1_VIEWS_ARGS)
SIGNOFF_ECO2_CONFIG := signoff/vsc_eco2.toml
SIGNOFF_ECO2_OWN := eco2-check-moves eco2-check-frozen eco2-equiv eco2-shift-skew check-chain-table mbist-status-timing \
	capture-timing $(filter-out equiv ir scan-wirelength,$(SIGNOFF_OWN))
# The skew ECO keeps the first ECO's synthesized netlist.
SIGNOFF_ECO2_ARGS = LAYOUT_DIR=$(ECO2_DIR) $(ECO2_VIEWS_ARGS) LAYOUT_SYNTH_NETLIST=$(ECO1_SYNTH_NETLIST)
REQUIREMENT_TARGETS := scan-wirelength-final ir-workload

# Checks that read a sign-off run's reports: the drop at both bump alignments
# on its workload power, and the views' reference arrivals against its timing.
SIGNOFF_AFTER := ir-workload check-view-references
signoff_after_args = IR_POWER_TABLE=$(BUILD)/signoff/$(1)/power/instances.tsv VIEWS_SIGNOFF=$(BUILD)/signoff/$(1)

# SCHEDULE
# The machine has 15 cores and 47 GB without swap, and three whole runs side
# by side with the own checks ran out of memory. So two runs go at a time,
# each at four jobs with the checks on its reports behind it, and one stream
# of own checks beside them. Measured on a clean checkout (wall time, peak of
# the process tree's proportional set size):
#   1. vsc_eco2 with --record     6,613 s  25.9 GB, its report checks 162 s  11.4 GB,
#      then vsc_eco2 --release    5,481 s  25.2 GB, into $(BUILD)/signoff/release
#   2. vsc with --record          6,318 s  22.0 GB, its report checks 147 s  11.6 GB,
#      then vsc_eco1 --record     5,714 s  22.5 GB
#   3. own checks of the skew ECO 3,379 s  5.0 GB, of release 1.1 1,696 s  4.8 GB,
#      of the first ECO 305 s  2.0 GB
# With the 13 minutes of layouts first, make signoff took 3 h 37 min. The
# peaks that run at once sum to 53 GB, above the 40 GB margin, though the
# machine's used memory stayed at 45 GB at most and nothing was stopped. One
# run at a time would stay under 31 GB but take over five hours.
# Every run's wall time, the peak memory of its process tree and of the
# machine are kept in $(BUILD)/signoff/schedule.tsv.
SIGNOFF_RUNS := vsc_eco2 vsc vsc_eco1 release
SIGNOFF_STATS = $(BUILD)/signoff/schedule.tsv
measured = $(PYTHON) scripts/measure_run.py $(1) $(2) $(SIGNOFF_STATS) --

# One whole run under its label, with its exit status kept
signoff_run = $(call measured,$(1),$(BUILD)/signoff/$(1).log) \
	  $(SIGNOFF) run signoff/$(2).toml -j $(SIGNOFF_JOBS) $(3) --out $(BUILD)/signoff/$(1) \
	  > $(BUILD)/signoff/$(1).measure 2>&1; echo $$? > $(BUILD)/signoff/$(1).status
signoff_group = $(call measured,$(1),$(BUILD)/signoff/$(1).group.log) $(MAKE) --no-print-directory $(2) \
	  > $(BUILD)/signoff/$(1).measure 2>&1

signoff: gds views eco1 eco2 eco2-views
	@mkdir -p $(BUILD)/signoff/own $(BUILD)/signoff/own_eco1 $(BUILD)/signoff/own_eco2
	@rm -f $(SIGNOFF_STATS) $(BUILD)/signoff/*.status $(BUILD)/signoff/*.measure $(BUILD)/signoff/*/after.txt
	@{ $(call signoff_run,vsc_eco2,vsc_eco2,--record); \
	   $(call signoff_group,after_eco2,signoff-after-eco2); \
	   if grep -q '^SIGNOFF PASS' $(BUILD)/signoff/vsc_eco2.log; then \
	     $(call signoff_run,release,vsc_eco2,--release); \
	   else \
	     echo "release run not started, since vsc_eco2 did not pass" | tee $(BUILD)/signoff/release.log; \
	     echo 1 > $(BUILD)/signoff/release.status; \
	   fi; } & \
	{ $(call signoff_run,vsc,vsc,--record); \
	  $(call signoff_group,after_vsc,signoff-after); \
	  $(call signoff_run,vsc_eco1,vsc_eco1,--record); } & \
	{ $(call signoff_group,own_eco2,signoff-own-eco2); \
	  $(call signoff_group,own,signoff-own); \
	  $(call signoff_group,own_eco1,signoff-own-eco1); } & \
	wait
	@cat $(foreach own,own own_eco1 own_eco2,$(BUILD)/signoff/$(own)/summary.txt) \
	  $(BUILD)/signoff/own/after.txt $(BUILD)/signoff/own_eco2/after.txt 2>&1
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
	if grep -q "^FAIL" $(foreach own,own own_eco1 own_eco2,$(BUILD)/signoff/$(own)/summary.txt) \
	    $(BUILD)/signoff/own/after.txt $(BUILD)/signoff/own_eco2/after.txt; then \
	  echo "FAIL: an own check failed"; failed=1; \
	fi; \
	exit $$failed

# The streams of own checks, each with its summary
.PHONY: signoff-own signoff-own-eco1 signoff-own-eco2 signoff-after signoff-after-eco2
signoff-own:
	@mkdir -p $(BUILD)/signoff/own
	@{ $(call run_steps,$(SIGNOFF_OWN),$(BUILD)/signoff/own); } > $(BUILD)/signoff/own/summary.txt

signoff-own-eco1:
	@mkdir -p $(BUILD)/signoff/own_eco1
	@{ $(call run_steps,$(SIGNOFF_ECO_OWN),$(BUILD)/signoff/own_eco1,$(SIGNOFF_ECO_ARGS)); } > $(BUILD)/signoff/own_eco1/summary.txt

signoff-own-eco2:
	@mkdir -p $(BUILD)/signoff/own_eco2
	@{ $(call run_steps,$(SIGNOFF_ECO2_OWN),$(BUILD)/signoff/own_eco2,$(SIGNOFF_ECO2_ARGS)); } > $(BUILD)/signoff/own_eco2/summary.txt

signoff-after:
	@mkdir -p $(BUILD)/signoff/own
	@{ $(call run_steps,$(SIGNOFF_AFTER),$(BUILD)/signoff/own,$(call signoff_after_args,vsc)); } > $(BUILD)/signoff/own/after.txt

signoff-after-eco2:
	@mkdir -p $(BUILD)/signoff/own_eco2
	@{ $(call run_steps,$(SIGNOFF_AFTER),$(BUILD)/signoff/own_eco2,$(SIGNOFF_ECO2_ARGS) $(call signoff_after_args,vsc_eco2)); } \
	  > $(BUILD)/signoff/own_eco2/after.txt

# The three parts of the status, from the last make signoff.
.PHONY: signoff-status
signoff-status:
	@for name in $(SIGNOFF_RUNS); do \
	  verdict=$$(grep -h '^SIGNOFF ' $(BUILD)/signoff/$$name.log 2>/dev/null | tail -1); \
	  echo "STATUS sign-off command, $$name: $${verdict:-no verdict}"; \
	done
	@for own in own own_eco2; do \
	  missed=; for target in $(REQUIREMENT_TARGETS); do \
	    cat $(BUILD)/signoff/$$own/summary.txt $(BUILD)/signoff/$$own/after.txt 2>/dev/null | \
	      grep -q "^PASS $$target\b" || missed="$$missed $$target"; \
	  done; \
	  echo "STATUS requirement targets, $$own: $${missed:+not met:}$${missed:-all met ($(REQUIREMENT_TARGETS))}"; \
	done
	@for own in own own_eco1 own_eco2; do \
	  echo "STATUS own checks that miss, $$own: $$(cat $(BUILD)/signoff/$$own/summary.txt $(BUILD)/signoff/$$own/after.txt 2>/dev/null | \
	    grep -E '^(MISS|FAIL)' | sed 's/ ([0-9]* s)//' | paste -sd, - | sed 's/,/, /g')"; \
	done
