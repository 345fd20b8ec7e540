# EQUIVALENCE
# The last netlist of the flow against the RTL at vsc_top's own BINS, with the
# stages of synthesis as hints. Only exit 0 with an EQUIVALENT verdict passes.
EQUIV_DIR := $(BUILD)/equiv
EQUIV_NETLIST ?= $(BUILD)/flow/6_final.v
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 900
EQUIV_CLOCKS := [core_clk, ring_clk, tck]
EQUIV_LIBRARY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBRARIES = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(EQUIV_LIBRARY_DIR)/asap7sc7p5t_$(group))) \
  $(foreach macro,fakeregfile_128x64 fakeram7_128x64 fakeram7_64x256,$(EQUIV_LIBRARY_DIR)/$(macro).lib)

# Scan differs between the two sides, so the check is made in functional
# operation with test_mode and test_bypass left free:
#  - scan_en is held at 0, because the stitched scan path (chain heads, lockup
#    latch, codec inputs) exists only in the netlist.
#  - scan_out is taken off the reference and off a copy of the netlist, because
#    the RTL codec compacts its own chain heads while the netlist compacts the
#    chain tails, whose contents differ.
EQUIV_CONSTANTS := {scan_en: 0}
EQUIV_REMOVED := scan_out

# The checker refuses a path through a symbolic link and inputs in its own
# working folder, so it runs in the real folder with its inputs in in/.
# $(call equiv_proof,FOLDER,NETLIST,STAGES,RTL FILES,SOURCE FOLDERS)
define equiv_proof
	@rm -rf $(1)/in $(1)/out
	@mkdir -p $(1)/in $(1)/out
	@work=$$(realpath $(1)); \
	netlist=$$(realpath -e $(2)) || { echo "FAIL: no netlist $(2)"; exit 1; }; \
	stages=$$(realpath -e $(3)) && [ -s $$stages/hints.lec ] || { echo "FAIL: no synthesis stages in $(3)"; exit 1; }; \
	libraries=; \
	for library in $(EQUIV_LIBRARIES); do \
	  [ -s $$library ] || { echo "FAIL: no library $$library"; exit 1; }; \
	  libraries="$$libraries'$$(realpath $$library)',"; \
	done; \
	echo "netlist $$netlist ($$(date -r $$netlist '+%F %T'), commit $$(git rev-parse --short HEAD 2>/dev/null)$$(git diff --quiet HEAD -- $(5) 2>/dev/null || echo ' with local changes'))"; \
	echo "reference $(dir $(firstword $(4))), hints $$stages"; \
	\
	$(SYNTH) ref --top vsc_top $(addprefix --lib ,$(EQUIV_LIBRARIES)) $(addprefix --remove-port ,$(EQUIV_REMOVED)) \
	  --threads $(EQUIV_THREADS) --findings $$work/in/ref.findings -o $$work/in/ref.v $(4) > $$work/ref.log 2>&1 \
	  || { tail -20 $$work/ref.log; echo "FAIL: no reference written"; exit 1; }; \
	$(PYTHON) tools/drop_outputs.py $$netlist $$work/in/net.v vsc_top $(EQUIV_REMOVED) || { echo "FAIL: netlist copy"; exit 1; }; \
	\
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: vsc_top" \
	  "verilog_design2_top: vsc_top" \
	  "liberty_files: [$${libraries%,}]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: $(EQUIV_CLOCKS)" \
	  "control_rule: off" \
	  "constants: $(EQUIV_CONSTANTS)" \
	  "hints: ['$$stages']" \
	  "threads: $(EQUIV_THREADS)" \
	  "budget_wall_s: $(EQUIV_WALL)" \
	  "report_json: out/report.json" \
	  "log_file: out/eqcheck.log" > $$work/job.yaml; \
	\
	cd $$work; start=$$(date +%s); \
	$(EQUIV) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	verdict=$$(grep -o 'Verdict: .*' eqcheck.out | tail -1); \
	echo "$${verdict:-no verdict, see $$work/eqcheck.out}"; \
	echo "wall $$(( $$(date +%s) - start )) s, $(EQUIV_THREADS) threads, exit $$status"; \
	if [ $$status -eq 0 ] && [[ "$$verdict" == "Verdict: EQUIVALENT (exit 0)"* ]]; then echo "PASS equivalence"; \
	else tail -20 eqcheck.out; echo "FAIL equivalence"; exit 1; fi
endef

.PHONY: equiv
equiv: $(BUILD)/flow/6_final.odb $(SYNTH_NETLIST) tools/drop_outputs.py
	$(call equiv_proof,$(EQUIV_DIR),$(EQUIV_NETLIST),$(SYNTH_DIR)/stages,$(RTL_FILES),rtl flow constraints)
