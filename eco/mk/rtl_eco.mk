# ECO ON THE ROUTED LAYOUT
# The patched RTL's netlist is compared with the released routed netlist, and
# the cones that differ are put into the released database: new cells in free
# sites, no placed cell moved, only the changed nets routed again. The result
# is a flow folder of its own, so that the release's database is kept.
ECO1_DIR := $(BUILD)/eco1/flow
ECO1_LIBERTY = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)))
ECO1_INPUTS = $(FLOW_COMMON) flow/eco_rtl.tcl flow/timing_setup.tcl flow/report_worst.tcl flow/supply.tcl scripts/eco_cones.py \
  $(wildcard constraints/*.sdc) $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.spef $(ECO1_SYNTH_NETLIST)

.PHONY: eco1
eco1: $(ECO1_DIR)/6_final.gds
	@cat $(ECO1_DIR)/reports/cones.txt
	@grep -E '^(cells|nets|fill)' $(ECO1_DIR)/reports/changes.txt
	@grep -E 'setup_wns|hold_wns' $(ECO1_DIR)/reports/before.summary.txt $(ECO1_DIR)/reports/6_final.summary.txt

# Like a flow stage, the ECO runs again only when an input's content changes.
$(ECO1_DIR)/stamps/eco1.sum: FORCE $(ECO1_INPUTS)
	@mkdir -p $(@D)
	@md5sum $(ECO1_INPUTS) > $@.new.$$$$ && \
	  { cmp -s $@.new.$$$$ $@ && rm $@.new.$$$$ || mv -f $@.new.$$$$ $@; }

$(ECO1_DIR)/6_final.odb: $(ECO1_DIR)/stamps/eco1.sum
	@mkdir -p $(ECO1_DIR)/logs $(ECO1_DIR)/reports
	$(PYTHON) scripts/eco_cones.py --routed $(FLOW_DIR)/6_final.v --patched $(ECO1_SYNTH_NETLIST) --liberty $(ECO1_LIBERTY) \
	  --removed-outputs scan_out --prefix eco1 --plan $(ECO1_DIR)/plan.tcl --report $(ECO1_DIR)/reports/cones.txt
	$(FLOW_ENV) ECO_DIR=$(ECO1_DIR) ECO_PLAN=$(ECO1_DIR)/plan.tcl $(RUN_TIME) -f "eco1: %e s, %M kB peak" -o $(ECO1_DIR)/reports/eco1.runtime.txt \
	  $(PNR_RUN) flow/eco_rtl.tcl > $(ECO1_DIR)/logs/eco1.log 2>&1 || { tail -20 $(ECO1_DIR)/logs/eco1.log; exit 1; }
	@cat $(ECO1_DIR)/reports/eco1.runtime.txt

$(ECO1_DIR)/6_final.def $(ECO1_DIR)/6_final.v $(ECO1_DIR)/6_final.spef: $(ECO1_DIR)/6_final.odb

$(ECO1_DIR)/6_final.gds: $(ECO1_DIR)/6_final.def flow/stream.py
	$(KLAYOUT) -zz -r flow/stream.py -rd def_file=$< -rd gds_file=$@ -rd platform=$(FLOW_HOME)/platforms/asap7 \
	  -rd allow_empty='fake.*' > $(ECO1_DIR)/logs/6_final_gds.log 2>&1 || { tail -20 $(ECO1_DIR)/logs/6_final_gds.log; exit 1; }
	@tail -1 $(ECO1_DIR)/logs/6_final_gds.log

# Every start cell keeps its master and place. Fill is placed again around the
# new cells, so it is counted apart.
.PHONY: eco1-check-moves
eco1-check-moves: $(ECO1_DIR)/6_final.def scripts/eco_moves.py
	$(PYTHON) scripts/eco_moves.py $(FLOW_DIR)/6_final.def $(ECO1_DIR)/6_final.def --plan $(ECO1_DIR)/plan.tcl --except 'FILLER*'

# The [frozen] table of the ECO's sign-off names the registers that the plan
# adds and the cells that it sweeps, so it is generated from the plan, and the
# committed copy must match.
.PHONY: eco1-frozen eco1-check-frozen
eco1-frozen: $(ECO1_DIR)/6_final.odb scripts/eco_frozen.py
	$(PYTHON) scripts/eco_frozen.py $(ECO1_DIR)/plan.tcl $(FLOW_DIR)/6_final.def signoff/vsc_eco1_frozen.toml

eco1-check-frozen: $(ECO1_DIR)/6_final.odb scripts/eco_frozen.py
	$(PYTHON) scripts/eco_frozen.py $(ECO1_DIR)/plan.tcl $(FLOW_DIR)/6_final.def $(ECO1_DIR)/vsc_eco1_frozen.toml
	@diff signoff/vsc_eco1_frozen.toml $(ECO1_DIR)/vsc_eco1_frozen.toml && echo "PASS signoff/vsc_eco1_frozen.toml matches the plan" \
	  || { echo "FAIL signoff/vsc_eco1_frozen.toml differs from the plan: run make eco1-frozen"; exit 1; }

# HAND-OFF VIEWS OF THE ECO
ECO1_VIEWS_ARGS = VIEWS_LAYOUT=$(ECO1_DIR) VIEWS_DIR=$(BUILD)/eco1/views
.PHONY: eco1-views
eco1-views: $(ECO1_DIR)/6_final.gds
	@$(MAKE) --no-print-directory $(ECO1_VIEWS_ARGS) views

# The status read around done on the ECO's routed netlist, which the frozen
# layout fails.
.PHONY: eco1-status-timing
eco1-status-timing: $(ECO1_DIR)/6_final.odb
	@$(MAKE) --no-print-directory LAYOUT_DIR=$(ECO1_DIR) mbist-status-timing

# Picture of the ECO's layout, as make pictures draws the flow's.
.PHONY: eco1-picture
eco1-picture: $(ECO1_DIR)/reports/6_final.png
$(ECO1_DIR)/reports/6_final.png: $(ECO1_DIR)/6_final.def flow/picture.tcl flow/views.tcl
	DEF=$< PICTURE=$(abspath $@) $(OPENROAD_RUN) flow/picture.tcl > $(ECO1_DIR)/logs/picture_6_final.log 2>&1
