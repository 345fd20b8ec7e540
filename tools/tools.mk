# TOOLS
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy sim
VERILATOR ?= poppy verilate
EQUIV ?= eqcheck
OPENROAD ?= openroad
STA ?= sta
PYTHON ?= python3

BUILD ?= build
BINS ?= 64
THREADS ?= 8

# Command lines for the stage scripts. The thread count is pinned so that runs
# repeat exactly.
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit
OPENROAD_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit
STA_RUN = $(STA) -no_init -no_splash -exit

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/vsc.v
RTL_PACKAGES := rtl/vsc_pkg.sv rtl/vsc_test_pkg.sv
RTL_FILES := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))

# Synthesis keeps vsc_top's own BINS default, which the sign-off RTL check
# compares the layout with. Only a BINS given on make's command line reaches
# it, for trial builds.
SYNTH_PARAMETERS := $(if $(filter command line,$(origin BINS)),BINS=$(BINS))

$(SYNTH_NETLIST): tools/synth.tcl $(RTL_FILES) $(wildcard constraints/*.sdc)
	@mkdir -p $(SYNTH_DIR)/reports
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SYNTH_THREADS=$(THREADS) SYNTH_RTL="$(RTL_FILES)" \
	  $(SYNTH) tools/synth.tcl 2> $(SYNTH_DIR)/synth.log || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log || true

# Cells by unit, from a second synthesis that keeps every module.
UNITS_DIR := $(SYNTH_DIR)/units
$(UNITS_DIR)/units.txt: tools/synth.tcl tools/unit_counts.py $(RTL_FILES) $(wildcard constraints/*.sdc)
	@mkdir -p $(UNITS_DIR)/reports
	SYNTH_OUT=$(UNITS_DIR) SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SYNTH_THREADS=$(THREADS) SYNTH_RTL="$(RTL_FILES)" SYNTH_UNITS=1 \
	  $(SYNTH) tools/synth.tcl 2> $(UNITS_DIR)/synth.log || { tail -30 $(UNITS_DIR)/synth.log; exit 1; }
	$(PYTHON) tools/unit_counts.py $(UNITS_DIR)/reports/cells.txt > $@
	@cat $@
KLAYOUT ?= klayout

# NETLIST SIMULATION
# Four-state runs of gate-level netlists: no timing checks, the kit's cell
# models read as libraries.
NETLIST_THREADS ?= 4
NETLIST_SEED ?= 1
SIM_NETLIST ?= $(SIM) --timescale 1ns/1ps -nospecify --threads $(NETLIST_THREADS) --seed $(NETLIST_SEED)

include tools/equiv.mk
include tools/timing.mk
