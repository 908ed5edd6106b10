# ============================================================================
# core.mk - core lint, synthesis and unit tests
# ============================================================================

CORE       := $(BUILD)/core
CORE_RTL   := rtl/core/marker_in.v rtl/core/marker_out.v rtl/core/marker_engine_out.v \
              rtl/core/xbar_ctrl.v rtl/core/core_regs.v rtl/core/core_direction.v \
              rtl/core/core_passthrough.v rtl/core/core_fallback.v \
              rtl/core/stats_sched.v rtl/core/stats_engine.v rtl/core/stats_counters.v \
              rtl/core/reset_copy.v
CORE_RING  := rtl/core/ring_engine.v rtl/core/ring_control.v rtl/core/ring_switch.v \
              rtl/core/ring_mem.v rtl/core/ring_shifter.v rtl/core/ring_div66.v \
              tests/sim/ecp5/dp16kd.v
CORE_TESTS := tb_marker_in tb_marker_out tb_xbar_ctrl tb_core_regs tb_core_direction tb_core_tops

# core-synth repeats what the image synthesis checks, so it runs on demand
CHECKS += core-lint core-unit core-mutants

.PHONY: core-lint core-synth core-unit core-mutants core-regs-ooc

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
core-lint:
	@mkdir -p $(CORE)/lint
	@status=0; \
	for top in core_passthrough core_fallback; do \
	    verilator --lint-only -Wall --timescale 1ns/1ps -Irtl/common --top-module $$top \
	        $(CORE_RTL) $(CORE_RING) > $(CORE)/lint/$$top.log 2>&1 \
	        || { cat $(CORE)/lint/$$top.log; status=1; }; \
	done; \
	exit $$status
	@echo "core-lint: PASS"

# ----------------------------------------------------------------------------
# Synthesis of both core tops, as the image flow runs it
# ----------------------------------------------------------------------------
core-synth:
	@mkdir -p $(CORE)/synth
	@for top in core_passthrough core_fallback; do \
	    yosys -q -l $(CORE)/synth/$$top.log \
	        -p "read_verilog -sv -Irtl/common $(CORE_RTL) $(filter-out tests/%,$(CORE_RING))" \
	        -p "synth_ecp5 -nowidelut -noflatten -top $$top" \
	        -p "tee -o $(CORE)/synth/$$top.stat stat" > /dev/null || exit 1; \
	    if grep -i "warning" $(CORE)/synth/$$top.log | grep -v "ABC: Warning: The network is combinational" \
	                                                 | grep -v "ABC: Warning: AIG with boxes"; then \
	        echo "core-synth: $$top has synthesis warnings"; exit 1; \
	    fi; \
	    grep -E "LUT4|CCU2C|TRELLIS_FF|DP16KD" $(CORE)/synth/$$top.stat | tail -4; \
	done
	@echo "core-synth: PASS"

# ----------------------------------------------------------------------------
# Unit tests (Verilator, self-checking, each prints one PASS line)
# ----------------------------------------------------------------------------
core-unit:
	@mkdir -p $(CORE)/unit
	$(PYTHON) tests/unit/core/run_unit.py $(CORE)/unit $(CORE_TESTS)

# Broken copies of the core must each be caught by the unit tests.
core-mutants:
	@mkdir -p $(CORE)/mutants
	$(PYTHON) tests/unit/core/run_unit.py --mutants $(CORE)/mutants

# ----------------------------------------------------------------------------
# Out-of-context place and route of the register map, seeds side by side
# ----------------------------------------------------------------------------
REGS_FREQ  ?= 133
REGS_SEEDS ?= 1 2 3

core-regs-ooc:
	@mkdir -p $(CORE)/regs_ooc
	TMPDIR=/tmp yosys -q -l $(CORE)/regs_ooc/yosys.log \
	    -p "read_verilog -sv -Irtl/common rtl/core/core_regs.v" \
	    -p "synth_ecp5 -nowidelut -top core_regs -json $(CORE)/regs_ooc/core_regs.json" \
	    -p "tee -q -o $(CORE)/regs_ooc/core_regs.stat stat"
	@grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD)$$" $(CORE)/regs_ooc/core_regs.stat
	rm -f $(CORE)/regs_ooc/seed_*.log $(CORE)/regs_ooc/seed_*.json
	for seed in $(REGS_SEEDS); do \
	    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	        --json $(CORE)/regs_ooc/core_regs.json --freq $(REGS_FREQ) --seed $$seed \
	        --report $(CORE)/regs_ooc/seed_$$seed.json \
	        --log $(CORE)/regs_ooc/seed_$$seed.log > /dev/null 2>&1 & \
	done; wait
	$(PYTHON) flow/ooc/ooc_summary.py --freq $(REGS_FREQ) \
	    $(foreach seed,$(REGS_SEEDS),$(CORE)/regs_ooc/seed_$(seed))
