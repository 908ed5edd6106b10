# ============================================================================
# stats.mk - statistics and scheduler unit checks and timing
# ============================================================================

STATS      := $(BUILD)/stats
STATS_RTL  := rtl/core/stats_sched.v rtl/core/stats_engine.v rtl/core/stats_counters.v
STATS_SEED ?= 1
STATS_FREQ ?= 133

CHECKS += stats-lint stats-unit

.PHONY: stats-lint stats-unit stats-mutants stats-model stats-ooc

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
stats-lint:
	@mkdir -p $(STATS)
	verilator --lint-only -Wall --timescale 1ns/1ps -Irtl/common --top-module stats_sched $(STATS_RTL)
	yosys -q -e '.' -p "read_verilog -sv -Irtl/common $(STATS_RTL); hierarchy -check -top stats_sched"

# ----------------------------------------------------------------------------
# Unit testbench, its planted faults and the model of the unit
# ----------------------------------------------------------------------------
stats-unit:
	@mkdir -p $(STATS)/unit
	$(PYTHON) tests/unit/stats/run_stats.py $(STATS)/unit --seeds 4
	$(PYTHON) tests/unit/stats/test_stats_model.py

# every planted fault must make the testbench fail; about four minutes
stats-mutants:
	@mkdir -p $(STATS)/mutants
	$(PYTHON) tests/unit/stats/run_stats.py --mutants $(STATS)/mutants

# ----------------------------------------------------------------------------
# Out-of-context place and route, three seeds side by side
# ----------------------------------------------------------------------------
STATS_SEEDS     ?= 1 2 3

stats-ooc:
	@mkdir -p $(STATS)/ooc
	rm -f $(STATS)/ooc/report_*.json
	yosys -q -l $(STATS)/ooc/yosys.log \
	    -p "read_verilog -sv -Irtl/common $(STATS_RTL)" \
	    -p "synth_ecp5 -nowidelut -top stats_sched -json $(STATS)/ooc/stats_sched.json" \
	    -p "tee -q -o $(STATS)/ooc/synth.stat stat -top stats_sched"
	for seed in $(STATS_SEEDS); do \
	    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	        --json $(STATS)/ooc/stats_sched.json --freq $(STATS_FREQ) --seed $$seed \
	        --report $(STATS)/ooc/report_$$seed.json --log $(STATS)/ooc/nextpnr_$$seed.log \
	        > /dev/null 2>&1 & \
	done; wait
	$(PYTHON) tests/unit/stats/ooc_summary.py --name stats-ooc --freq $(STATS_FREQ) \
	    $(foreach seed,$(STATS_SEEDS),$(STATS)/ooc/report_$(seed).json)

# ----------------------------------------------------------------------------
# Crossbar control out of context
# ----------------------------------------------------------------------------
XBAR           := $(BUILD)/xbar
XBAR_RTL       := rtl/core/xbar_ctrl.v
XBAR_FREQ      ?= 133
XBAR_SEEDS     ?= 1 2 3
XBAR_POSITIONS ?= 700

.PHONY: xbar-ooc

xbar-ooc:
	@mkdir -p $(XBAR)/ooc
	rm -f $(XBAR)/ooc/report_*.json
	yosys -q -l $(XBAR)/ooc/yosys.log \
	    -p "read_verilog -sv -Irtl/common $(XBAR_RTL)" \
	    -p "synth_ecp5 -nowidelut -top xbar_ctrl -json $(XBAR)/ooc/xbar_ctrl.json" \
	    -p "tee -q -o $(XBAR)/ooc/synth.stat stat"
	for seed in $(XBAR_SEEDS); do \
	    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	        --json $(XBAR)/ooc/xbar_ctrl.json --freq $(XBAR_FREQ) --seed $$seed \
	        --report $(XBAR)/ooc/report_$$seed.json --log $(XBAR)/ooc/nextpnr_$$seed.log \
	        > /dev/null 2>&1 & \
	done; wait
	$(PYTHON) tests/unit/stats/ooc_summary.py --name xbar-ooc --freq $(XBAR_FREQ) \
	    --stat $(XBAR)/ooc/synth.stat --positions $(XBAR_POSITIONS) \
	    $(foreach seed,$(XBAR_SEEDS),$(XBAR)/ooc/report_$(seed).json)
