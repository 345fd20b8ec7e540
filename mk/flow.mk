# FLOW
FLOW_DIR := $(BUILD)/flow
FLOW_STAGES := 1_1_floorplan 1_2_macros 1_3_pins 1_4_reserve 2_1_taps 2_2_grid 2_3_scan 3_1_global 3_place \
  4_cts 5_1_grt 5_2_route 5_3_eco 5_4_shift_comp 5_5_shift_bypass 5_6_shift_skew 6_final
FLOW_COMMON := flow/stage.tcl flow/settings.tcl flow/libraries.tcl
FLOW_ENV = FLOW_DIR=$(FLOW_DIR) NETLIST=$(SYNTH_NETLIST)

flow_inputs_1_1_floorplan := flow/views.tcl $(SYNTH_NETLIST)
flow_inputs_1_3_pins := flow/pin_constraints.tcl
flow_inputs_2_2_grid := flow/supply.tcl
flow_inputs_2_3_scan := flow/supply.tcl flow/codec_nets.tcl
flow_inputs_3_1_global := flow/timing_setup.tcl flow/pin_constraints.tcl flow/stitch.tcl flow/codec_nets.tcl flow/clock_root.tcl flow/supply.tcl $(wildcard constraints/*.sdc)
flow_inputs_3_place := flow/timing_setup.tcl flow/report_worst.tcl flow/stitch.tcl flow/codec_nets.tcl flow/clock_root.tcl $(wildcard constraints/*.sdc)
flow_inputs_4_cts := flow/timing_setup.tcl flow/report_worst.tcl flow/clock_root.tcl $(wildcard constraints/*.sdc)
flow_inputs_5_1_grt := flow/timing_setup.tcl flow/report_worst.tcl $(wildcard constraints/*.sdc)
flow_inputs_5_2_route := flow/timing_setup.tcl flow/report_worst.tcl $(wildcard constraints/*.sdc)
# The ECO stage fixes what routing left on the routed database, first against
# the layout's constraints, then against each shift mode's alone.
flow_script_5_3_eco := flow/eco.tcl
flow_inputs_5_3_eco := flow/timing_setup.tcl flow/report_worst.tcl $(wildcard constraints/*.sdc)
flow_env_5_3_eco := ECO_FROM=5_2_route ECO_TO=5_3_eco
flow_script_5_4_shift_comp := flow/eco.tcl
flow_inputs_5_4_shift_comp := flow/timing_setup.tcl flow/report_worst.tcl $(wildcard constraints/*.sdc)
flow_env_5_4_shift_comp := ECO_FROM=5_3_eco ECO_TO=5_4_shift_comp ECO_MODE=shift_comp
flow_script_5_5_shift_bypass := flow/eco.tcl
flow_inputs_5_5_shift_bypass := flow/timing_setup.tcl flow/report_worst.tcl $(wildcard constraints/*.sdc)
flow_env_5_5_shift_bypass := ECO_FROM=5_4_shift_comp ECO_TO=5_5_shift_bypass ECO_MODE=shift_bypass
# Delay cells on the ring's chain tail into the codec, so that the clock pins
# may be 1 ns apart either way in shift.
flow_inputs_5_6_shift_skew := flow/report_worst.tcl flow/supply.tcl $(wildcard constraints/*.sdc)
flow_inputs_6_final := flow/timing_setup.tcl flow/report_worst.tcl flow/supply.tcl $(wildcard constraints/*.sdc)

# A stage runs again only when the content of one of its inputs has changed:
# each stage depends on a checksum file that is rewritten only on a change.
define flow_stage
flow_script_$(1) ?= flow/$(1).tcl
$(FLOW_DIR)/stamps/$(1).sum: FORCE $(FLOW_COMMON) $$(flow_script_$(1)) $(flow_inputs_$(1)) $(2)
	@mkdir -p $$(@D)
	@md5sum $(FLOW_COMMON) $$(flow_script_$(1)) $(flow_inputs_$(1)) $(2) > $$@.new.$$$$$$$$ && \
	  { cmp -s $$@.new.$$$$$$$$ $$@ && rm $$@.new.$$$$$$$$ || mv -f $$@.new.$$$$$$$$ $$@; }

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/stamps/$(1).sum
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$(FLOW_ENV) $(flow_env_$(1)) $(RUN_TIME) -f "$(1): %e s, %M kB peak" -o $(FLOW_DIR)/reports/$(1).runtime.txt $(PNR_RUN) $$(flow_script_$(1)) > $(FLOW_DIR)/logs/$(1).log 2>&1 || { tail -20 $(FLOW_DIR)/logs/$(1).log; exit 1; }
	@cat $(FLOW_DIR)/reports/$(1).runtime.txt

$(FLOW_DIR)/$(1).def: $(FLOW_DIR)/$(1).odb
endef

# Wall time and peak memory of each stage.
RUN_TIME = /usr/bin/time

flow_database = $(if $(filter x,$(1)),,$(FLOW_DIR)/$(1).odb)
$(foreach index,$(shell seq $(words $(FLOW_STAGES))),$(eval $(call flow_stage,$(word $(index),$(FLOW_STAGES)),$(call flow_database,$(word $(index),x $(FLOW_STAGES))))))

# LAYOUT UNDER CHECK
# The checks of a final layout read it from LAYOUT_DIR, and keep what they
# write under its own build folder (LAYOUT_BUILD). Only the flow's own layout
# is a prerequisite: another one, such as a copy of an earlier release's (make
# LAYOUT_DIR=build/release/flow TARGET), is checked as it stands, so that a
# check never starts a stage.
LAYOUT_DIR ?= $(FLOW_DIR)
LAYOUT_BUILD := $(patsubst %/,%,$(dir $(patsubst %/,%,$(LAYOUT_DIR))))
LAYOUT_IS_FLOW := $(filter $(abspath $(FLOW_DIR)),$(abspath $(LAYOUT_DIR)))
LAYOUT_ENV = FLOW_DIR=$(LAYOUT_DIR) NETLIST=$(SYNTH_NETLIST)
layout_prerequisite = $(if $(LAYOUT_IS_FLOW),$(FLOW_DIR)/6_final.$(1))

# Fails the recipe when a layout file that no rule makes is missing.
layout_files = for file in $(addprefix $(LAYOUT_DIR)/6_final.,$(1)); do \
	  [ -s $$file ] || { echo "FAIL: no $$file"; exit 1; }; done

.PHONY: FORCE synth units modes modes-final check-route floorplan place cts grt route eco final gds check-floorplan scan-wirelength scan-wirelength-final clock-report clock-report-final pictures
FORCE:

synth: $(SYNTH_NETLIST)
units: $(UNITS_DIR)/units.txt
floorplan: $(FLOW_DIR)/2_3_scan.odb
place: $(FLOW_DIR)/3_place.odb
cts: $(FLOW_DIR)/4_cts.odb
grt: $(FLOW_DIR)/5_1_grt.odb
route: $(FLOW_DIR)/5_2_route.odb
eco: $(FLOW_DIR)/5_3_eco.odb
final: $(FLOW_DIR)/6_final.odb
gds: $(FLOW_DIR)/6_final.gds

# CONSTRAINTS ON THE NETLIST
# Each mode is read alone; a name that matches nothing or a check_setup finding
# fails the target. The slow and fast libraries differ in a few arcs of the
# adder cells, which the timer reports as a timing group not found; those
# warnings are not about the constraints.
FLOW_MODES := func shift_comp shift_bypass capture mbist
define read_modes
	@mkdir -p $(2)
	@for mode in $(FLOW_MODES); do \
	  NETLIST=$(1) MODE=$$mode REPORT_DIR=$(2) $(STA_RUN) flow/mode_timing.tcl > $(2)/$$mode.log 2>&1 || exit 1; \
	  if grep -iE 'not found|^error' $(2)/$$mode.log | grep -qv 'timing group' || [ -s $(2)/$$mode.check_setup.txt ]; then \
	    echo "$$mode: constraints do not read cleanly"; cat $(2)/$$mode.check_setup.txt; exit 1; fi; \
	  echo "$$mode: clean, $$(grep 'worst slack max' $(2)/$$mode.timing.txt)"; \
	done
endef

modes: $(SYNTH_NETLIST)
	$(call read_modes,$(SYNTH_NETLIST),$(SYNTH_DIR)/modes)

# The same on the routed netlist, with the router's own check of the layout:
# violations, unrouted nets, supply pins, macros and slack at both corners.
modes-final: $(call layout_prerequisite,odb)
	@$(call layout_files,v)
	$(call read_modes,$(LAYOUT_DIR)/6_final.v,$(LAYOUT_DIR)/modes)

check-route: $(call layout_prerequisite,odb) scripts/check_route.tcl
	@$(call layout_files,odb spef)
	$(LAYOUT_ENV) $(PNR_RUN) scripts/check_route.tcl 2>&1 | grep -E '^(pass|FAIL|route check)'; exit $${PIPESTATUS[0]}

# CHECKS AND PICTURES
check-floorplan: $(FLOW_DIR)/3_place.def
	DEF=$(FLOW_DIR)/3_place.def $(OPENROAD_RUN) scripts/check_floorplan.tcl 2>&1 | grep -E '^(pass|FAIL|note|floorplan)'; exit $${PIPESTATUS[0]}

# Scan-path wirelength: an estimate at placement, the measure on the routed
# layout.
scan-wirelength: $(FLOW_DIR)/3_place.def
	DEF=$(FLOW_DIR)/3_place.def $(OPENROAD_RUN) scripts/scan_wirelength.tcl 2>&1 | grep -E '^(scan|links|FAIL|Error)'; exit $${PIPESTATUS[0]}

scan-wirelength-final: $(call layout_prerequisite,def)
	@$(call layout_files,def)
	MEASURE=routed DEF=$(LAYOUT_DIR)/6_final.def $(OPENROAD_RUN) scripts/scan_wirelength.tcl 2>&1 | grep -E '^(scan|links|FAIL|Error)'; exit $${PIPESTATUS[0]}

# GDS
# The SRAMs have no layout in the kit and stay empty cells.
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.def flow/stream.py
	$(KLAYOUT) -zz -r flow/stream.py -rd def_file=$< -rd gds_file=$@ -rd platform=$(FLOW_HOME)/platforms/asap7 \
	  -rd allow_empty='fake.*' > $(FLOW_DIR)/logs/6_final_gds.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/6_final_gds.log; exit 1; }
	@tail -1 $(FLOW_DIR)/logs/6_final_gds.log

# HAND-OFF VIEWS
# GDS, abstract, netlist and parasitics from a routed layout, then a timing
# model for each corner and the constraints of each mode, each in a session of
# its own. VIEWS_LAYOUT names the folder that holds the layout's 6_final.odb,
# .def and .gds (the ECO's, say), and the final layout is the default.
VIEWS_LAYOUT ?= $(FLOW_DIR)
VIEWS_DIR ?= $(BUILD)/views
VIEWS_ENV = FLOW_DIR=$(VIEWS_LAYOUT) VIEWS_DIR=$(VIEWS_DIR)
VIEWS_LOGS = $(VIEWS_LAYOUT)/logs
VIEW_CORNERS := slow typical fast
VIEW_MODES := $(FLOW_MODES)
VIEW_FILES := $(VIEWS_DIR)/vsc.gds $(VIEWS_DIR)/vsc.lef $(VIEWS_DIR)/vsc.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/vsc_$(corner).lib $(VIEWS_DIR)/vsc_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/vsc_$(mode).sdc)
.PHONY: views check-views
views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

# A GDS older than the DEF beside it was streamed from an earlier layout, and
# would not match the other views, so it is refused.
$(VIEWS_DIR)/vsc.gds: $(VIEWS_LAYOUT)/6_final.gds $(VIEWS_LAYOUT)/6_final.def
	@test $< -nt $(VIEWS_LAYOUT)/6_final.def || { echo "FAIL: $< is older than $(VIEWS_LAYOUT)/6_final.def"; exit 1; }
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/vsc.lef $(VIEWS_DIR)/vsc.v $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/vsc_$(corner).spef) &: \
    $(VIEWS_LAYOUT)/6_final.odb flow/handoff.tcl
	@mkdir -p $(VIEWS_DIR) $(VIEWS_LOGS)
	$(VIEWS_ENV) $(PNR_RUN) flow/handoff.tcl > $(VIEWS_LOGS)/handoff.log 2>&1 || { tail -20 $(VIEWS_LOGS)/handoff.log; exit 1; }

$(VIEWS_DIR)/vsc_%.lib: $(VIEWS_DIR)/vsc_%.spef flow/timing_model.tcl constraints/views.sdc
	$(VIEWS_ENV) VIEW_CORNER=$* $(PNR_RUN) flow/timing_model.tcl > $(VIEWS_LOGS)/timing_model_$*.log 2>&1 || { tail -20 $(VIEWS_LOGS)/timing_model_$*.log; exit 1; }

$(VIEWS_DIR)/vsc_%.sdc: $(VIEWS_DIR)/vsc_slow.spef $(VIEWS_DIR)/vsc_fast.spef flow/view_constraints.tcl $(wildcard constraints/*.sdc)
	$(VIEWS_ENV) MODE=$* $(PNR_RUN) flow/view_constraints.tcl > $(VIEWS_LOGS)/view_constraints_$*.log 2>&1 || { tail -20 $(VIEWS_LOGS)/view_constraints_$*.log; exit 1; }

# Each view read back by the open tools, its pins compared with the GDS.
check-views: $(VIEW_FILES) scripts/check_views.py scripts/read_views.tcl
	VIEWS_DIR=$(VIEWS_DIR) OPENROAD_CMD="$(OPENROAD_RUN)" STA_CMD="$(STA_RUN)" $(PYTHON) scripts/check_views.py

# Each SDC view's reference arrivals against those of sign-off's timing check,
# whose reports must come from a whole run on the same layout. The tolerance is
# half the hold uncertainty of every clock, because a port budget moves by the
# whole difference.
VIEWS_SIGNOFF ?= $(BUILD)/signoff/vsc
VIEW_REFERENCE_TOLERANCE_PS ?= 5
.PHONY: check-view-references
check-view-references: $(VIEW_FILES) scripts/check_view_references.py scripts/view_references.tcl
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_LAYOUT=$(VIEWS_LAYOUT) SIGNOFF_REPORTS=$(VIEWS_SIGNOFF) \
	  TOLERANCE_PS=$(VIEW_REFERENCE_TOLERANCE_PS) CHECK_THREADS=$(THREADS) STA_CMD="$(STA_RUN)" \
	  $(PYTHON) scripts/check_view_references.py

# Skew and insertion delay of every clock against the targets in the settings,
# on the tree stage or, with SPEF, on the final layout, one corner a session.
CLOCK_REPORT = status=0; for corner in slow fast; do \
	  VIEW_CORNER=$$corner $(OPENROAD_RUN) scripts/clock_report.tcl 2>&1 | grep -E '^(clock|core_clk|ring_clk|tck|FAIL|Error)'; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; exit $$status

clock-report: $(FLOW_DIR)/4_cts.def
	export DEF=$(FLOW_DIR)/4_cts.def; $(CLOCK_REPORT)

clock-report-final: $(call layout_prerequisite,def)
	@$(call layout_files,def spef)
	export DEF=$(LAYOUT_DIR)/6_final.def SPEF=$(LAYOUT_DIR)/6_final.spef; $(CLOCK_REPORT)

pictures: $(FLOW_DIR)/reports/3_place.png $(FLOW_DIR)/reports/6_final.png
$(FLOW_DIR)/reports/%.png: $(FLOW_DIR)/%.def flow/picture.tcl flow/views.tcl
	DEF=$< PICTURE=$(abspath $@) $(OPENROAD_RUN) flow/picture.tcl > $(FLOW_DIR)/logs/picture_$*.log 2>&1

# ANALYSIS
# The early drop on the placed design, and the drop on the routed layout with
# the bump grid shifted by half its pitch in x and y, the worst alignment.
IR_SHIFT_LIMIT_PCT ?= 3

.PHONY: ir ir-shifted
ir: $(FLOW_DIR)/reports/ir.txt
$(FLOW_DIR)/reports/ir.txt: $(FLOW_DIR)/3_place.odb flow/ir_drop.tcl flow/timing_setup.tcl $(FLOW_COMMON)
	$(FLOW_ENV) $(PNR_RUN) flow/ir_drop.tcl > $(FLOW_DIR)/logs/ir_drop.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/ir_drop.log; exit 1; }
	sed -n '/IR report/,/^#####*$$/p' $(FLOW_DIR)/logs/ir_drop.log > $@
	@grep -E 'Net|Total power|Worstcase IR|Percentage' $@

# The same at both alignments on the workload's power: the table of
# instances that the sign-off power check writes in a whole run on this
# layout. Without a table newer than the layout it fails.
IR_POWER_TABLE ?= $(BUILD)/signoff/vsc/power/instances.tsv
.PHONY: ir-workload
ir-workload: $(call layout_prerequisite,odb) flow/ir_drop.tcl flow/timing_setup.tcl $(FLOW_COMMON)
	@$(call layout_files,odb spef)
	@test -f $(IR_POWER_TABLE) || { echo "FAIL: no power table $(IR_POWER_TABLE); run the whole sign-off first"; exit 1; }
	@test "$(IR_TABLE_MATCH)" = partial || test $(IR_POWER_TABLE) -nt $(LAYOUT_DIR)/6_final.odb || { echo "FAIL: $(IR_POWER_TABLE) is older than the layout"; exit 1; }
	$(call ir_table_drop,6_final,ir_workload,,$(LAYOUT_DIR),$(LAYOUT_ENV))

# The same on the placed design, to judge a grid before routing. The table's
# clock tree and repair buffers are not placed yet and are left out.
.PHONY: ir-place
ir-place: $(FLOW_DIR)/3_place.odb flow/ir_drop.tcl flow/timing_setup.tcl $(FLOW_COMMON)
	@test -f $(IR_POWER_TABLE) || { echo "FAIL: no power table $(IR_POWER_TABLE); run the whole sign-off first"; exit 1; }
	$(call ir_table_drop,3_place,ir_place,IR_TABLE_MATCH=partial,$(FLOW_DIR),$(FLOW_ENV))

define ir_table_drop
	@failed=0; for shift in 0 25; do \
	  $(5) IR_STAGE=$(1) BUMP_SHIFT=$$shift IR_LIMIT_PCT=$(IR_SHIFT_LIMIT_PCT) IR_POWER_TABLE=$(IR_POWER_TABLE) $(3) \
	    $(PNR_RUN) flow/ir_drop.tcl > $(4)/logs/$(2)_$$shift.log 2>&1 || failed=1; \
	  grep -E '^(ir |FAIL)' $(4)/logs/$(2)_$$shift.log; \
	  grep -q '^ir VSS' $(4)/logs/$(2)_$$shift.log || { tail -20 $(4)/logs/$(2)_$$shift.log; failed=1; }; \
	done; exit $$failed
endef

ir-shifted: $(call layout_prerequisite,odb) flow/ir_drop.tcl flow/timing_setup.tcl $(FLOW_COMMON)
	@$(call layout_files,odb spef)
	@mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	$(LAYOUT_ENV) IR_STAGE=6_final BUMP_SHIFT=25 IR_LIMIT_PCT=$(IR_SHIFT_LIMIT_PCT) $(PNR_RUN) flow/ir_drop.tcl \
	  > $(LAYOUT_DIR)/logs/ir_shifted.log 2>&1; status=$$?; \
	  grep -E '^(ir |FAIL)' $(LAYOUT_DIR)/logs/ir_shifted.log; grep -m1 '^Total' $(LAYOUT_DIR)/reports/ir.6_final.shift25.power.txt; \
	  grep -q '^ir VSS' $(LAYOUT_DIR)/logs/ir_shifted.log || { tail -20 $(LAYOUT_DIR)/logs/ir_shifted.log; exit 1; }; \
	  exit $$status

# WORST PATHS
# The five worst setup paths at SS in the at-speed modes and the five worst
# hold paths at FF in the shift modes, on the final layout, each mode in a
# session of its own.
WORST_SETUP_MODES := func capture mbist
WORST_HOLD_MODES := shift_comp shift_bypass
.PHONY: worst-paths
worst-paths: $(call layout_prerequisite,odb) scripts/worst_paths.tcl scripts/worst_paths.py
	@$(call layout_files,odb spef)
	@mkdir -p $(LAYOUT_DIR)/reports/worst $(LAYOUT_DIR)/logs
	@failed=0; \
	for item in $(WORST_SETUP_MODES:%=%:setup) $(WORST_HOLD_MODES:%=%:hold); do \
	  mode=$${item%:*}; side=$${item#*:}; report=$(LAYOUT_DIR)/reports/worst/$$mode.$$side.rpt; rm -f $$report; \
	  $(LAYOUT_ENV) MODE=$$mode SIDE=$$side OUT=$$report $(PNR_RUN) scripts/worst_paths.tcl \
	    > $(LAYOUT_DIR)/logs/worst_$$mode.$$side.log 2>&1 || { tail -5 $(LAYOUT_DIR)/logs/worst_$$mode.$$side.log; failed=1; }; \
	done; \
	$(PYTHON) scripts/worst_paths.py $(foreach mode,$(WORST_SETUP_MODES),$(LAYOUT_DIR)/reports/worst/$(mode).setup.rpt) \
	  $(foreach mode,$(WORST_HOLD_MODES),$(LAYOUT_DIR)/reports/worst/$(mode).hold.rpt) | tee $(LAYOUT_DIR)/reports/worst/summary.txt; \
	status=$${PIPESTATUS[0]}; [ $$failed -eq 0 ] && [ $$status -eq 0 ]
