# SHIFT SKEW ECO
# Hold delay on the one shift path that bounds the skew between the clock
# pins, put into the ECO layout of release 1.2: new cells in free sites, no
# placed cell moved, only the touched nets routed again. The result is a flow
# folder of its own.
ECO2_DIR := $(BUILD)/eco2/flow
ECO2_INPUTS = $(FLOW_COMMON) flow/eco_skew.tcl flow/report_worst.tcl flow/supply.tcl $(wildcard constraints/*.sdc) \
  $(ECO1_DIR)/6_final.odb $(ECO1_DIR)/6_final.spef

.PHONY: eco2
eco2: $(ECO2_DIR)/6_final.gds
	@grep -E '^(cells|nets|fill)' $(ECO2_DIR)/reports/changes.txt
	@cat $(ECO2_DIR)/reports/tail_slack.txt
	@grep -E 'setup_wns|hold_wns' $(ECO2_DIR)/reports/before.summary.txt $(ECO2_DIR)/reports/6_final.summary.txt

# Like a flow stage, the ECO runs again only when an input's content changes.
$(ECO2_DIR)/stamps/eco2.sum: FORCE $(ECO2_INPUTS)
	@mkdir -p $(@D)
	@md5sum $(ECO2_INPUTS) > $@.new.$$$$ && \
	  { cmp -s $@.new.$$$$ $@ && rm $@.new.$$$$ || mv -f $@.new.$$$$ $@; }

$(ECO2_DIR)/6_final.odb: $(ECO2_DIR)/stamps/eco2.sum
	@mkdir -p $(ECO2_DIR)/logs $(ECO2_DIR)/reports
	FLOW_DIR=$(ECO1_DIR) ECO_DIR=$(ECO2_DIR) $(RUN_TIME) -f "eco2: %e s, %M kB peak" -o $(ECO2_DIR)/reports/eco2.runtime.txt \
	  $(PNR_RUN) flow/eco_skew.tcl > $(ECO2_DIR)/logs/eco2.log 2>&1 || { tail -20 $(ECO2_DIR)/logs/eco2.log; exit 1; }
	@cat $(ECO2_DIR)/reports/eco2.runtime.txt

$(ECO2_DIR)/6_final.def $(ECO2_DIR)/6_final.v $(ECO2_DIR)/6_final.spef: $(ECO2_DIR)/6_final.odb

# The database is named too, because the DEF rule has no recipe of its own and
# make would not see the DEF change within the same call.
$(ECO2_DIR)/6_final.gds: $(ECO2_DIR)/6_final.def $(ECO2_DIR)/6_final.odb flow/stream.py
	$(KLAYOUT) -zz -r flow/stream.py -rd def_file=$< -rd gds_file=$@ -rd platform=$(FLOW_HOME)/platforms/asap7 \
	  -rd allow_empty='fake.*' > $(ECO2_DIR)/logs/6_final_gds.log 2>&1 || { tail -20 $(ECO2_DIR)/logs/6_final_gds.log; exit 1; }
	@tail -1 $(ECO2_DIR)/logs/6_final_gds.log

# Every start cell keeps its master and place, and none is removed. Fill is
# placed again around the new cells, so it is counted apart.
.PHONY: eco2-check-moves
ECO2_MOVES_DEF ?= $(ECO2_DIR)/6_final.def
eco2-check-moves: $(ECO2_MOVES_DEF) scripts/eco_moves.py
	$(PYTHON) scripts/eco_moves.py $(ECO1_DIR)/6_final.def $(ECO2_MOVES_DEF) --except 'FILLER*'

# The [frozen] table of the ECO's sign-off names the cells that the stage
# adds and the codec gates that it rewires, so it is generated from the
# stage's report, and the committed copy must match.
.PHONY: eco2-frozen eco2-check-frozen
eco2-frozen: $(ECO2_DIR)/6_final.odb scripts/eco_added_frozen.py
	$(PYTHON) scripts/eco_added_frozen.py $(ECO2_DIR)/reports/changes.txt $(ECO1_DIR)/6_final.def signoff/vsc_eco2_frozen.toml

eco2-check-frozen: $(ECO2_DIR)/6_final.odb scripts/eco_added_frozen.py
	$(PYTHON) scripts/eco_added_frozen.py $(ECO2_DIR)/reports/changes.txt $(ECO1_DIR)/6_final.def $(ECO2_DIR)/vsc_eco2_frozen.toml
	@diff signoff/vsc_eco2_frozen.toml $(ECO2_DIR)/vsc_eco2_frozen.toml && echo "PASS signoff/vsc_eco2_frozen.toml matches the stage" \
	  || { echo "FAIL signoff/vsc_eco2_frozen.toml differs from the stage: run make eco2-frozen"; exit 1; }

# Worst setup and hold slack of every mode at both corners, on the start
# layout and on the ECO's, side by side.
ECO2_TIMING_MODES := flow func shift_comp shift_bypass capture mbist
.PHONY: eco2-timing
eco2-timing: $(ECO2_DIR)/6_final.odb scripts/layout_slack.tcl
	@mkdir -p $(ECO2_DIR)/reports/modes
	@for mode in $(ECO2_TIMING_MODES); do for layout in eco1:$(ECO1_DIR) eco2:$(ECO2_DIR); do \
	  report=$(ECO2_DIR)/reports/modes/$$mode.$${layout%%:*}.txt; rm -f $$report; \
	  FLOW_DIR=$${layout#*:} MODE=$$mode OUT=$$report $(PNR_RUN) scripts/layout_slack.tcl > $$report.log 2>&1 & \
	done; wait; done
	@status=0; printf '%-13s %-6s %10s %10s %10s %10s\n' mode corner setup_eco1 setup_eco2 hold_eco1 hold_eco2; \
	for mode in $(ECO2_TIMING_MODES); do for corner in slow fast; do \
	  before=$$(grep -h "^$$mode $$corner " $(ECO2_DIR)/reports/modes/$$mode.eco1.txt 2>/dev/null); \
	  after=$$(grep -h "^$$mode $$corner " $(ECO2_DIR)/reports/modes/$$mode.eco2.txt 2>/dev/null); \
	  if [ -z "$$before" ] || [ -z "$$after" ]; then echo "FAIL: no slack of $$mode at $$corner"; status=1; continue; fi; \
	  set -- $$before; setup_before=$$4; hold_before=$$6; set -- $$after; \
	  printf '%-13s %-6s %10s %10s %10s %10s\n' $$mode $$corner $$setup_before $$4 $$hold_before $$6; \
	done; done; exit $$status

# The skew between the clock pins that the ECO's layout allows in shift.
.PHONY: eco2-shift-skew
eco2-shift-skew: $(ECO2_DIR)/6_final.odb
	@$(MAKE) --no-print-directory LAYOUT_DIR=$(ECO2_DIR) shift-skew

# HAND-OFF VIEWS OF THE SKEW ECO
ECO2_VIEWS_ARGS = VIEWS_LAYOUT=$(ECO2_DIR) VIEWS_DIR=$(BUILD)/eco2/views
.PHONY: eco2-views
eco2-views: $(ECO2_DIR)/6_final.gds
	@$(MAKE) --no-print-directory $(ECO2_VIEWS_ARGS) views

# Picture of the skew ECO's layout, as make pictures draws the flow's.
.PHONY: eco2-picture
eco2-picture: $(ECO2_DIR)/reports/6_final.png
$(ECO2_DIR)/reports/6_final.png: $(ECO2_DIR)/6_final.def flow/picture.tcl flow/views.tcl
	DEF=$< PICTURE=$(abspath $@) $(OPENROAD_RUN) flow/picture.tcl > $(ECO2_DIR)/logs/picture_6_final.log 2>&1
