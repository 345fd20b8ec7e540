# ECO RTL
# rtl/ stays frozen so that make still rebuilds the released database. The
# patches in eco/ are applied in name order to a copy of it.
ECO_DIR := $(BUILD)/eco
ECO_RTL := $(ECO_DIR)/rtl
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_STAMP := $(ECO_DIR)/rtl.stamp

# The stamp lists the patches applied, so that a patch taken out of eco/ also
# makes the copy again.
ECO_APPLIED := $(shell cat $(ECO_RTL_STAMP) 2>/dev/null)
ECO_CHANGED := $(filter-out $(ECO_APPLIED),$(ECO_PATCHES)) $(filter-out $(ECO_PATCHES),$(ECO_APPLIED))

.PHONY: eco-rtl eco-sim eco-patches-changed

eco-rtl: $(ECO_RTL_STAMP)

eco-patches-changed:

# A hunk that applies only with an offset or fuzz, which is what patch reports
# as succeeded at another line, fails as well, because every patch is written
# against the frozen RTL and the patches before it.
$(ECO_RTL_STAMP): $(wildcard rtl/*.sv) $(ECO_PATCHES) $(if $(strip $(ECO_CHANGED)),eco-patches-changed)
	@rm -rf $(ECO_RTL) $@
	@mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_RTL)
	@for patch in $(ECO_PATCHES); do \
	  if patch -d $(ECO_DIR) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $$patch \
	       > $(ECO_DIR)/patch.log 2>&1 && ! grep -q '^Hunk .* succeeded at' $(ECO_DIR)/patch.log; then \
	    echo "applied $$patch"; \
	  else \
	    sed 's/^/    /' $(ECO_DIR)/patch.log; \
	    echo "FAIL: $$patch does not apply cleanly to $(ECO_RTL)"; \
	    rm -rf $(ECO_RTL); exit 1; \
	  fi; \
	done
	@printf '%s\n' $(ECO_PATCHES) > $@

# ECO TESTBENCH
# The bench of design.json on the patched copy, with every run of design.json
# and the cases that only the patched RTL passes. This file is read before
# mk/sim.mk, so its lists are expanded only in the recipes.
ECO_SIM_DIR := $(ECO_DIR)/tb
ECO_SIM_DESIGN = $(patsubst rtl/%,$(ECO_RTL)/%,$(SIM_DESIGN))
ECO_SIM_SOURCES := $(wildcard tb/*.sv tb/models/*.sv)
ECO_SIM_BINARY := $(ECO_SIM_DIR)/obj/vsc_tb
ECO_SIM_RUNS := $(ECO_SIM_DIR)/runs.txt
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
ECO_SIM_CASES := '+test=mbist_status_race' '+test=mbist_status_race +period_ns=40 +runs=3 +runs_only=1' \
  '+test=mbist_status_race +period_ns=40 +late_only=1 +late_starts=3 +late_back=7' \
  '+test=mbist_status_race +trst_only=1' '+test=mbist_status_race +period_ns=40 +trst_only=1' \
  '+test=mbist_status_race +period_ns=40 +trst_only=1 +trst_end=1' \
  '+test=mbist_status_race +hold_only=1' '+test=mbist_status_race +period_ns=40 +hold_only=1 +hold_trst=1' \
  '+test=mbist_status_race +refused_only=1 +refused_captures=4' \
  '+test=mbist_status_race +period_ns=40 +refused_only=1 +refused_captures=2' \
  '+test=mbist_status_race +period_ns=40 +trst_flight=2'

$(ECO_SIM_DIR)/files.f: $(ECO_RTL_STAMP) design.json $(ECO_SIM_SOURCES)
	@mkdir -p $(ECO_SIM_DIR)
	printf '%s\n' -v $(SIM_CELLS) $(ECO_SIM_DESIGN) $(SIM_BENCH) $(SIM_MODELS) > $@

$(ECO_SIM_BINARY): $(ECO_SIM_DIR)/files.f $(ECO_SIM_SOURCES)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -j $(SIM_THREADS) --top-module vsc_tb -Mdir $(ECO_SIM_DIR)/obj -o vsc_tb -f $(ECO_SIM_DIR)/files.f \
	  > $(ECO_SIM_DIR)/build.log 2>&1 || { grep -m 20 Error $(ECO_SIM_DIR)/build.log; exit 1; }

$(ECO_SIM_RUNS): design.json mk/eco.mk
	@mkdir -p $(ECO_SIM_DIR)
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $@
	printf '%s\n' $(ECO_SIM_CASES) >> $@

# The run logs go to the ECO folder.
eco-sim: SIM_DIR := $(ECO_SIM_DIR)
eco-sim: $(ECO_SIM_BINARY) $(ECO_SIM_RUNS)
	@echo "bench on $(ECO_RTL)"
	$(call sim_runs,$(ECO_SIM_BINARY),,$(ECO_SIM_RUNS))

# The same runs in the four-state simulator.
.PHONY: eco-sim-four-state
eco-sim-four-state: SIM_DIR := $(ECO_SIM_DIR)
eco-sim-four-state: $(ECO_SIM_DIR)/files.f $(ECO_SIM_RUNS)
	@echo "four-state bench on $(ECO_RTL)"
	$(call sim_runs,$(call sim_four_state,$(ECO_SIM_DIR)/files.f),_simulator,$(ECO_SIM_RUNS))

# FROZEN RTL
# The race case on the frozen RTL of the released layouts, where it fails until
# the ECO is released. It stands in signoff/pending.
.PHONY: mbist-status-race
mbist-status-race:
	@$(MAKE) --no-print-directory sim-one TEST=mbist_status_race
