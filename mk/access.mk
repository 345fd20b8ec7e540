# CHAIN TABLE
# The test team's chain table in doc/ is written from the routed netlist and
# checked against it.
CHAIN_NETLIST ?= $(FLOW_DIR)/6_final.v
CHAIN_THREADS ?= 2
CHAIN_OPENROAD = env QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads $(CHAIN_THREADS) -exit
CHAIN_TABLE ?= doc/scan_chains.csv
CHAIN_SUMMARY ?= doc/scan_chains.rst

.PHONY: chain-table check-chain-table

chain-table:
	@[ -s $(CHAIN_NETLIST) ] || { echo "FAIL: no routed netlist $(CHAIN_NETLIST)"; exit 1; }
	NETLIST=$(CHAIN_NETLIST) OUT_DIR=$(dir $(CHAIN_TABLE)) $(CHAIN_OPENROAD) scripts/chain_table.tcl

check-chain-table:
	@[ -s $(CHAIN_NETLIST) ] || { echo "FAIL: no routed netlist $(CHAIN_NETLIST)"; echo "0 passed, 1 failed"; exit 1; }
	@NETLIST=$(CHAIN_NETLIST) TABLE=$(CHAIN_TABLE) SUMMARY=$(CHAIN_SUMMARY) $(CHAIN_OPENROAD) scripts/check_chain_table.tcl
