# FLOW
FLOW_DIR := $(BUILD)/flow
FLOW_STAGES := 1_1_floorplan 1_2_macros 1_3_pins 1_4_reserve 2_1_taps 2_2_grid 2_3_scan 3_1_global 3_place
FLOW_COMMON := flow/stage.tcl flow/settings.tcl flow/libraries.tcl
FLOW_ENV = FLOW_DIR=$(FLOW_DIR) NETLIST=$(SYNTH_NETLIST)

flow_inputs_1_1_floorplan := flow/views.tcl $(SYNTH_NETLIST)
flow_inputs_1_3_pins := flow/pin_constraints.tcl
flow_inputs_2_2_grid := flow/supply.tcl
flow_inputs_2_3_scan := flow/supply.tcl flow/codec_nets.tcl
flow_inputs_3_1_global := flow/timing_setup.tcl flow/pin_constraints.tcl flow/stitch.tcl flow/codec_nets.tcl flow/clock_root.tcl flow/supply.tcl $(wildcard constraints/*.sdc)
flow_inputs_3_place := flow/timing_setup.tcl flow/report_worst.tcl $(wildcard constraints/*.sdc)

# A stage runs again only when the content of one of its inputs has changed:
# each stage depends on a checksum file that is rewritten only on a change.
define flow_stage
$(FLOW_DIR)/stamps/$(1).sum: FORCE $(FLOW_COMMON) flow/$(1).tcl $(flow_inputs_$(1)) $(2)
	@mkdir -p $$(@D)
	@md5sum $(FLOW_COMMON) flow/$(1).tcl $(flow_inputs_$(1)) $(2) > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/stamps/$(1).sum
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$(FLOW_ENV) $(PNR_RUN) flow/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 || { tail -20 $(FLOW_DIR)/logs/$(1).log; exit 1; }

$(FLOW_DIR)/$(1).def: $(FLOW_DIR)/$(1).odb
endef

flow_database = $(if $(filter x,$(1)),,$(FLOW_DIR)/$(1).odb)
$(foreach index,$(shell seq $(words $(FLOW_STAGES))),$(eval $(call flow_stage,$(word $(index),$(FLOW_STAGES)),$(call flow_database,$(word $(index),x $(FLOW_STAGES))))))

.PHONY: FORCE synth units modes floorplan place check-floorplan scan-wirelength pictures
FORCE:

synth: $(SYNTH_NETLIST)
units: $(UNITS_DIR)/units.txt
floorplan: $(FLOW_DIR)/2_3_scan.odb
place: $(FLOW_DIR)/3_place.odb

# CONSTRAINTS ON THE NETLIST
# Each mode is read alone; a name that matches nothing or a check_setup finding
# fails the target.
FLOW_MODES := func shift_comp shift_bypass capture mbist
modes: $(SYNTH_NETLIST)
	@mkdir -p $(SYNTH_DIR)/modes
	@for mode in $(FLOW_MODES); do \
	  NETLIST=$(SYNTH_NETLIST) MODE=$$mode REPORT_DIR=$(SYNTH_DIR)/modes $(STA_RUN) flow/mode_timing.tcl > $(SYNTH_DIR)/modes/$$mode.log 2>&1 || exit 1; \
	  if grep -qiE 'not found|^error' $(SYNTH_DIR)/modes/$$mode.log || [ -s $(SYNTH_DIR)/modes/$$mode.check_setup.txt ]; then \
	    echo "$$mode: constraints do not read cleanly"; cat $(SYNTH_DIR)/modes/$$mode.check_setup.txt; exit 1; fi; \
	  echo "$$mode: clean, $$(grep 'worst slack max' $(SYNTH_DIR)/modes/$$mode.timing.txt)"; \
	done

# CHECKS AND PICTURES
check-floorplan: $(FLOW_DIR)/3_place.def
	DEF=$(FLOW_DIR)/3_place.def $(OPENROAD_RUN) scripts/check_floorplan.tcl 2>&1 | grep -E '^(pass|FAIL|note|floorplan)'; exit $${PIPESTATUS[0]}

scan-wirelength: $(FLOW_DIR)/3_place.def
	DEF=$(FLOW_DIR)/3_place.def $(OPENROAD_RUN) scripts/scan_wirelength.tcl 2>&1 | grep -E '^(scan|links)'; exit $${PIPESTATUS[0]}

pictures: $(FLOW_DIR)/reports/3_place.png
$(FLOW_DIR)/reports/%.png: $(FLOW_DIR)/%.def flow/picture.tcl flow/views.tcl
	DEF=$< PICTURE=$(abspath $@) $(OPENROAD_RUN) flow/picture.tcl > $(FLOW_DIR)/logs/picture_$*.log 2>&1

# ANALYSIS
.PHONY: ir
ir: $(FLOW_DIR)/reports/ir.txt
$(FLOW_DIR)/reports/ir.txt: $(FLOW_DIR)/3_place.odb flow/ir_drop.tcl flow/timing_setup.tcl $(FLOW_COMMON)
	$(FLOW_ENV) $(PNR_RUN) flow/ir_drop.tcl > $(FLOW_DIR)/logs/ir_drop.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/ir_drop.log; exit 1; }
	sed -n '/IR report/,/^#####*$$/p' $(FLOW_DIR)/logs/ir_drop.log > $@
	@grep -E 'Net|Total power|Worstcase IR|Percentage' $@
