# ============================================================================
# verif.mk - core cases, top-level scenarios and their fault checks
# ============================================================================

VERIF      := $(BUILD)/verif
VERIF_CORE := $(PYTHON) tests/unit/core/run_verif.py

VERIF_TB := \
    tb_relock_dmax \
    tb_period_change \
    tb_step_across_relocks \
    tb_first_access \
    tb_step_same_word \
    tb_ramp_all_lanes \
    tb_map_repeat \
    tb_reset_core_busy

CHECKS += verif-unit verif-deadline verif-relock-split verif-arm-window verif-held-write verif-tb

.PHONY: verif-unit verif-deadline verif-relock-split verif-arm-window verif-held-write verif-tb \
        verif-faults

# ----------------------------------------------------------------------------
# Core direction cases (Verilator, checked against the stated rules)
# ----------------------------------------------------------------------------
# The self-test runs stall1, relock60k, queue17, queue_cross, idle_period,
# give_up (66,000 slots) and switch_bip7, which must pass, and then checks each
# against its broken references. map_pending and map_pending_mapped arm a map
# while a lane at D = 60,000 still completes the switch of the map before.
verif-unit:
	@mkdir -p $(VERIF)/unit
	$(VERIF_CORE) --selftest $(VERIF)/unit
	$(VERIF_CORE) $(VERIF)/unit first_access map_pending map_pending_mapped

# Record stalls of 4 and 16 slots exceed the 24-cycle budget of the
# Specification, section 3.3, so these miss until the budget changes.
verif-deadline:
	@mkdir -p $(VERIF)/deadline
	$(VERIF_CORE) $(VERIF)/deadline stall4 stall16

verif-relock-split:
	@mkdir -p $(VERIF)/relock
	$(VERIF_CORE) $(VERIF)/relock relock60k_split

verif-arm-window:
	@mkdir -p $(VERIF)/arm
	$(VERIF_CORE) $(VERIF)/arm arm_sweep arm_sweep_map

verif-held-write:
	@mkdir -p $(VERIF)/held
	$(VERIF_CORE) $(VERIF)/held held_write

# planted RTL faults in copies, run by hand when the RTL they name changes
verif-faults:
	@mkdir -p $(VERIF)/faults
	$(VERIF_CORE) --faults $(VERIF)/faults

# ----------------------------------------------------------------------------
# Top-level scenarios against the model, then broken model copies
# ----------------------------------------------------------------------------
# The harness is built in its own folder, because tb-smoke rebuilds
# $(TB_OUT)/rtl in a separate make process at the same time.
$(VERIF)/tb/harness: $(TB_RTL) $(wildcard rtl/common/*.vh) $(TB_HARNESS)
	@mkdir -p $(VERIF)/tb
	rm -rf $(VERIF)/tb/obj
	$(TB_VERILATOR) --top-module passthrough_top -Irtl/common -Mdir $(VERIF)/tb/obj \
	    tests/tb/probe.vlt $(TB_RTL) tests/tb/harness.cpp -o harness > $(VERIF)/tb/build.log 2>&1 \
	    || (tail -40 $(VERIF)/tb/build.log; exit 1)
	cp $(VERIF)/tb/obj/harness $@

verif-tb: $(VERIF)/tb/harness $(TB_PYTHON)
	$(PYTHON) tests/tb/run_set.py --sim $(VERIF)/tb/harness --out $(VERIF)/tb/runs --jobs 2 $(VERIF_TB)
	$(PYTHON) tests/unit/core/model_faults.py $(VERIF)/tb/runs $(VERIF)/tb/model_faults
