# ============================================================================
# flow.mk - lint, synthesis, pack, place and route, constraint check
# ============================================================================

FLOW       := $(BUILD)/flow
FLOW_STAGE  = $(PYTHON) scripts/stage.py --stamp-dir $(FLOW)/stamps
FLOW_TOPS  := passthrough_top fallback_top generator_top
SEED       ?= 1

FLOW_SHELL_RTL := $(sort $(wildcard rtl/common/*.v rtl/common/*.vh rtl/shell/*.v))
FLOW_CORE_RTL  := $(sort $(wildcard rtl/common/*.v rtl/common/*.vh rtl/core/*.v))
FLOW_MODELS    := $(sort $(wildcard tests/sim/ecp5/*.v))
FLOW_LPF       := constraints/passthrough.lpf

# build identity from the commit, zero outside a repository unless the
# environment gives it (an export of a commit)
ifndef FLOW_BUILD_ID
FLOW_BUILD_ID := $(shell git rev-parse --short=8 HEAD 2>/dev/null || echo 00000000)
endif
export FLOW_BUILD_ID

CHECKS += lint synth pack constraints-check flow-selftest planted-bugs
FULL   += full-pnr-seeds

.PHONY: lint synth pack constraints-check flow-selftest planted-bugs full-pnr full-pnr-seeds flow-shell

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
lint:
	@mkdir -p $(FLOW)/lint
	@for top in $(FLOW_TOPS); do \
	    echo "lint: $$top"; \
	    verilator --lint-only -Wall --timescale 1ns/1ps -Irtl/common --top-module $$top \
	        $(sort $(filter %.v,$(FLOW_SHELL_RTL) $(FLOW_CORE_RTL))) rtl/top/$$top.v $(FLOW_MODELS) \
	        > $(FLOW)/lint/$$top.log 2>&1 \
	        || { cat $(FLOW)/lint/$$top.log; exit 1; }; \
	done
	@echo "lint: PASS"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
flow-shell:
	@mkdir -p $(FLOW)/synth
	$(FLOW_STAGE) synth-shell \
	    --inputs $(FLOW_SHELL_RTL) flow/synth_shell.tcl \
	    --tools yosys \
	    --outputs $(FLOW)/synth/shell.json \
	    -- env FLOW_OUT=$(FLOW)/synth yosys -q -l $(FLOW)/synth/shell.log -c flow/synth_shell.tcl

# image netlist, shell link and per-unit report
define flow_image
$(FLOW)/synth/$(1).stage: flow-shell
	$(FLOW_STAGE) synth-$(1) \
	    --inputs $(FLOW)/synth/shell.json $(FLOW_CORE_RTL) rtl/top/$(1).v flow/synth_image.tcl \
	    --env FLOW_BUILD_ID --tools yosys \
	    --outputs $(FLOW)/synth/$(1)_core.json \
	    -- env FLOW_TOP=$(1) FLOW_OUT=$(FLOW)/synth \
	    yosys -q -l $(FLOW)/synth/$(1).log -c flow/synth_image.tcl
	$(FLOW_STAGE) link-$(1) \
	    --inputs $(FLOW)/synth/shell.json $(FLOW)/synth/$(1)_core.json \
	        scripts/link_netlist.py scripts/flow_report.py flow/unit_budget.csv \
	    --outputs $(FLOW)/synth/$(1).json $(FLOW)/synth/$(1)_utilisation.txt \
	    -- sh -c "$(PYTHON) scripts/link_netlist.py $(FLOW)/synth/shell.json \
	        $(FLOW)/synth/$(1)_core.json $(FLOW)/synth/$(1).json && \
	        $(PYTHON) scripts/flow_report.py utilisation $(FLOW)/synth/$(1).json $(1) \
	        $(FLOW)/synth/$(1)_utilisation.txt"
.PHONY: $(FLOW)/synth/$(1).stage
endef
$(foreach top,$(FLOW_TOPS),$(eval $(call flow_image,$(top))))

synth: $(foreach top,$(FLOW_TOPS),$(FLOW)/synth/$(top).stage)
	@for top in $(FLOW_TOPS); do head -8 $(FLOW)/synth/$${top}_utilisation.txt; done
	@if grep -H "Latch inferred" $(FLOW)/synth/shell.log $(FLOW_TOPS:%=$(FLOW)/synth/%.log); then \
	    echo "synth: FAIL, latches inferred"; exit 1; fi
	$(PYTHON) scripts/flow_report.py fit $(FLOW_TOPS:%=$(FLOW)/synth/%_utilisation.json)

# ----------------------------------------------------------------------------
# Pack
# ----------------------------------------------------------------------------
pack: $(FLOW)/synth/passthrough_top.stage
	@mkdir -p $(FLOW)/pack
	$(FLOW_STAGE) pack-passthrough_top \
	    --inputs $(FLOW)/synth/passthrough_top.json $(FLOW_LPF) flow/pack.sh \
	    --tools nextpnr-ecp5 \
	    --outputs $(FLOW)/pack/packed.json $(FLOW)/pack/pack.log \
	    -- sh flow/pack.sh $(FLOW)/synth/passthrough_top.json $(FLOW)/pack
	$(PYTHON) scripts/flow_report.py pack --lpf $(FLOW_LPF) \
	    --log $(FLOW)/pack/pack.log --packed $(FLOW)/pack/packed.json

# ----------------------------------------------------------------------------
# Constraint check
# ----------------------------------------------------------------------------
constraints-check:
	$(PYTHON) scripts/check_constraints.py
	$(PYTHON) scripts/pinplan.py --check
	$(PYTHON) scripts/test_check_constraints.py --work $(FLOW)/check_tests

# ----------------------------------------------------------------------------
# Report checks on made-up figures
# ----------------------------------------------------------------------------
flow-selftest:
	$(PYTHON) scripts/test_check_timebase.py --work $(FLOW)/selftest/timebase
	$(PYTHON) tests/unit/sdf_paths/test_sdf_paths.py --work $(FLOW)/selftest/sdf_paths
	$(PYTHON) scripts/test_flow_reports.py --work $(FLOW)/selftest/reports
	$(PYTHON) scripts/test_run_checks.py --work $(FLOW)/selftest/run_checks

# ----------------------------------------------------------------------------
# Planted bugs
# ----------------------------------------------------------------------------
# Every active bug of the table is planted in its own copy of the design and
# must make its check fail there.
planted-bugs:
	$(PYTHON) scripts/plant_bugs.py run --work $(FLOW)/bugs

# ----------------------------------------------------------------------------
# Place and route on the real device
# ----------------------------------------------------------------------------
# Place, route and pack one image, then check the routed result and write its
# record: $(1) image, $(2) place and route folder, $(3) record name under
# runs/. Every check runs even after a failed place and route or a failed
# check, so that the record lists every result, and the target then fails.
define flow_pnr_image
@mkdir -p $(2) runs
@pnr=0; \
$(FLOW_STAGE) pnr-$(1)-seed$(SEED) \
    --inputs $(FLOW)/synth/$(1).json $(FLOW_LPF) flow/pnr.sh flow/timebase_delays.py scripts/flow_report.py \
        $(wildcard constraints/shell_lock.py constraints/shell_routes.py) \
    --env SHELL_LOCK SHELL_ROUTES --tools nextpnr-ecp5 ecppack \
    --outputs $(2)/report.json $(2)/routed.json $(2)/image.bit $(2)/timebase_delays.json $(2)/routed.sdf \
    -- sh flow/pnr.sh $(FLOW)/synth/$(1).json $(2) $(SEED) \
    || pnr=$$?; \
status=$$pnr; \
$(PYTHON) scripts/check_timebase.py $(2)/timebase_delays.json || status=1; \
$(PYTHON) scripts/check_crossings.py --sdf $(2)/routed.sdf --report $(2)/report.json \
    > runs/$(3)_crossings.txt \
    || { tail -3 runs/$(3)_crossings.txt; status=1; }; \
$(PYTHON) scripts/sdf_paths.py --sdf $(2)/routed.sdf --report $(2)/report.json \
    --clock core_clk --period 10 --slack 0.5 --paths 3 > runs/$(3)_core_paths.txt \
    || { tail -3 runs/$(3)_core_paths.txt; status=1; }; \
$(PYTHON) scripts/draw_placement.py $(2)/routed.json runs/$(3).png || status=1; \
$(PYTHON) scripts/run_record.py --image $(1) --seed $(SEED) --pnr-status $$pnr \
    --stamp $(FLOW)/stamps/pnr-$(1)-seed$(SEED).sha256 \
    --pnr-dir $(2) --synth-dir $(FLOW)/synth --lpf $(FLOW_LPF) \
    --crossings runs/$(3)_crossings.txt --core-paths runs/$(3)_core_paths.txt \
    --output runs/$(3).md \
    || status=1; \
exit $$status
endef

FLOW_PNR = $(FLOW)/pnr/seed$(SEED)

full-pnr: $(FLOW)/synth/passthrough_top.stage
	$(call flow_pnr_image,passthrough_top,$(FLOW_PNR),passthrough_seed$(SEED))

# committed seed and three others
FLOW_SEEDS     ?= 1 2 3 4
FLOW_SEED_JOBS ?= 2

full-pnr-seeds:
	@mkdir -p $(FLOW)
	@status=0; \
	printf '%s\n' $(FLOW_SEEDS) | xargs -P $(FLOW_SEED_JOBS) -I{} $(MAKE) --no-print-directory full-pnr SEED={} \
	    > $(FLOW)/full_pnr_seeds.log 2>&1 || status=1; \
	grep -h "^run_record:" $(FLOW)/full_pnr_seeds.log; \
	exit $$status

# ----------------------------------------------------------------------------
# Time-base link alone, outside CI
# ----------------------------------------------------------------------------
# The link is checked cycle by cycle against its model, then placed and
# routed on three seeds side by side with the receive time base that feeds it.
TIMEBASE_OOC       := $(FLOW)/timebase_ooc
TIMEBASE_OOC_RTL   ?= rtl/shell/timebase_link.v
TIMEBASE_OOC_FREQ  ?= 167
TIMEBASE_OOC_SEEDS ?= 1 2 3

.PHONY: timebase-ooc

timebase-ooc:
	@mkdir -p $(TIMEBASE_OOC)
	sh tests/unit/timebase/run_bench.sh $(TIMEBASE_OOC)/bench
	yosys -q -l $(TIMEBASE_OOC)/yosys.log \
	    -p "read_verilog -sv $(TIMEBASE_OOC_RTL) flow/ooc/timebase_ooc.v" \
	    -p "synth_ecp5 -nowidelut -top timebase_ooc -json $(TIMEBASE_OOC)/timebase_ooc.json"
	@for seed in $(TIMEBASE_OOC_SEEDS); do \
	    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
	        --json $(TIMEBASE_OOC)/timebase_ooc.json --freq $(TIMEBASE_OOC_FREQ) \
	        --seed $$seed --placer static --report $(TIMEBASE_OOC)/seed$$seed.json \
	        --log $(TIMEBASE_OOC)/seed$$seed.log --quiet & \
	done; wait
	$(PYTHON) flow/ooc/ooc_summary.py --freq $(TIMEBASE_OOC_FREQ) \
	    $(addprefix $(TIMEBASE_OOC)/seed,$(TIMEBASE_OOC_SEEDS))
