# TESTBENCH
VERILATOR ?= verilator
PYTHON ?= python3
SIM_DIR := $(BUILD)/tb
SIM_PERIOD ?= 0.74
SIM_THREADS ?= 3

# The design and bench file lists and the runs are those of design.json.
design_list = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))$(1)))')
SIM_DESIGN := $(call design_list,["files"])
SIM_BENCH := $(call design_list,["bench"]["files"])
SIM_MODELS := $(sort $(wildcard tb/models/fake*.sv))
SIM_CASES := $(wildcard tests/cases/*.hex)

# The clock gate wrapper instantiates a kit cell, so its model is read as a library.
FLOW_HOME ?= /opt/orfs/flow
SIM_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

SIM_BINARY := $(SIM_DIR)/obj/vsc_tb
SIM_RUNS := $(SIM_DIR)/runs.txt

.PHONY: sim sim-four-state sim-one

$(SIM_RUNS): design.json
	@mkdir -p $(SIM_DIR)
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $@

$(SIM_DIR)/files.f: design.json $(SIM_MODELS)
	@mkdir -p $(SIM_DIR)
	printf '%s\n' -v $(SIM_CELLS) $(SIM_DESIGN) $(SIM_BENCH) $(SIM_MODELS) > $@

$(SIM_BINARY): $(SIM_DIR)/files.f $(SIM_DESIGN) $(SIM_BENCH)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -j $(SIM_THREADS) --top-module vsc_tb -Mdir $(SIM_DIR)/obj -o vsc_tb -f $(SIM_DIR)/files.f \
	  > $(SIM_DIR)/build.log 2>&1 || { grep -m 20 Error $(SIM_DIR)/build.log; exit 1; }

# A run passes when its last line of its own is BENCH PASS. The simulator's
# report lines start with a dash and are skipped.
define sim_runs
	@passed=0; failed=0; \
	while read -r arguments; do \
	  name=$$(echo "$$arguments" | tr -d '+' | tr ' /' ',_'); \
	  log=$(SIM_DIR)/$${name}$(2).log; \
	  start=$$(date +%s.%N); \
	  $(1) $$arguments +period_ns=$(SIM_PERIOD) > $$log 2>&1 < /dev/null; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then \
	    passed=$$((passed + 1)); printf 'PASS %-22s %6.2f s\n' "$$name" "$$seconds"; \
	  else \
	    failed=$$((failed + 1)); printf 'FAIL %-22s %6.2f s  %s\n' "$$name" "$$seconds" "$$(grep -m 1 ERROR $$log)"; \
	  fi; \
	done < $(3); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

sim: $(SIM_BINARY) $(SIM_RUNS)
	$(call sim_runs,$(SIM_BINARY),,$(SIM_RUNS))

# The four-state simulator compiles the file list on every run.
sim_four_state = $(SIM) -f $(1) --top vsc_tb --timescale 1ns/1ps --threads $(SIM_THREADS)

sim-four-state: $(SIM_DIR)/files.f $(SIM_RUNS)
	$(call sim_runs,$(call sim_four_state,$(SIM_DIR)/files.f),_simulator,$(SIM_RUNS))

# make sim-one TEST="random +seed=3"
TEST ?= workload
sim-one: $(SIM_BINARY)
	@mkdir -p $(SIM_DIR)
	echo "+test=$(TEST)" > $(SIM_DIR)/one.txt
	$(call sim_runs,$(SIM_BINARY),,$(SIM_DIR)/one.txt)

# MBIST STATUS RACE
# The slow core clock puts the core's answer to a start after the first status
# capture. Only the runs and the TAP resets after them fit the watchdog there,
# and the starts near the end of a run go in a case of their own.
# The TRST cases read MBIST_STATUS after the reset until it shows busy 0, and
# then start. At 40 ns the first read falls while the handshake is held.
# The hold cases start on each TCK around the end of the handshake hold after
# a core reset, and at 40 ns also after TRST, which at 740 ps ends before the
# instruction can be loaded again. The refused cases start twice with a pass
# open and then once after it, and the last case sends TRST two TCK after a
# start, which at 40 ns the core has not taken yet.
MBIST_STATUS_RACE_CASES := '+test=mbist_status_race' '+test=mbist_status_race +period_ns=40 +runs=3 +runs_only=1' \
  '+test=mbist_status_race +period_ns=40 +late_only=1 +late_starts=3 +late_back=7' \
  '+test=mbist_status_race +trst_only=1' '+test=mbist_status_race +period_ns=40 +trst_only=1' \
  '+test=mbist_status_race +period_ns=40 +trst_only=1 +trst_end=1' \
  '+test=mbist_status_race +hold_only=1' '+test=mbist_status_race +period_ns=40 +hold_only=1 +hold_trst=1' \
  '+test=mbist_status_race +refused_only=1 +refused_captures=4' \
  '+test=mbist_status_race +period_ns=40 +refused_only=1 +refused_captures=2' \
  '+test=mbist_status_race +period_ns=40 +trst_flight=2'
MBIST_STATUS_RACE_RUNS := $(SIM_DIR)/mbist_status_race.txt

.PHONY: mbist-status-race
$(MBIST_STATUS_RACE_RUNS): mk/sim.mk
	@mkdir -p $(SIM_DIR)
	printf '%s\n' $(MBIST_STATUS_RACE_CASES) > $@

mbist-status-race: $(SIM_BINARY) $(MBIST_STATUS_RACE_RUNS)
	$(call sim_runs,$(SIM_BINARY),,$(MBIST_STATUS_RACE_RUNS))

# BENCH AT ANOTHER SIZE
# The bench and its cases at another size, for example make sim-bins SIM_BINS=128.
# The cases are generated into the build folder, never into tests/cases.
SIM_BINS ?= 128
SIM_BINS_DIR := $(SIM_DIR)/bins$(SIM_BINS)
SIM_BINS_BINARY := $(SIM_BINS_DIR)/obj/vsc_tb
SIM_BINS_TESTS ?= alternating outstanding mbist_command_race w_occupancy flush_order late_transfer

.PHONY: sim-bins

$(SIM_BINS_DIR)/cases.done: model/make_cases.py model/vsc_model.py
	@mkdir -p $(SIM_BINS_DIR)/cases
	$(PYTHON) model/make_cases.py --bins $(SIM_BINS) --out $(SIM_BINS_DIR)/cases > $(SIM_BINS_DIR)/cases.log
	touch $@

# The bench instantiates the design at its own size, so this build uses a
# copy of the bench whose instance sets BINS.
$(SIM_BINS_DIR)/vsc_tb.sv: tb/vsc_tb.sv
	@mkdir -p $(SIM_BINS_DIR)
	sed 's/^  vsc_top dut ($$/  vsc_top #(.BINS($(SIM_BINS))) dut (/' $< > $@
	grep -q 'vsc_top #(.BINS($(SIM_BINS))) dut' $@ || { rm -f $@; exit 1; }

$(SIM_BINS_DIR)/files.f: $(SIM_DIR)/files.f
	@mkdir -p $(SIM_BINS_DIR)
	sed 's|^tb/vsc_tb.sv$$|$(SIM_BINS_DIR)/vsc_tb.sv|' $< > $@
	grep -q '^$(SIM_BINS_DIR)/vsc_tb.sv$$' $@ || { rm -f $@; exit 1; }

$(SIM_BINS_BINARY): $(SIM_BINS_DIR)/files.f $(SIM_BINS_DIR)/vsc_tb.sv $(SIM_DESIGN) $(SIM_BENCH)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -j $(SIM_THREADS) --top-module vsc_tb -Mdir $(SIM_BINS_DIR)/obj -o vsc_tb \
	  -f $(SIM_BINS_DIR)/files.f > $(SIM_BINS_DIR)/build.log 2>&1 || { grep -m 20 Error $(SIM_BINS_DIR)/build.log; exit 1; }

sim-bins: $(SIM_BINS_BINARY) $(SIM_BINS_DIR)/cases.done
	printf '+test=%s +cases=$(SIM_BINS_DIR)/cases\n' $(SIM_BINS_TESTS) > $(SIM_BINS_DIR)/runs.txt
	$(call sim_runs,$(SIM_BINS_BINARY),_bins$(SIM_BINS),$(SIM_BINS_DIR)/runs.txt)
