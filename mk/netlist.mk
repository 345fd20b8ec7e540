# NETLIST CHECKS
# Scan shift, reset and MBIST simulations of the synthesized and layout
# netlists in the four-state simulator, with the kit's cell models read in
# place and no delays.
DFT_DIR := $(BUILD)/dft
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS := $(sort $(wildcard $(KIT_VERILOG)/asap7sc7p5t_*.v)) $(KIT_VERILOG)/empty.v
SRAM_MODELS := tb/models/vsc_sram_fault_pkg.sv $(sort $(wildcard tb/models/fake*.sv))
NETLIST_TESTS := tests/netlist
NETLIST_THREADS ?= 4
NETLIST_TIMEOUT ?= 600
NETLIST_SEED ?= 1
TCLSH ?= tclsh
CHAIN_LIST ?= $(FLOW_DIR)/reports/scan_chains.txt
DFT_OPENROAD = env QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads $(NETLIST_THREADS) -exit

# The newest layout, first to last, unless NETLIST names a netlist. The flow
# runs beside these checks, so its DEF is copied before it is read.
LAYOUT_STAGES := 6_final 5_3_eco 5_2_route 3_place
LAYOUT_DEF := $(firstword $(wildcard $(LAYOUT_STAGES:%=$(FLOW_DIR)/%.def)))

# Sets netlist, work and source in the recipe's shell.
define resolve_netlist
	if [ -n "$(NETLIST)" ]; then \
	  netlist=$(NETLIST); source=$(NETLIST); work=$(DFT_DIR)/$$(basename $(NETLIST) .v); \
	  [ -s "$$netlist" ] || { echo "FAIL: netlist $(NETLIST) not found"; echo "0 passed, 1 failed"; exit 1; }; \
	else \
	  def=$(LAYOUT_DEF); \
	  [ -n "$$def" ] || { echo "FAIL: no layout DEF in $(FLOW_DIR) ($(LAYOUT_STAGES))"; echo "0 passed, 1 failed"; exit 1; }; \
	  stage=$$(basename $$def .def); work=$(DFT_DIR)/$$stage; netlist=$$work/$$stage.v; source=$$def; \
	  mkdir -p $$work; \
	  if [ ! -s $$netlist ] || [ $$def -nt $$netlist ]; then \
	    cp $$def $$work/$$stage.def && \
	    DEF=$$work/$$stage.def NETLIST_OUT=$$netlist $(DFT_OPENROAD) scripts/def_netlist.tcl > $$work/netlist.log 2>&1 || \
	      { tail -5 $$work/netlist.log; echo "FAIL: no netlist written from $$def"; echo "0 passed, 1 failed"; exit 1; }; \
	  fi; \
	fi; \
	mkdir -p $$work; \
	echo "netlist $$netlist (from $$source, $$(date -r $$source '+%F %T'), commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- rtl flow constraints || echo ' with local changes'))"
endef

# Simulation file list for a netlist: kit cells, LVT and SLVT aliases, SRAM
# models, the netlist and one testbench.
define netlist_files
	$(TCLSH) scripts/vt_cells.tcl $(1) $(2)/vt_cells.v $(KIT_MODELS) > $(2)/vt_cells.log || { cat $(2)/vt_cells.log; exit 1; }; \
	printf '%s\n' $(addprefix -v ,$(KIT_MODELS)) $(2)/vt_cells.v $(SRAM_MODELS) $(1) $(3) > $(2)/$(notdir $(3:.sv=.f))
endef

.PHONY: scan-shift four-state mbist-netlist

# SCAN SHIFT
# Chains are traced in the netlist, then shifted in both modes. Chain tails
# are read by hierarchical reference for the per-chain lines.
scan-shift:
	@$(resolve_netlist); \
	start=$$(date +%s); \
	NETLIST=$$netlist OUT_DIR=$$work CHAIN_LIST=$(CHAIN_LIST) timeout $(NETLIST_TIMEOUT) $(DFT_OPENROAD) scripts/scan_chain_table.tcl \
	  > $$work/chain_table.log 2>&1; traced=$$?; \
	grep -E '^(FAIL|chains)' $$work/chain_table.log | head -40; \
	if [ $$traced -eq 0 ]; then echo "PASS chain trace and chain list"; else echo "FAIL chain trace and chain list (exit $$traced)"; fi; \
	rm -f $$work/shift.log; \
	if [ -s $$work/chains.mem ] && [ -s $$work/scan_tails.svh ]; then \
	  $(call netlist_files,$$netlist,$$work,$(NETLIST_TESTS)/vsc_scan_shift_tb.sv); \
	  timeout $(NETLIST_TIMEOUT) $(SIM_NETLIST) -f $$work/vsc_scan_shift_tb.f +incdir+$$work +incdir+$(NETLIST_TESTS) \
	    --top vsc_scan_shift_tb +chains=$$work/chains.mem +seed=$(NETLIST_SEED) > $$work/shift.log 2>&1; \
	  grep -E '^(PASS|FAIL|  scan_out)' $$work/shift.log; \
	else \
	  echo "FAIL no chain table, shift not simulated"; \
	fi; \
	touch $$work/shift.log; \
	passed=$$(grep -c '^PASS' $$work/shift.log); failed=$$(grep -c '^FAIL' $$work/shift.log); \
	ran=$$(grep -c '^[0-9]* passed, [0-9]* failed' $$work/shift.log); \
	[ "$$ran" = 1 ] || { echo "FAIL scan shift simulation did not finish (see $$work/shift.log)"; failed=$$((failed + 1)); }; \
	if [ $$traced -eq 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "scan-shift: $$(( $$(date +%s) - start )) s, zero-delay cell models"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# FOUR-STATE RESET
# The synthesized netlist and the newest layout netlist, each from unknown
# state through the three resets.
four-state:
	@passed=0; failed=0; start=$$(date +%s); \
	for kind in synth layout; do \
	  if [ $$kind = synth ]; then \
	    netlist=$(SYNTH_NETLIST); work=$(DFT_DIR)/synth; mkdir -p $$work; \
	    if [ -s $$netlist ]; then echo "netlist $$netlist (synthesis, $$(date -r $$netlist '+%F %T'))"; \
	    else echo "FAIL: no synthesized netlist $$netlist"; failed=$$((failed + 1)); continue; fi; \
	  else \
	    ( $(resolve_netlist); echo "$$netlist $$work" > $(DFT_DIR)/layout_netlist.txt ) || { failed=$$((failed + 1)); continue; }; \
	    read netlist work < $(DFT_DIR)/layout_netlist.txt; \
	  fi; \
	  $(call netlist_files,$$netlist,$$work,$(NETLIST_TESTS)/vsc_four_state_tb.sv); \
	  rm -f $$work/four_state.log; \
	  timeout $(NETLIST_TIMEOUT) $(SIM_NETLIST) -f $$work/vsc_four_state_tb.f +incdir+$(NETLIST_TESTS) --top vsc_four_state_tb \
	    > $$work/four_state.log 2>&1; \
	  grep -E '^(PASS|FAIL)' $$work/four_state.log | sed "s/^\(PASS\|FAIL\) /\1 $$kind /"; \
	  passed=$$((passed + $$(grep -c '^PASS' $$work/four_state.log))); failed=$$((failed + $$(grep -c '^FAIL' $$work/four_state.log))); \
	  grep -q '^[0-9]* passed, [0-9]* failed' $$work/four_state.log || \
	    { echo "FAIL $$kind four-state simulation did not finish (see $$work/four_state.log)"; failed=$$((failed + 1)); }; \
	done; \
	echo "four-state: $$(( $$(date +%s) - start )) s, zero-delay cell models"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# MBIST
# Started and read through the TAP at the 740 ps core clock, without a fault
# and with one in MBIST_FAULT_MACRO.
MBIST_FAULT_MACRO ?= 7
mbist-netlist:
	@$(resolve_netlist); \
	start=$$(date +%s); passed=0; failed=0; \
	$(call netlist_files,$$netlist,$$work,$(NETLIST_TESTS)/vsc_mbist_netlist_tb.sv); \
	for fault in -1 $(MBIST_FAULT_MACRO); do \
	  run=$$([ $$fault -lt 0 ] && echo clean || echo fault_$$fault); \
	  rm -f $$work/mbist_$$run.log; \
	  timeout $(NETLIST_TIMEOUT) $(SIM_NETLIST) -f $$work/vsc_mbist_netlist_tb.f +incdir+$(NETLIST_TESTS) --top vsc_mbist_netlist_tb \
	    +fault_macro=$$fault > $$work/mbist_$$run.log 2>&1; \
	  grep -E '^(PASS|FAIL)' $$work/mbist_$$run.log | sed "s/^\(PASS\|FAIL\) /\1 $$run /"; \
	  passed=$$((passed + $$(grep -c '^PASS' $$work/mbist_$$run.log))); failed=$$((failed + $$(grep -c '^FAIL' $$work/mbist_$$run.log))); \
	  grep -q '^[0-9]* passed, [0-9]* failed' $$work/mbist_$$run.log || \
	    { echo "FAIL $$run MBIST simulation did not finish (see $$work/mbist_$$run.log)"; failed=$$((failed + 1)); }; \
	done; \
	echo "mbist-netlist: $$(( $$(date +%s) - start )) s, zero-delay cell models at a 740 ps core clock (no SDF), a functional check"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
