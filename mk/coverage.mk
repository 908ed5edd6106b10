# ============================================================================
# coverage.mk - RTL line coverage of the top-level testbench
# ============================================================================

COV           := $(BUILD)/coverage
COV_JOBS      ?= 3
COV_TARGET    ?= 90
COV_HOOK      := tests/unit/coverage/coverage_dump.sv tests/unit/coverage/coverage_dump.cpp
COV_HARNESS   := tests/tb/harness.cpp tests/tb/usb_fifo.h tests/tb/loopback.h tests/tb/probe.vlt $(COV_HOOK)
COV_SHELL_RTL := $(wildcard rtl/common/*.v rtl/shell/*.v tests/sim/ecp5/*.v)

# RTL without coverage points: reference models and a synchronizer in no
# image, and the structural tops
COV_OUTSIDE    := rtl/core/ring_lane.v rtl/core/ring_ram.v rtl/core/ring_shift.v rtl/core/marker_out.v \
                  rtl/common/cdc_sync_pulse.v
COV_STRUCTURAL := rtl/top/passthrough_top.v rtl/top/fallback_top.v rtl/top/generator_top.v

CHECKS += tb-coverage-selftest
FULL   += tb-coverage

.PHONY: tb-coverage tb-coverage-build tb-coverage-selftest

# ----------------------------------------------------------------------------
# Instrumented harnesses
# ----------------------------------------------------------------------------
# Same options as the harnesses of tb.mk and gen.mk, plus line coverage and a
# bound module whose final block writes RUN_DIR/coverage.dat.
COV_VERILATOR := verilator --cc --exe --build --timing --pins-inout-enables --vpi --prefix Vdevice \
                 --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
                 -j $(COV_JOBS) -CFLAGS -O2 -CFLAGS -I$(CURDIR)/tests/tb --coverage-line -Irtl/common

$(COV)/passthrough/harness: $(COV_SHELL_RTL) $(wildcard rtl/core/*.v rtl/common/*.vh) rtl/top/passthrough_top.v \
                            $(COV_HARNESS)
	@mkdir -p $(COV)
	rm -rf $(COV)/passthrough
	$(COV_VERILATOR) --top-module passthrough_top +define+COVERAGE_TOP=passthrough_top \
	    -Mdir $(COV)/passthrough tests/tb/probe.vlt $(COV_SHELL_RTL) $(wildcard rtl/core/*.v) \
	    rtl/top/passthrough_top.v $(COV_HOOK) tests/tb/harness.cpp -o harness > $(COV)/passthrough.log 2>&1 \
	    || (tail -40 $(COV)/passthrough.log; exit 1)

$(COV)/fallback/harness: $(COV_SHELL_RTL) rtl/core/core_fallback.v rtl/top/fallback_top.v \
                         $(wildcard rtl/common/*.vh) $(COV_HARNESS)
	@mkdir -p $(COV)
	rm -rf $(COV)/fallback
	$(COV_VERILATOR) --top-module fallback_top +define+COVERAGE_TOP=fallback_top -GBUILD_ID=32\'hFA11BAC4 \
	    -CFLAGS -DTB_TOP=fallback_top -Mdir $(COV)/fallback tests/tb/probe.vlt $(COV_SHELL_RTL) \
	    rtl/core/core_fallback.v rtl/top/fallback_top.v $(COV_HOOK) tests/tb/harness.cpp -o harness \
	    > $(COV)/fallback.log 2>&1 || (tail -40 $(COV)/fallback.log; exit 1)

$(COV)/generator/harness: $(COV_SHELL_RTL) $(wildcard rtl/core/*.v rtl/common/*.vh) rtl/top/generator_top.v \
                          $(COV_HARNESS)
	@mkdir -p $(COV)
	rm -rf $(COV)/generator
	$(COV_VERILATOR) --top-module generator_top +define+COVERAGE_TOP=generator_top \
	    -CFLAGS -DTB_TOP=generator_top -Mdir $(COV)/generator tests/tb/probe.vlt $(COV_SHELL_RTL) \
	    $(wildcard rtl/core/*.v) rtl/top/generator_top.v $(COV_HOOK) tests/tb/harness.cpp -o harness \
	    > $(COV)/generator.log 2>&1 || (tail -40 $(COV)/generator.log; exit 1)

COV_HARNESSES := $(COV)/passthrough/harness $(COV)/fallback/harness $(COV)/generator/harness

tb-coverage-build: $(COV_HARNESSES)

# ----------------------------------------------------------------------------
# Scenarios and report
# ----------------------------------------------------------------------------
# The scenario lists come from tb.mk, verif.mk and gen.mk. A failed scenario
# fails the target but the report is still written, so the coverage of the
# remaining runs can be read.
tb-coverage: $(COV_HARNESSES)
	@for list in "$(TB_SMOKE)" "$(TB_LONG)" "$(VERIF_TB)" "$(TB_SMOKE_FALLBACK)" "$(GEN_TB_CASES)"; do \
	    test -n "$$list" || { echo "tb-coverage: FAIL a scenario list is empty"; exit 1; }; \
	done
	@rm -rf $(COV)/runs; mkdir -p $(COV)/runs; status=0; \
	$(PYTHON) tests/tb/run_set.py --sim $(COV)/passthrough/harness --out $(COV)/runs/passthrough \
	    --jobs $(COV_JOBS) $(TB_SMOKE) $(TB_LONG) $(VERIF_TB) || status=1; \
	$(PYTHON) tests/tb/run_set.py --sim $(COV)/fallback/harness --out $(COV)/runs/fallback \
	    $(TB_SMOKE_FALLBACK) > $(COV)/runs/fallback.log 2>&1 & \
	for case in $(GEN_TB_CASES); do \
	    $(PYTHON) tests/tb/gen_loopback.py --sim $(COV)/generator/harness --out $(COV)/runs/generator/$$case \
	        tests/cases/$$case.json > $(COV)/runs/generator_$$case.log 2>&1 & \
	done; \
	wait; \
	cat $(COV)/runs/fallback.log; \
	grep -q ", 0 failed$$" $(COV)/runs/fallback.log || status=1; \
	for case in $(GEN_TB_CASES); do \
	    cat $(COV)/runs/generator_$$case.log; \
	    grep -q "^PASS $$case" $(COV)/runs/generator_$$case.log || status=1; \
	done; \
	$(PYTHON) scripts/coverage_report.py --work $(COV)/report --target $(COV_TARGET) \
	    --out $(COV)/coverage.md $(COV_OUTSIDE:%=--outside %) \
	    $(COV_STRUCTURAL:%=--structural %) \
	    $(foreach case,$(TB_SMOKE) $(TB_LONG) $(VERIF_TB),--run $(COV)/runs/passthrough/$(case)) \
	    $(foreach case,$(TB_SMOKE_FALLBACK),--run $(COV)/runs/fallback/$(case)) \
	    $(foreach case,$(GEN_TB_CASES),--run $(COV)/runs/generator/$(case)) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Self-test of the report on a small instrumented design
# ----------------------------------------------------------------------------
tb-coverage-selftest:
	$(PYTHON) tests/unit/coverage/test_coverage_report.py --work $(COV)/selftest
