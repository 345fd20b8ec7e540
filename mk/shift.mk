# SCAN ENABLE AND SHIFT CROSSINGS
# Delay of scan_en to every scan flop and clock gate, and the worst slack of
# every path between clocks in the shift modes, on the final layout, one
# corner a session. The delay is read in the layout's own constraints, which
# leave scan_en free: the shift modes hold the scan flops' SE pins by case
# analysis and the capture mode holds scan_en, and a constant pin has no
# arrival.
.PHONY: scan-enable-delay shift-crossings

scan-enable-delay: $(call layout_prerequisite,odb) scripts/scan_enable_delay.tcl
	@$(call layout_files,odb spef)
	@mkdir -p $(LAYOUT_DIR)/reports/shift
	@status=0; for corner in slow fast; do \
	  report=$(LAYOUT_DIR)/reports/shift/scan_enable.$$corner.txt; \
	  $(LAYOUT_ENV) MODE=flow VIEW_CORNER=$$corner $(PNR_RUN) scripts/scan_enable_delay.tcl > $$report.log 2>&1 || status=1; \
	  grep -E '^(scan_en|load|scan flop|clock gate|all|FAIL)' $$report.log | tee $$report; \
	  grep -q '^all ' $$report || { tail -5 $$report.log; status=1; }; \
	done; exit $$status

SHIFT_MODES := shift_comp shift_bypass
shift-crossings: $(call layout_prerequisite,odb) scripts/shift_crossings.tcl
	@$(call layout_files,odb spef)
	@mkdir -p $(LAYOUT_DIR)/reports/shift
	@status=0; for mode in $(SHIFT_MODES); do for corner in slow fast; do \
	  report=$(LAYOUT_DIR)/reports/shift/crossings.$$mode.$$corner.txt; \
	  $(LAYOUT_ENV) MODE=$$mode VIEW_CORNER=$$corner $(PNR_RUN) scripts/shift_crossings.tcl > $$report.log 2>&1 || status=1; \
	  sed -n '/^crossings /,$$p' $$report.log | grep -v '^\[' | tee $$report; \
	  grep -q '^crossings ' $$report || { tail -5 $$report.log; status=1; }; \
	done; done; exit $$status

# SKEW BETWEEN THE CLOCK PINS
# Each clock pin in turn late, then early, by a source latency, in both shift
# modes at SS and FF: the largest skew at which every check still passes, and
# the path that sets it. SHIFT_AS_RELEASED=1 reads the shift modes without
# their skew constraints, a bad input that must fail.
SKEW_TARGET_PS ?= 1000
SHIFT_AS_RELEASED ?= 0
.PHONY: shift-skew
shift-skew: $(call layout_prerequisite,odb) scripts/shift_skew.tcl
	@$(call layout_files,odb spef)
	@mkdir -p $(LAYOUT_DIR)/reports/shift
	@status=0; for mode in $(SHIFT_MODES); do for corner in slow fast; do \
	  report=$(LAYOUT_DIR)/reports/shift/skew.$$mode.$$corner.txt; \
	  $(LAYOUT_ENV) MODE=$$mode VIEW_CORNER=$$corner SKEW_TARGET_PS=$(SKEW_TARGET_PS) SHIFT_AS_RELEASED=$(SHIFT_AS_RELEASED) \
	    $(PNR_RUN) scripts/shift_skew.tcl > $$report.log 2>&1 & \
	done; done; wait; \
	for mode in $(SHIFT_MODES); do for corner in slow fast; do \
	  report=$(LAYOUT_DIR)/reports/shift/skew.$$mode.$$corner.txt; \
	  sed -n '/^skew /,$$p' $$report.log | grep -v '^\[' > $$report; \
	  grep -v '^\(PASS\|FAIL\) skew' $$report; \
	  grep -q '^\(PASS\|FAIL\) skew' $$report || { tail -5 $$report.log; echo "FAIL: no skew table for $$mode at $$corner"; status=1; }; \
	  grep -q '^FAIL' $$report && status=1; \
	done; done; \
	grep -h '^\(PASS\|FAIL\) skew' $(LAYOUT_DIR)/reports/shift/skew.*.txt; \
	echo "$$(cat $(LAYOUT_DIR)/reports/shift/skew.*.txt | grep -c '^PASS') passed, $$(cat $(LAYOUT_DIR)/reports/shift/skew.*.txt | grep -c '^FAIL') failed"; \
	exit $$status

# DELAY ON THE RING'S CHAIN TAIL
# What the flow's skew stage added and rerouted, the tail path's slack after
# it, and the stage's worst slack before and after.
SKEW_STAGE_REPORTS := $(FLOW_DIR)/reports/5_6_shift_skew
.PHONY: shift-skew-stage
shift-skew-stage: $(FLOW_DIR)/5_6_shift_skew.odb
	@grep -E '^(cells|pins|nets)' $(SKEW_STAGE_REPORTS).changes.txt
	@cat $(SKEW_STAGE_REPORTS).tail_slack.txt
	@grep -E 'setup_wns|hold_wns' $(SKEW_STAGE_REPORTS).before.txt $(SKEW_STAGE_REPORTS).summary.txt

# PLAIN FLOPS UNDER THE SHIFT HOLD CUT
# The shift modes cut hold from every other clock to the D pins of every
# edge-triggered flop (constraints/shift_skew.sdc). For a flop off the chains
# that holds only while nothing that it holds reaches the shift data or the
# test controls, so each plain flop of the flop table is traced through the
# logic in both shift modes, with the modes' constants. SHIFT_CUT_BAD=1 adds an
# XOR of a TAP register into the SI net of a core scan flop, a bad input that
# must fail.
SHIFT_CUT_BAD ?=
.PHONY: shift-cut-trace
shift-cut-trace:
	@$(resolve_netlist); \
	start=$$(date +%s); passed=0; failed=0; \
	if [ ! -s $$work/flops.tsv ] || [ $$netlist -nt $$work/flops.tsv ] || [ scripts/scan_flop_table.tcl -nt $$work/flops.tsv ]; then \
	  rm -f $$work/flops.tsv; \
	  NETLIST=$$netlist OUT_DIR=$$work timeout $(NETLIST_TIMEOUT) $(DFT_OPENROAD) scripts/scan_flop_table.tcl \
	    > $$work/scan_flop_table.log 2>&1 || \
	    { grep -E '^FAIL' $$work/scan_flop_table.log | head; echo "FAIL: no scan flop table for $$netlist"; echo "0 passed, 1 failed"; exit 1; }; \
	fi; \
	for mode in $(SHIFT_MODES); do \
	  log=$$work/shift_cut_$$mode$(if $(SHIFT_CUT_BAD),_bad).log; rm -f $$log; \
	  NETLIST=$$netlist FLOP_TABLE=$$work/flops.tsv MODE=$$mode VIEW_CORNER=slow SHIFT_CUT_BAD=$(SHIFT_CUT_BAD) \
	    timeout $(NETLIST_TIMEOUT) $(DFT_OPENROAD) scripts/shift_cut_trace.tcl > $$log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|constants|flops|bad input|trace|  )' $$log; \
	  passed=$$((passed + $$(grep -c '^PASS' $$log))); failed=$$((failed + $$(grep -c '^FAIL' $$log))); \
	  if [ $$status -ne 0 ] || ! grep -q "^trace $$mode: " $$log; then \
	    echo "FAIL $$mode trace ended with exit $$status (see $$log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "shift-cut-trace: $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
