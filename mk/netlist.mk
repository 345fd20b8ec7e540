# NETLIST CHECKS
# Scan shift, reset and MBIST simulations of the synthesized and layout
# netlists in the four-state simulator, with the kit's cell models read in
# place and no delays. Their netlists, SDF, chain tables and logs go to a dft
# folder beside the layout under check (LAYOUT_DIR).
DFT_DIR := $(LAYOUT_BUILD)/dft
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS := $(sort $(wildcard $(KIT_VERILOG)/asap7sc7p5t_*.v)) $(KIT_VERILOG)/empty.v
SRAM_MODELS := tb/models/vsc_sram_fault_pkg.sv $(sort $(wildcard tb/models/fake*.sv))
NETLIST_TESTS := tests/netlist
NETLIST_THREADS ?= 4
NETLIST_TIMEOUT ?= 600
NETLIST_SEED ?= 1
TCLSH ?= tclsh

# SHIFT_MODE_CHANGE_RUNNING=1 makes the shift bench change test_bypass with
# the clocks running, a bad input for its mode change check.
SHIFT_MODE_CHANGE_RUNNING ?=
SHIFT_OPTIONS = $(if $(SHIFT_MODE_CHANGE_RUNNING),+mode_change_running)

# An ECO layout keeps the chains of the layout that it was made from, so it is
# held to that layout's chain list unless it has one of its own.
CHAIN_LIST ?= $(firstword $(wildcard $(LAYOUT_DIR)/reports/scan_chains.txt) $(FLOW_DIR)/reports/scan_chains.txt)
DFT_OPENROAD = env QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads $(NETLIST_THREADS) -exit

# The newest layout, first to last, unless NETLIST names a netlist. The flow
# runs beside these checks, so its DEF is copied before it is read.
LAYOUT_STAGES := 6_final 5_3_eco 5_2_route 3_place
LAYOUT_DEF := $(firstword $(wildcard $(LAYOUT_STAGES:%=$(LAYOUT_DIR)/%.def)))

# Sets netlist, work and source in the recipe's shell.
define resolve_netlist
	if [ -n "$(NETLIST)" ]; then \
	  netlist=$(NETLIST); source=$(NETLIST); work=$(DFT_DIR)/$$(basename $(NETLIST) .v); \
	  [ -s "$$netlist" ] || { echo "FAIL: netlist $(NETLIST) not found"; echo "0 passed, 1 failed"; exit 1; }; \
	else \
	  def=$(LAYOUT_DEF); \
	  [ -n "$$def" ] || { echo "FAIL: no layout DEF in $(LAYOUT_DIR) ($(LAYOUT_STAGES))"; echo "0 passed, 1 failed"; exit 1; }; \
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
	    --top vsc_scan_shift_tb +chains=$$work/chains.mem +seed=$(NETLIST_SEED) $(SHIFT_OPTIONS) > $$work/shift.log 2>&1; \
	  grep -E '^(bad input|PASS|FAIL|  scan_out|  test_bypass)' $$work/shift.log; \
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
# state through the three resets. The synthesized netlist is the one in the
# layout's own build folder.
LAYOUT_SYNTH_NETLIST ?= $(LAYOUT_BUILD)/synth/vsc.v

four-state:
	@passed=0; failed=0; start=$$(date +%s); \
	for kind in synth layout; do \
	  if [ $$kind = synth ]; then \
	    netlist=$(LAYOUT_SYNTH_NETLIST); work=$(DFT_DIR)/synth; mkdir -p $$work; \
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

# TIMING SIMULATION
# MBIST and scan shift on the newest layout netlist, with delays from the
# extracted layout at SS (the SDF maximum, for setup) and at FF (the SDF
# minimum, for hold). The SRAM Liberty is typical only, so the macros keep
# their typical delays and checks at both corners.
TIMING_CORNERS ?= slow fast
MBIST_PERIOD_NS ?= 0.74
MBIST_STUCK_PASS ?=
SCAN_CUT_CHAIN ?=
SPEF_AGE_LIMIT := 300

# Reset releases after a rising edge of each reset's own clock (ps), as the
# test access notes state them. EDGE_EXPECT_INSTRUCTION gives the run with the
# release on the tck edge a wrong reset value to expect, a bad input.
TRST_RELEASE_PS ?= 5000
CORE_RELEASE_PS ?= 530
RING_RELEASE_PS ?= 2500
EDGE_EXPECT_INSTRUCTION ?=
RESET_RELEASES = +trst_release_ps=$(TRST_RELEASE_PS) +core_release_ps=$(CORE_RELEASE_PS) +ring_release_ps=$(RING_RELEASE_PS)

# The first stage of every synchronizer samples a signal of another clock, so
# its setup and hold violations are expected and counted apart.
TIMING_EXEMPT := *.first_stage*

.PHONY: mbist-timing scan-timing reset-timing

# Runs after resolve_netlist. Writes the LVT and SLVT cell models and the SDF
# of each corner into the work folder, from the layout's own parasitics.
define resolve_delays
	[ -z "$(NETLIST)" ] || { echo "FAIL: delays need a layout, NETLIST=$(NETLIST) has none"; echo "0 passed, 1 failed"; exit 1; }; \
	spef=$(LAYOUT_DIR)/$$stage.spef; [ -s $$spef ] || spef=$(LAYOUT_DIR)/$$stage.routed.spef; \
	[ -s $$spef ] || { echo "FAIL: no parasitics of $$stage in $(LAYOUT_DIR)"; echo "0 passed, 1 failed"; exit 1; }; \
	[ $$(( $$(stat -c %Y $$def) - $$(stat -c %Y $$spef) )) -le $(SPEF_AGE_LIMIT) ] || \
	  { echo "FAIL: $$spef is older than $$def"; echo "0 passed, 1 failed"; exit 1; }; \
	$(TCLSH) scripts/timing_cells.tcl $$netlist $$work/timing_cells.v $(KIT_MODELS) > $$work/timing_cells.log || \
	  { cat $$work/timing_cells.log; echo "0 passed, 1 failed"; exit 1; }; \
	for corner in $(TIMING_CORNERS); do \
	  sdf=$$work/$$corner.sdf; \
	  if [ ! -s $$sdf ] || [ $$work/$$stage.def -nt $$sdf ] || [ $$spef -nt $$sdf ] || [ scripts/write_sdf.tcl -nt $$sdf ]; then \
	    rm -f $$sdf; \
	    VIEW_CORNER=$$corner DEF=$$work/$$stage.def SPEF=$$spef SDF_OUT=$$sdf $(SDF_WRITE) scripts/write_sdf.tcl \
	      > $$work/sdf_$$corner.log 2>&1 || \
	      { tail -5 $$work/sdf_$$corner.log; echo "FAIL: no $$corner SDF from $$spef"; echo "0 passed, 1 failed"; exit 1; }; \
	  fi; \
	  echo "sdf $$sdf (from $$spef, $$(date -r $$spef '+%F %T'))"; \
	done
endef

# File list for a timed run: kit cells as libraries, full LVT and SLVT copies,
# SRAM models, the netlist and one testbench.
define timing_files
	printf '%s\n' $(addprefix -v ,$(KIT_MODELS)) $(2)/timing_cells.v $(SRAM_MODELS) $(1) $(3) > $(2)/$(4)
endef

# Corner, SDF value and run label
sdf_value = $$([ $$corner = slow ] && echo max || echo min)
corner_name = $$([ $$corner = slow ] && echo ss || echo ff)

# Adds a run's own lines, its timing check lines and its end to the counts.
# With a third argument of count, violations are counted and listed only.
define count_timing_run
	grep -E '^(PASS|FAIL|  scan_out|  test_bypass)' $(1).log | sed "s/^\(PASS\|FAIL\) /\1 $(2) /"; \
	from=$$(sed -n 's/^timing checks from \([0-9]*\) ps$$/\1/p' $(1).log | head -1); \
	$(TIMING_CHECKS) "$(2)" $(1).log $(1).violations $${from:-0} '$(TIMING_EXEMPT)' $(3) > $(1).checks; \
	cat $(1).checks; \
	passed=$$((passed + $$(grep -c '^PASS' $(1).log) + $$(grep -c '^PASS' $(1).checks))); \
	failed=$$((failed + $$(grep -c '^FAIL' $(1).log) + $$(grep -c '^FAIL' $(1).checks))); \
	grep -q '^[0-9]* passed, [0-9]* failed' $(1).log || \
	  { echo "FAIL $(2) simulation did not finish (see $(1).log)"; failed=$$((failed + 1)); }
endef

# MBIST WITH DELAYS
# Started and read through the TAP at 740 ps, without a fault and with one in
# MBIST_FAULT_MACRO, with the resets released as stated. A third run at each
# corner releases them on a rising tck edge, inside the TAP flops' removal
# window, and checks the TAP after five TCK with TMS high. Its violations are
# counted, not failed. MBIST_STUCK_PASS=N holds macro N's fail flop at pass, a
# bad input that must fail the fault run.
mbist-timing:
	@$(resolve_netlist); $(resolve_delays); \
	start=$$(date +%s); passed=0; failed=0; defines=+define+TAP_REGISTERS; \
	$(PYTHON) scripts/tap_registers.py $$netlist $$work/tap_registers.svh || { echo "0 passed, 1 failed"; exit 1; }; \
	$(call timing_files,$$netlist,$$work,$(NETLIST_TESTS)/vsc_mbist_netlist_tb.sv,mbist_timing.f); \
	rm -f $$work/forces.svh; \
	if [ -n "$(MBIST_STUCK_PASS)" ]; then \
	  flop=$$(grep -o '\\u_mbist\.fail\[$(MBIST_STUCK_PASS)\]\$$[^ ]*' $$netlist | head -1); \
	  [ -n "$$flop" ] || { echo "FAIL: no fail flop of macro $(MBIST_STUCK_PASS) in $$netlist"; echo "0 passed, 1 failed"; exit 1; }; \
	  echo "initial force u_dut.$$flop .D = 1'b0;" > $$work/forces.svh; defines="$$defines +define+FORCES"; \
	  echo "bad input: $$(cat $$work/forces.svh)"; \
	fi; \
	edge_options=$$([ -n "$(EDGE_EXPECT_INSTRUCTION)" ] && echo +expect_instruction=$(EDGE_EXPECT_INSTRUCTION)); \
	[ -z "$$edge_options" ] || echo "bad input: $$edge_options in the runs with the release on the tck edge"; \
	for corner in $(TIMING_CORNERS); do \
	  for case in clean fault edge; do \
	    fault=$$([ $$case = fault ] && echo $(MBIST_FAULT_MACRO) || echo -1); \
	    run=$(corner_name)_$$([ $$case = fault ] && echo fault_$$fault || echo $$case); \
	    release=$$([ $$case = edge ] && echo "+reset_release=edge $$edge_options" || echo "$(RESET_RELEASES)"); \
	    check=$$([ $$case = edge ] && echo count); \
	    rm -f $$work/mbist_$$run.log $$work/mbist_$$run.violations; \
	    timeout $(NETLIST_TIMEOUT) $(SIM_TIMING) \
	      $(call sdf_options,$(sdf_value),vsc_mbist_netlist_tb.u_dut,$$work/$$corner.sdf,$$work/mbist_$$run.violations) \
	      -f $$work/mbist_timing.f +incdir+$(NETLIST_TESTS) +incdir+$$work $$defines --top vsc_mbist_netlist_tb \
	      +fault_macro=$$fault +core_period_ns=$(MBIST_PERIOD_NS) $$release > $$work/mbist_$$run.log 2>&1; \
	    grep -E '^[a-z_, ]+ released at' $$work/mbist_$$run.log | sed "s/^/$$run /"; \
	    $(call count_timing_run,$$work/mbist_$$run,$$run,$$check); \
	  done; \
	done; \
	echo "mbist-timing: $$(( $$(date +%s) - start )) s, SDF delays at a $(MBIST_PERIOD_NS) ns core clock"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# MBIST STATUS AROUND DONE
# MBIST runs with a fault in MBIST_FAULT_MACRO at 740 ps, each with one
# Capture-DR of MBIST_STATUS, at U + STATUS_FIRST_TCK in the first run and one
# TCK later in each run after, up to U + STATUS_LAST_TCK (U is the edge that
# leaves Update-DR of MBIST_START). Done may show only with the run's fail
# bits, after two to four captures with busy 0 and done 0, and then in every
# capture. The frozen RTL of releases 1.0 and 1.1 fails it.
STATUS_FIRST_TCK ?= 92
STATUS_LAST_TCK ?= 104

.PHONY: mbist-status-timing

mbist-status-timing:
	@$(resolve_netlist); $(resolve_delays); \
	start=$$(date +%s); passed=0; failed=0; \
	$(PYTHON) scripts/tap_registers.py $$netlist $$work/tap_registers.svh || { echo "0 passed, 1 failed"; exit 1; }; \
	$(call timing_files,$$netlist,$$work,$(NETLIST_TESTS)/vsc_mbist_netlist_tb.sv,mbist_status.f); \
	for corner in $(TIMING_CORNERS); do \
	  run=$(corner_name)_status_fault_$(MBIST_FAULT_MACRO); \
	  rm -f $$work/mbist_$$run.log $$work/mbist_$$run.violations; \
	  timeout $(NETLIST_TIMEOUT) $(SIM_TIMING) \
	    $(call sdf_options,$(sdf_value),vsc_mbist_netlist_tb.u_dut,$$work/$$corner.sdf,$$work/mbist_$$run.violations) \
	    -f $$work/mbist_status.f +incdir+$(NETLIST_TESTS) +incdir+$$work +define+TAP_REGISTERS --top vsc_mbist_netlist_tb \
	    +fault_macro=$(MBIST_FAULT_MACRO) +core_period_ns=$(MBIST_PERIOD_NS) $(RESET_RELEASES) \
	    +status_first=$(STATUS_FIRST_TCK) +status_last=$(STATUS_LAST_TCK) > $$work/mbist_$$run.log 2>&1; \
	  grep -E '^capture at' $$work/mbist_$$run.log | sed "s/^/$$run /"; \
	  $(call count_timing_run,$$work/mbist_$$run,$$run); \
	done; \
	echo "mbist-status-timing: $$(( $$(date +%s) - start )) s, SDF delays at a $(MBIST_PERIOD_NS) ns core clock, captures at U + $(STATUS_FIRST_TCK) to U + $(STATUS_LAST_TCK)"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# RESET RELEASE TIMING
# The recovery and removal window of every flop with an asynchronous reset, from
# each corner's SDF, against the clock edge at the port, and the stated
# releases checked against it. The periods are those of the mbist mode.
RESET_PERIODS = tck=20000 ring_clk=5000 core_clk=$$(awk 'BEGIN { print $(MBIST_PERIOD_NS) * 1000 }')

reset-timing:
	@$(resolve_netlist); $(resolve_delays); \
	sdf=""; for corner in $(TIMING_CORNERS); do sdf="$$sdf --sdf $(corner_name)=$$work/$$corner.sdf"; done; \
	periods=""; for period in $(RESET_PERIODS); do periods="$$periods --period $$period"; done; \
	$(PYTHON) scripts/reset_timing.py --netlist $$netlist $$sdf $$periods \
	  --release trst_n=tck:$(TRST_RELEASE_PS) --release core_rst_n=core_clk:$(CORE_RELEASE_PS) \
	  --release ring_rst_n=ring_clk:$(RING_RELEASE_PS) > $$work/reset_timing.txt 2>&1; status=$$?; \
	[ $$status -eq 0 ] || grep -q '^FAIL' $$work/reset_timing.txt || echo "FAIL reset window script ended with exit $$status" >> $$work/reset_timing.txt; \
	cat $$work/reset_timing.txt; \
	echo "$$(grep -c '^PASS' $$work/reset_timing.txt) passed, $$(grep -c '^FAIL' $$work/reset_timing.txt) failed"; \
	[ $$status -eq 0 ] && ! grep -q '^FAIL' $$work/reset_timing.txt

# Runs after resolve_netlist. The chain table of the zero-delay check, written
# again when the netlist is newer.
define resolve_chains
	if [ ! -s $$work/chains.mem ] || [ ! -s $$work/scan_tails.svh ] || [ $$netlist -nt $$work/chains.mem ]; then \
	  NETLIST=$$netlist OUT_DIR=$$work CHAIN_LIST=$(CHAIN_LIST) timeout $(NETLIST_TIMEOUT) $(DFT_OPENROAD) scripts/scan_chain_table.tcl \
	    > $$work/chain_table.log 2>&1; \
	fi; \
	[ -s $$work/chains.mem ] && [ -s $$work/scan_tails.svh ] && [ ! $$netlist -nt $$work/chains.mem ] || \
	  { grep -E '^FAIL' $$work/chain_table.log | head; echo "FAIL: no chain table for $$netlist"; echo "0 passed, 1 failed"; exit 1; }
endef

# Sets defines in the recipe's shell. SCAN_CUT_CHAIN=N ties the scan input of
# chain N's last flop low, a bad input that must fail that chain.
define scan_forces
	defines=""; rm -f $$work/forces.svh; \
	if [ -n "$(SCAN_CUT_CHAIN)" ]; then \
	  flop=$$(awk '$$1 == "$(SCAN_CUT_CHAIN)" && NF > 3 { print $$NF }' $$work/chains.txt); \
	  [ -n "$$flop" ] || { echo "FAIL: no chain $(SCAN_CUT_CHAIN) in $$work/chains.txt"; echo "0 passed, 1 failed"; exit 1; }; \
	  echo "initial force u_dut.\\$$flop .SI = 1'b0;" > $$work/forces.svh; defines=+define+FORCES; \
	  echo "bad input: $$(cat $$work/forces.svh)"; \
	fi
endef

# SCAN SHIFT WITH DELAYS
# Both shift modes at 10 ns through every chain, with the chain table of the
# zero-delay check.
scan-timing:
	@$(resolve_netlist); $(resolve_delays); \
	start=$$(date +%s); passed=0; failed=0; \
	$(resolve_chains); \
	$(call timing_files,$$netlist,$$work,$(NETLIST_TESTS)/vsc_scan_shift_tb.sv,scan_timing.f); \
	$(scan_forces); \
	[ -z "$(SHIFT_MODE_CHANGE_RUNNING)" ] || echo "bad input: $(SHIFT_OPTIONS), test_bypass changes with the clocks running"; \
	for corner in $(TIMING_CORNERS); do \
	  run=$(corner_name)_shift$(if $(SHIFT_MODE_CHANGE_RUNNING),_change_running); \
	  rm -f $$work/scan_$$run.log $$work/scan_$$run.violations; \
	  timeout $(NETLIST_TIMEOUT) $(SIM_TIMING) \
	    $(call sdf_options,$(sdf_value),vsc_scan_shift_tb.u_dut,$$work/$$corner.sdf,$$work/scan_$$run.violations) \
	    -f $$work/scan_timing.f +incdir+$(NETLIST_TESTS) +incdir+$$work $$defines --top vsc_scan_shift_tb \
	    +chains=$$work/chains.mem +seed=$(NETLIST_SEED) $(SHIFT_OPTIONS) > $$work/scan_$$run.log 2>&1; \
	  $(call count_timing_run,$$work/scan_$$run,$$run); \
	done; \
	echo "scan-timing: $$(( $$(date +%s) - start )) s, SDF delays, 10 ns shift clock"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# AT-SPEED CAPTURE WITH DELAYS
# Compressed loads of random data, two core_clk pulses CAPTURE_PULSE_PS apart
# with ring_clk and tck held (one pulse in the last pattern), and compressed
# unloads, at SS and FF with the layout's SDF. The same netlist and sequence
# without delays is the reference, run beside them. The scan flop states after
# each capture and every scan_out strobe are compared with it, and bits that
# the reference leaves unknown are masked and counted by group. trst_n is held
# low, so the TAP stays in reset (CAPTURE_OPTIONS=+trst_high holds it high).
# CAPTURE_PULSE_PS=400 is a bad input that must fail at SS. At any spacing
# but 740 ps the timing violations are counted, not failed, so that the
# comparison alone shows the fault.
CAPTURE_PULSE_PS ?= 740
CAPTURE_PATTERNS ?= 16
CAPTURE_OPTIONS ?=
CAPTURE_TIMEOUT ?= 1800
CAPTURE_ARGS = +chains=$$work/chains.mem +seed=$(NETLIST_SEED) +patterns=$(CAPTURE_PATTERNS) +pulse_ps=$(CAPTURE_PULSE_PS) $(CAPTURE_OPTIONS)

.PHONY: capture-timing

capture-timing:
	@$(resolve_netlist); $(resolve_delays); \
	start=$$(date +%s); passed=0; failed=0; \
	if [ ! -s $$work/chains.mem ] || [ ! -s $$work/scan_tails.svh ] || [ $$netlist -nt $$work/chains.mem ]; then \
	  NETLIST=$$netlist OUT_DIR=$$work CHAIN_LIST=$(CHAIN_LIST) timeout $(NETLIST_TIMEOUT) $(DFT_OPENROAD) scripts/scan_chain_table.tcl \
	    > $$work/chain_table.log 2>&1 || { grep -E '^FAIL' $$work/chain_table.log | head; echo "FAIL: chain table of $$netlist"; echo "0 passed, 1 failed"; exit 1; }; \
	fi; \
	[ -s $$work/chains.mem ] && [ ! $$netlist -nt $$work/chains.mem ] || \
	  { echo "FAIL: no chain table for $$netlist"; echo "0 passed, 1 failed"; exit 1; }; \
	$(TCLSH) scripts/capture_flops.tcl $(CHAIN_LIST) $$work || { echo "0 passed, 1 failed"; exit 1; }; \
	$(call netlist_files,$$netlist,$$work,$(NETLIST_TESTS)/vsc_capture_tb.sv); \
	$(call timing_files,$$netlist,$$work,$(NETLIST_TESTS)/vsc_capture_tb.sv,capture_timing.f); \
	suffix=$(CAPTURE_PULSE_PS)ps$(if $(CAPTURE_OPTIONS),_options); \
	echo "capture: $(CAPTURE_PATTERNS) patterns of two pulses $(CAPTURE_PULSE_PS) ps apart and one of one pulse, seed $(NETLIST_SEED) $(CAPTURE_OPTIONS)"; \
	for run in zero $(foreach corner,$(TIMING_CORNERS),$(if $(filter slow,$(corner)),ss,ff)); do \
	  log=$$work/capture_$${run}_$$suffix; rm -f $$log.log $$log.dump $$log.violations $$log.time; \
	  if [ $$run = zero ]; then \
	    command="$(SIM_NETLIST) -f $$work/vsc_capture_tb.f"; \
	  else \
	    corner=$$([ $$run = ss ] && echo slow || echo fast); \
	    command="$(SIM_TIMING) $(call sdf_options,$(sdf_value),vsc_capture_tb.u_dut,$$work/$$corner.sdf,$$log.violations) -f $$work/capture_timing.f"; \
	  fi; \
	  ( run_start=$$(date +%s); \
	    timeout $(CAPTURE_TIMEOUT) $$command +incdir+$(NETLIST_TESTS) +incdir+$$work --top vsc_capture_tb \
	      $(CAPTURE_ARGS) +dump=$$log.dump > $$log.log 2>&1; \
	    echo "$$run simulation: exit $$?, $$(( $$(date +%s) - run_start )) s" > $$log.time ) & \
	done; \
	wait; \
	runs=""; \
	for run in zero $(foreach corner,$(TIMING_CORNERS),$(if $(filter slow,$(corner)),ss,ff)); do \
	  log=$$work/capture_$${run}_$$suffix; cat $$log.time 2>/dev/null || echo "$$run simulation: no end"; \
	  if [ $$run = zero ]; then \
	    grep -E '^(PASS|FAIL)' $$log.log | sed "s/^\(PASS\|FAIL\) /\1 $$run /"; \
	    passed=$$((passed + $$(grep -c '^PASS' $$log.log))); failed=$$((failed + $$(grep -c '^FAIL' $$log.log))); \
	    grep -q '^[0-9]* passed, [0-9]* failed' $$log.log || { echo "FAIL zero simulation did not finish (see $$log.log)"; failed=$$((failed + 1)); }; \
	  else \
	    $(call count_timing_run,$$log,$${run}_$$suffix,$(if $(filter-out 740,$(CAPTURE_PULSE_PS)),count)); \
	    runs="$$runs --run $${run}_$$suffix=$$log.dump"; \
	  fi; \
	done; \
	$(PYTHON) scripts/capture_compare.py --flops $$work/capture_flops.txt --reference $$work/capture_zero_$$suffix.dump $$runs \
	  > $$work/capture_compare_$$suffix.txt 2>&1; status=$$?; \
	grep -v '^[0-9]* passed, [0-9]* failed' $$work/capture_compare_$$suffix.txt; \
	[ $$status -eq 0 ] && grep -q '^[0-9]* passed, [0-9]* failed' $$work/capture_compare_$$suffix.txt || \
	  { echo "FAIL capture comparison ended with exit $$status"; failed=$$((failed + 1)); }; \
	passed=$$((passed + $$(grep -c '^PASS' $$work/capture_compare_$$suffix.txt))); \
	failed=$$((failed + $$(grep -c '^FAIL' $$work/capture_compare_$$suffix.txt))); \
	echo "capture-timing: $$(( $$(date +%s) - start )) s, SDF delays, capture pulses $(CAPTURE_PULSE_PS) ps apart, simulations side by side"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# SCAN SHIFT WITH CLOCK PIN SKEW
# The scan-timing shift with each clock pin SKEW_PS late, and then early (the
# other two pins late), in turn, at SS and FF, with the SE pin of every scan
# flop checked at its clock's edges. Each run's violations are sorted into the
# classes that the shift constraints leave unchecked, by the flop table of
# scripts/scan_flop_table.tcl, and any other fails it.
# The runs go SKEW_JOBS at a time. A compressed shift of two loads and a
# bypass shift 64 flops longer than its longest chain still pass every
# compared bit through every flop of its chain. SKEW_DROP_PORT=NAME drives
# scan_en or a reset port low for one cycle of the compressed shift, a bad
# input for the shift conditions.
SKEW_PS ?= 1000
SKEW_PINS ?= core_clk ring_clk tck
SKEW_WAYS ?= late early
SKEW_JOBS ?= 6
SKEW_THREADS ?= 2
SKEW_TIMEOUT ?= 3600
SKEW_BYPASS_EXTRA ?= 64
SKEW_DROP_PORT ?=
SKEW_DROP_CYCLE ?= 100

.PHONY: scan-timing-skew

scan-timing-skew: NETLIST_THREADS = $(SKEW_THREADS)
scan-timing-skew:
	@$(resolve_netlist); $(resolve_delays); \
	start=$$(date +%s); passed=0; failed=0; \
	$(resolve_chains); \
	if [ ! -s $$work/scan_enables.svh ] || [ ! -s $$work/flops.tsv ] || [ $$netlist -nt $$work/flops.tsv ] || \
	   [ scripts/scan_flop_table.tcl -nt $$work/flops.tsv ]; then \
	  rm -f $$work/flops.tsv; \
	  NETLIST=$$netlist OUT_DIR=$$work timeout $(NETLIST_TIMEOUT) $(DFT_OPENROAD) scripts/scan_flop_table.tcl \
	    > $$work/scan_flop_table.log 2>&1 || \
	    { grep -E '^FAIL' $$work/scan_flop_table.log | head; echo "FAIL: no scan flop table for $$netlist"; echo "0 passed, 1 failed"; exit 1; }; \
	fi; \
	grep '^scan enables' $$work/scan_flop_table.log; \
	$(call timing_files,$$netlist,$$work,$(NETLIST_TESTS)/vsc_scan_shift_tb.sv,scan_skew.f); \
	$(scan_forces); defines="$$defines +define+SCAN_ENABLES"; \
	drop=$$([ -n "$(SKEW_DROP_PORT)" ] && echo "+drop_port=$(SKEW_DROP_PORT) +drop_cycle=$(SKEW_DROP_CYCLE)"); \
	longest=$$(awk '$$2 > longest { longest = $$2 } END { print longest }' $$work/chains.mem); \
	lengths="+compressed_cycles=$$((2 * longest)) +bypass_extra=$(SKEW_BYPASS_EXTRA)"; \
	runs=""; \
	for corner in $(TIMING_CORNERS); do \
	  for pin in $(SKEW_PINS); do \
	    for way in $(SKEW_WAYS); do \
	      run=$(corner_name)_$${pin}_$${way}$(if $(SKEW_DROP_PORT),_drop_$(SKEW_DROP_PORT))$(if $(SCAN_CUT_CHAIN),_cut_$(SCAN_CUT_CHAIN))$(if $(SHIFT_MODE_CHANGE_RUNNING),_change_running); \
	      runs="$$runs $$run"; \
	      skews=""; \
	      for other in core_clk ring_clk tck; do \
	        if { [ $$way = late ] && [ $$other = $$pin ]; } || { [ $$way = early ] && [ $$other != $$pin ]; }; then \
	          skews="$$skews +$${other%_clk}_skew_ps=$(SKEW_PS)"; \
	        fi; \
	      done; \
	      while [ $$(jobs -rp | wc -l) -ge $(SKEW_JOBS) ]; do wait -n; done; \
	      rm -f $$work/skew_$$run.log $$work/skew_$$run.violations; \
	      ( started=$$(date +%s); \
	        timeout $(SKEW_TIMEOUT) $(SIM_TIMING) \
	          $(call sdf_options,$(sdf_value),vsc_scan_shift_tb.u_dut,$$work/$$corner.sdf,$$work/skew_$$run.violations) \
	          -f $$work/scan_skew.f +incdir+$(NETLIST_TESTS) +incdir+$$work $$defines --top vsc_scan_shift_tb \
	          +chains=$$work/chains.mem +seed=$(NETLIST_SEED) $$lengths $$skews $$drop $(SHIFT_OPTIONS) > $$work/skew_$$run.log 2>&1; \
	        status=$$?; echo "run time $$(( $$(date +%s) - started )) s, exit $$status" >> $$work/skew_$$run.log ) & \
	    done; \
	  done; \
	done; \
	wait; \
	for run in $$runs; do \
	  grep -E '^(clock pin delays|bad input)' $$work/skew_$$run.log | sed "s/^/$$run /"; \
	  $(call count_timing_run,$$work/skew_$$run,$$run,classes $$work/flops.tsv); \
	  grep '^run time' $$work/skew_$$run.log | sed "s/^/$$run /"; \
	done; \
	echo "scan-timing-skew: $$(( $$(date +%s) - start )) s, SDF delays, 10 ns shift clock, clock pins $(SKEW_PS) ps apart, $(SKEW_JOBS) runs at a time"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# One run of the skewed shift for CI: ring_clk early, the way that the ring's
# chain tail into scan_out[3] binds, at FF. The whole set runs outside CI.
.PHONY: scan-timing-skew-sample
scan-timing-skew-sample:
	@$(MAKE) --no-print-directory scan-timing-skew SKEW_PINS=ring_clk SKEW_WAYS=early TIMING_CORNERS=fast
