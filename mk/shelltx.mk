# ============================================================================
# shelltx.mk - lane transmitter lint, synthesis and unit tests
# ============================================================================

SHELLTX     := $(BUILD)/shelltx
SHELLTX_RTL := rtl/shell/tx_direction.v rtl/shell/tx_timebase.v rtl/shell/tx_word_fifo.v \
               rtl/shell/lane_tx.v rtl/shell/idle_gen.v
SHELLTX_SIM := tests/sim/ecp5/oddrx2f.v tests/sim/ecp5/DELAYG.v
SHELLTX_TB  := tests/unit/shelltx/tb_tx_direction.sv

CHECKS += shelltx-lint shelltx-synth shelltx-unit shelltx-verilator shelltx-mutants

.PHONY: shelltx-lint shelltx-synth shelltx-unit shelltx-verilator shelltx-mutants

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
shelltx-lint:
	@mkdir -p $(SHELLTX)/lint
	verilator --lint-only -Wall --timescale 1ns/1ps -Irtl/common --top-module tx_direction \
	    $(SHELLTX_RTL) $(SHELLTX_SIM) > $(SHELLTX)/lint/verilator.log 2>&1 \
	    || { cat $(SHELLTX)/lint/verilator.log; exit 1; }
	@echo "shelltx-lint: PASS"

# ----------------------------------------------------------------------------
# Synthesis of one direction
# ----------------------------------------------------------------------------
shelltx-synth:
	@mkdir -p $(SHELLTX)/synth
	yosys -q -l $(SHELLTX)/synth/yosys.log \
	    -p "read_verilog -sv -Irtl/common $(SHELLTX_RTL)" \
	    -p "synth_ecp5 -top tx_direction -json $(SHELLTX)/synth/tx_direction.json" \
	    -p "tee -o $(SHELLTX)/synth/stat.txt stat" > /dev/null
	@! grep -i "warning" $(SHELLTX)/synth/yosys.log | grep -v "ABC: Warning: The network is combinational"
	@grep -E "LUT4|CCU2C|DPR16X4|TRELLIS_FF|ODDRX2F|DELAYG" $(SHELLTX)/synth/stat.txt | sort -u
	@echo "shelltx-synth: PASS"

# ----------------------------------------------------------------------------
# Unit tests
# ----------------------------------------------------------------------------
# Runs: usual CLKDIVF phase, other phase, restart into the other phase from
# each, 128 restarts that step the strobe through every cycle around
# phase_ready, and fallback at an even and an odd marker period with the
# idle stream checked outside the simulator.
shelltx-unit:
	@mkdir -p $(SHELLTX)/unit
	iverilog -g2012 -Irtl/common -o $(SHELLTX)/unit/tb.vvp $(SHELLTX_TB) $(SHELLTX_RTL) $(SHELLTX_SIM)
	@status=0; \
	for run in usual:"" alt:+alt restart:+restart alt_restart:"+alt +restart" sweep:+sweep \
	           fallback:"+fallback +dump=$(SHELLTX)/unit/idle.txt" \
	           fallback_odd:"+fallback +period=129 +dump=$(SHELLTX)/unit/idle_odd.txt"; do \
	    name=$${run%%:*}; arguments=$${run#*:}; \
	    timeout 300 vvp -n $(SHELLTX)/unit/tb.vvp $$arguments > $(SHELLTX)/unit/$$name.log 2>&1; \
	    if grep -q "FAIL" $(SHELLTX)/unit/$$name.log || ! grep -q "^PASS" $(SHELLTX)/unit/$$name.log; then \
	        grep "FAIL" $(SHELLTX)/unit/$$name.log | head -20; \
	        echo "shelltx-unit: $$name FAILED"; status=1; \
	    else \
	        grep "^PASS" $(SHELLTX)/unit/$$name.log; \
	    fi; \
	done; \
	exit $$status
	$(PYTHON) tests/unit/shelltx/check_idle.py $(SHELLTX)/unit/idle.txt 128
	$(PYTHON) tests/unit/shelltx/check_idle.py $(SHELLTX)/unit/idle_odd.txt 129

# The same bench under Verilator --timing, which runs the top-level testbench
shelltx-verilator:
	@mkdir -p $(SHELLTX)/verilator
	verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    -Irtl/common --top-module tb_tx_direction -Mdir $(SHELLTX)/verilator \
	    $(SHELLTX_TB) $(SHELLTX_RTL) $(SHELLTX_SIM) > $(SHELLTX)/verilator/build.log 2>&1 \
	    || { tail -30 $(SHELLTX)/verilator/build.log; exit 1; }
	@status=0; \
	for run in usual:"" alt_restart:"+alt +restart"; do \
	    name=$${run%%:*}; arguments=$${run#*:}; \
	    timeout 300 $(SHELLTX)/verilator/Vtb_tx_direction $$arguments > $(SHELLTX)/verilator/$$name.log 2>&1; \
	    if grep -q "FAIL" $(SHELLTX)/verilator/$$name.log || ! grep -q "^PASS" $(SHELLTX)/verilator/$$name.log; then \
	        grep "FAIL" $(SHELLTX)/verilator/$$name.log | head -20; \
	        echo "shelltx-verilator: $$name FAILED"; status=1; \
	    else \
	        grep "^PASS" $(SHELLTX)/verilator/$$name.log; \
	    fi; \
	done; \
	exit $$status

shelltx-mutants:
	@mkdir -p $(SHELLTX)/mutants
	$(PYTHON) tests/unit/shelltx/mutants.py $(SHELLTX)/mutants
