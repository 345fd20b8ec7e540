# CHAIN TABLE
# The test team's chain table in doc/ is written from the routed netlist and
# checked against it.
CHAIN_NETLIST ?= $(LAYOUT_DIR)/6_final.v
CHAIN_THREADS ?= 2
CHAIN_OPENROAD = env QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads $(CHAIN_THREADS) -exit
CHAIN_TABLE ?= doc/scan_chains.csv
CHAIN_SUMMARY ?= doc/scan_chains.rst

.PHONY: chain-table check-chain-table

chain-table:
	@[ -s $(CHAIN_NETLIST) ] || { echo "FAIL: no routed netlist $(CHAIN_NETLIST)"; exit 1; }
	NETLIST=$(CHAIN_NETLIST) OUT_DIR=$(dir $(CHAIN_TABLE)) timeout $(NETLIST_TIMEOUT) $(CHAIN_OPENROAD) scripts/chain_table.tcl

check-chain-table:
	@[ -s $(CHAIN_NETLIST) ] || { echo "FAIL: no routed netlist $(CHAIN_NETLIST)"; echo "0 passed, 1 failed"; exit 1; }
	@NETLIST=$(CHAIN_NETLIST) TABLE=$(CHAIN_TABLE) SUMMARY=$(CHAIN_SUMMARY) timeout $(NETLIST_TIMEOUT) $(CHAIN_OPENROAD) \
	  scripts/check_chain_table.tcl

# MBIST CYCLES
# The netlist MBIST bench on the RTL, with probes on the controller and the
# TAP that count the cycles of a run started and read through the TAP.
ACCESS_DIR := $(BUILD)/access

.PHONY: mbist-cycles

mbist-cycles:
	@mkdir -p $(ACCESS_DIR)
	@printf '%s\n' -v $(SIM_CELLS) $(RTL_FILES) $(SRAM_MODELS) $(NETLIST_TESTS)/vsc_mbist_netlist_tb.sv \
	  $(NETLIST_TESTS)/vsc_mbist_cycles_tb.sv > $(ACCESS_DIR)/mbist_cycles.f
	@passed=0; failed=0; \
	for fault in -1 $(MBIST_FAULT_MACRO); do \
	  log=$(ACCESS_DIR)/mbist_cycles_$$fault.log; \
	  timeout $(NETLIST_TIMEOUT) $(SIM_NETLIST) -f $(ACCESS_DIR)/mbist_cycles.f +incdir+$(NETLIST_TESTS) --top vsc_mbist_cycles_tb \
	    +fault_macro=$$fault > $$log 2>&1; status=$$?; \
	  echo "fault_macro $$fault:"; grep -E '^(PASS|FAIL|FIGURE)' $$log | sed 's/^/    /'; \
	  counts=$$(grep -c '^FIGURE mbist_[a-z_]* [0-9.]*$$' $$log); \
	  if [ $$status -eq 0 ] && grep -q '^6 passed, 0 failed' $$log && [ $$counts -eq 8 ]; then \
	    passed=$$((passed + 1)); echo "PASS run with fault_macro $$fault"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL run with fault_macro $$fault (exit $$status, $$counts of 8 counts)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
