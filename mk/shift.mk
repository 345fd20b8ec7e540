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
