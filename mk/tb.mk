# ============================================================================
# tb.mk - top-level testbench of the device images
# ============================================================================

TB_OUT     := $(BUILD)/tb
TB_JOBS    ?= 3
TB_HARNESS := tests/tb/harness.cpp tests/tb/usb_fifo.h tests/tb/loopback.h tests/tb/probe.vlt
TB_PYTHON  := tests/tb/stimulus.py tests/tb/compare.py tests/tb/run_case.py tests/tb/run_set.py tests/tb/lanes.py \
              tests/tb/check_selftest.py tests/tb/idle_stream.py tests/tb/make_ramp_status.py

TB_VERILATOR := verilator --cc --exe --build --timing --pins-inout-enables --vpi --prefix Vdevice \
                --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
                -j $(TB_JOBS) -CFLAGS -O2 -CFLAGS -I$(CURDIR)/tests/tb

# ----------------------------------------------------------------------------
# Scenario sets
# ----------------------------------------------------------------------------

TB_SMOKE := \
    tb_d0_basic \
    tb_d_max \
    tb_step_small \
    tb_step_large \
    tb_ramp \
    tb_map \
    tb_bip_errors \
    tb_marker_damage \
    tb_lane_outage \
    tb_reset_core \
    tb_reset_rx \
    tb_reset_tx_host \
    tb_clock_stop \
    tb_capture_window \
    tb_sched_step \
    tb_switch_bip \
    tb_relock_fill \
    tb_relock_fill_step \
    tb_relock_fill_dmax \
    tb_tx_restart \
    tb_xbar_pending_switch \
    tb_xbar_pending_same \
    tb_sched_clash \
    tb_ramp_status

TB_SMOKE_FALLBACK := \
    tb_fallback_smoke

TB_LONG := \
    tb_step_positions \
    tb_map_window \
    tb_bip_map_steps \
    tb_lane_outage_long \
    tb_clock_stop_dead_lane \
    tb_clock_stop_repeat \
    tb_long_frames \
    tb_full_frames \
    tb_capture_readout \
    tb_capture_rearm \
    tb_sched_map \
    tb_stats_counters


# ----------------------------------------------------------------------------
# Simulators
# ----------------------------------------------------------------------------

TB_RTL = $(wildcard rtl/common/*.v rtl/shell/*.v rtl/core/*.v tests/sim/ecp5/*.v) rtl/top/passthrough_top.v

$(TB_OUT)/rtl/harness: $(TB_RTL) $(wildcard rtl/common/*.vh) $(TB_HARNESS)
	@mkdir -p $(TB_OUT)
	rm -rf $(TB_OUT)/rtl
	$(TB_VERILATOR) --top-module passthrough_top -Irtl/common -Mdir $(TB_OUT)/rtl \
	    tests/tb/probe.vlt $(TB_RTL) tests/tb/harness.cpp -o harness > $(TB_OUT)/rtl.log 2>&1 \
	    || (tail -40 $(TB_OUT)/rtl.log; exit 1)

# The fallback image gets its own BUILD_ID, which its smoke scenario reads back.
TB_FALLBACK_RTL = $(wildcard rtl/common/*.v rtl/shell/*.v tests/sim/ecp5/*.v) rtl/core/core_fallback.v \
                  rtl/top/fallback_top.v

$(TB_OUT)/fallback/harness: $(TB_FALLBACK_RTL) $(wildcard rtl/common/*.vh) $(TB_HARNESS)
	@mkdir -p $(TB_OUT)
	rm -rf $(TB_OUT)/fallback
	$(TB_VERILATOR) --top-module fallback_top -GBUILD_ID=32\'hFA11BAC4 -CFLAGS -DTB_TOP=fallback_top \
	    -Irtl/common -Mdir $(TB_OUT)/fallback tests/tb/probe.vlt $(TB_FALLBACK_RTL) tests/tb/harness.cpp \
	    -o harness > $(TB_OUT)/fallback.log 2>&1 \
	    || (tail -40 $(TB_OUT)/fallback.log; exit 1)


# ideal-wire stand-ins that prove the comparison
TB_STANDIN_good :=
TB_STANDIN_flip := -DSTANDIN_FLIP=100000
TB_STANDIN_late := -DSTANDIN_EXTRA=1
TB_STANDIN_edge := -DSTANDIN_HALF=0.2
TB_STANDIN_rd   := -DSTANDIN_EARLY_RD
TB_STANDIN_bus  := -DSTANDIN_FIGHT

$(TB_OUT)/standin_%/harness: tests/tb/standin/passthrough_top.sv $(TB_HARNESS) mk/tb.mk
	@mkdir -p $(TB_OUT)
	rm -rf $(TB_OUT)/standin_$*
	$(TB_VERILATOR) --top-module passthrough_top $(TB_STANDIN_$*) -Mdir $(TB_OUT)/standin_$* \
	    tests/tb/standin/passthrough_top.sv tests/tb/harness.cpp -o harness > $(TB_OUT)/standin_$*.log 2>&1 \
	    || (tail -40 $(TB_OUT)/standin_$*.log; exit 1)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

.PHONY: tb-smoke tb-full tb-selftest tb-build

tb-build: $(TB_OUT)/rtl/harness $(TB_OUT)/fallback/harness

tb-smoke: $(TB_OUT)/rtl/harness $(TB_OUT)/fallback/harness $(TB_PYTHON)
	@status=0; \
	$(PYTHON) tests/tb/make_ramp_status.py --check || status=1; \
	$(PYTHON) tests/tb/run_set.py --sim $(TB_OUT)/rtl/harness --out $(TB_OUT)/smoke --jobs $(TB_JOBS) \
	    $(TB_SMOKE) || status=1; \
	$(PYTHON) tests/tb/run_set.py --sim $(TB_OUT)/fallback/harness --out $(TB_OUT)/smoke --jobs $(TB_JOBS) \
	    $(TB_SMOKE_FALLBACK) || status=1; \
	$(PYTHON) scripts/check_shell_map.py registers --harness passthrough_top=$(TB_OUT)/rtl/harness \
	    --harness fallback_top=$(TB_OUT)/fallback/harness --work $(TB_OUT)/shell_map || status=1; \
	exit $$status

tb-full: $(TB_OUT)/rtl/harness $(TB_OUT)/fallback/harness $(TB_PYTHON)
	@status=0; \
	$(PYTHON) tests/tb/run_set.py --sim $(TB_OUT)/rtl/harness --out $(TB_OUT)/full --jobs $(TB_JOBS) \
	    $(TB_SMOKE) $(TB_LONG) || status=1; \
	$(PYTHON) tests/tb/run_set.py --sim $(TB_OUT)/fallback/harness --out $(TB_OUT)/full --jobs $(TB_JOBS) \
	    $(TB_SMOKE_FALLBACK) || status=1; \
	exit $$status


# The good stand-in must pass, and each planted fault must be reported by the
# check aimed at it.
TB_FAULT_flip := predicted bits wrong
TB_FAULT_late := latency at the pins
TB_FAULT_edge := output data changes
TB_FAULT_rd   := RD\# without OE\#
TB_FAULT_bus  := driven from both sides
TB_FAULTS     := flip late edge rd bus

tb-selftest: $(TB_OUT)/standin_good/harness $(TB_FAULTS:%=$(TB_OUT)/standin_%/harness) $(TB_PYTHON)
	$(PYTHON) tests/tb/check_selftest.py
	$(PYTHON) tests/tb/run_set.py --sim $(TB_OUT)/standin_good/harness --out $(TB_OUT)/selftest/good tb_selftest \
	    "tb_selftest_stop:while the input clock was stopped"
	$(foreach fault,$(TB_FAULTS),$(PYTHON) tests/tb/run_set.py --sim $(TB_OUT)/standin_$(fault)/harness \
	    --out $(TB_OUT)/selftest/$(fault) "tb_selftest:$(TB_FAULT_$(fault))" &&) true

CHECKS += tb-selftest tb-smoke
FULL   += tb-full
