# ECO EQUIVALENCE
# The ECO's routed netlist against the patched copy of the RTL, by the recipe
# of make equiv. Only exit 0 with an EQUIVALENT verdict passes.
ECO1_EQUIV_DIR := $(BUILD)/eco1/equiv
ECO1_EQUIV_NETLIST ?= $(BUILD)/eco1/flow/6_final.v
ECO1_EQUIV_RTL ?= $(BUILD)/eco/rtl
ECO1_EQUIV_SYNTH ?= $(ECO1_SYNTH_DIR)

# The hints are the stages of the patched synthesis. The reference's internal
# names follow the RTL that it was written from, so the stages of the frozen
# RTL describe another reference, and the checker takes only one set. The
# netlist keeps every base register name, and the stage gives each inserted
# flop the name that the patched synthesis gives it.
.PHONY: eco1-equiv
eco1-equiv: $(ECO1_EQUIV_SYNTH)/vsc.v tools/drop_outputs.py
	$(call equiv_proof,$(ECO1_EQUIV_DIR),$(ECO1_EQUIV_NETLIST),$(ECO1_EQUIV_SYNTH)/stages,$(patsubst rtl/%,$(ECO1_EQUIV_RTL)/%,$(RTL_FILES)),rtl eco flow constraints)

# The skew ECO's routed netlist against the same patched RTL. Its delay cells
# lie only in the cone of a scan output, which both sides drop, so the proof
# covers that the stage left the rest of the netlist as it was.
ECO2_EQUIV_DIR := $(BUILD)/eco2/equiv
ECO2_EQUIV_NETLIST ?= $(BUILD)/eco2/flow/6_final.v

.PHONY: eco2-equiv
eco2-equiv: $(ECO1_EQUIV_SYNTH)/vsc.v tools/drop_outputs.py
	$(call equiv_proof,$(ECO2_EQUIV_DIR),$(ECO2_EQUIV_NETLIST),$(ECO1_EQUIV_SYNTH)/stages,$(patsubst rtl/%,$(ECO1_EQUIV_RTL)/%,$(RTL_FILES)),rtl eco flow constraints)
