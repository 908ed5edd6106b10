# ============================================================================
# capture.mk - capture unit lint, unit test and out-of-context timing
# ============================================================================

CAPTURE       := $(BUILD)/capture
CAPTURE_RTL   := rtl/core/capture_unit.v
CAPTURE_TB    := tests/unit/capture/tb_capture_unit.sv
CAPTURE_FREQ  ?= 133

CHECKS += capture-lint capture-unit

.PHONY: capture-lint capture-unit capture-ooc

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
capture-lint:
	@mkdir -p $(CAPTURE)
	verilator --lint-only -Wall --timescale 1ns/1ps -Irtl/common --top-module capture_unit $(CAPTURE_RTL)
	@echo "capture-lint: PASS"

# ----------------------------------------------------------------------------
# Unit test, at the input side's present event latency and at a longer one
# ----------------------------------------------------------------------------
capture-unit:
	@mkdir -p $(CAPTURE)/unit
	rm -rf $(CAPTURE)/unit/obj
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    --top-module tb_capture_unit -Mdir $(CAPTURE)/unit/obj -o tb_capture_unit \
	    $(CAPTURE_TB) $(CAPTURE_RTL) > $(CAPTURE)/unit/build.log 2>&1 \
	    || { tail -30 $(CAPTURE)/unit/build.log; exit 1; }
	$(PYTHON) tests/unit/capture/run_capture.py $(CAPTURE)/unit/obj/tb_capture_unit 2 9

# ----------------------------------------------------------------------------
# Out-of-context place and route of one unit, three seeds side by side
# ----------------------------------------------------------------------------
CAPTURE_SEEDS     ?= 1 2 3
CAPTURE_POSITIONS ?= 950

capture-ooc:
	@mkdir -p $(CAPTURE)/ooc
	rm -f $(CAPTURE)/ooc/report_*.json
	yosys -q -l $(CAPTURE)/ooc/yosys.log \
	    -p "read_verilog -sv -Irtl/common $(CAPTURE_RTL)" \
	    -p "synth_ecp5 -nowidelut -top capture_unit -json $(CAPTURE)/ooc/capture_unit.json" \
	    -p "tee -q -o $(CAPTURE)/ooc/stat.txt stat"
	for seed in $(CAPTURE_SEEDS); do \
	    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	        --json $(CAPTURE)/ooc/capture_unit.json --freq $(CAPTURE_FREQ) --seed $$seed \
	        --report $(CAPTURE)/ooc/report_$$seed.json --log $(CAPTURE)/ooc/nextpnr_$$seed.log \
	        > /dev/null 2>&1 & \
	done; wait
	$(PYTHON) tests/unit/stats/ooc_summary.py --name capture-ooc --freq $(CAPTURE_FREQ) \
	    --stat $(CAPTURE)/ooc/stat.txt --positions $(CAPTURE_POSITIONS) --ebr 16 \
	    $(foreach seed,$(CAPTURE_SEEDS),$(CAPTURE)/ooc/report_$(seed).json)

# ----------------------------------------------------------------------------
# Core targets that read the passthrough core, which instantiates the unit
# ----------------------------------------------------------------------------
core-lint core-synth: CORE_RTL += $(CAPTURE_RTL)
