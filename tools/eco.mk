# ECO SYNTHESIS
# The patched copy of the RTL (make eco-rtl) synthesized with the script and
# settings of the released netlist, for the ECO stage to compare with it.
ECO1_SYNTH_DIR := $(BUILD)/eco1/synth
ECO1_SYNTH_NETLIST := $(ECO1_SYNTH_DIR)/vsc.v
ECO1_RTL_FILES = $(patsubst rtl/%,$(BUILD)/eco/rtl/%,$(RTL_FILES))

$(ECO1_SYNTH_NETLIST): tools/synth.tcl $(BUILD)/eco/rtl.stamp $(wildcard constraints/*.sdc)
	@rm -rf $(ECO1_SYNTH_DIR)
	@mkdir -p $(ECO1_SYNTH_DIR)/reports
	SYNTH_OUT=$(ECO1_SYNTH_DIR) SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SYNTH_THREADS=$(THREADS) SYNTH_RTL="$(ECO1_RTL_FILES)" \
	  $(SYNTH) tools/synth.tcl 2> $(ECO1_SYNTH_DIR)/synth.log || { tail -30 $(ECO1_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(ECO1_SYNTH_DIR)/synth.log || true
