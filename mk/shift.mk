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
