# ============================================================================
# fourstate.mk - four-state start-up run of every image
# ============================================================================

FOURSTATE_OUT     := $(BUILD)/fourstate
FOURSTATE_TOPS    := passthrough_top generator_top fallback_top
FOURSTATE_JOBS    ?= 2
FOURSTATE_TIMEOUT ?= 900
FOURSTATE_TB      := tests/fourstate/tb_fourstate.v
FOURSTATE_RTL      = $(sort $(wildcard rtl/common/*.v rtl/shell/*.v rtl/core/*.v tests/sim/ecp5/*.v))

FULL += fourstate

.PHONY: fourstate fourstate-selftest $(FOURSTATE_TOPS:%=fourstate-%)

# The three images run side by side, then the planted faults.
fourstate:
	$(MAKE) --no-print-directory -j $(FOURSTATE_JOBS) $(FOURSTATE_TOPS:%=fourstate-%)
	$(MAKE) --no-print-directory fourstate-selftest
	@echo "fourstate: PASS, $(words $(FOURSTATE_TOPS)) images without unknown outputs, planted faults caught"

# ----------------------------------------------------------------------------
# One image
# ----------------------------------------------------------------------------
# The testbench is listed first, because its timescale must reach the RTL
# files that have none, and a timescale warning fails the run.
# FOURSTATE_FLAGS and FOURSTATE_SOURCES let the self-test change the run.
FOURSTATE_FLAGS   ?=
FOURSTATE_SOURCES ?= $(FOURSTATE_RTL)
FOURSTATE_RUN     ?= $(FOURSTATE_OUT)

$(FOURSTATE_TOPS:%=fourstate-%): fourstate-%:
	@rm -rf $(FOURSTATE_RUN)/$* && mkdir -p $(FOURSTATE_RUN)/$*
	printf '%s\n' $(FOURSTATE_TB) $(FOURSTATE_SOURCES) rtl/top/$*.v > $(FOURSTATE_RUN)/$*/sources.txt
	iverilog -g2012 -Irtl/common -DDEVICE=$* -s tb_fourstate $(FOURSTATE_FLAGS) -o $(FOURSTATE_RUN)/$*/run.vvp \
	    -c $(FOURSTATE_RUN)/$*/sources.txt > $(FOURSTATE_RUN)/$*/compile.log 2>&1; \
	    status=$$?; cat $(FOURSTATE_RUN)/$*/compile.log; test $$status -eq 0
	! grep -q "timescale" $(FOURSTATE_RUN)/$*/compile.log
	@start=$$(date +%s); \
	timeout $(FOURSTATE_TIMEOUT) vvp -n $(FOURSTATE_RUN)/$*/run.vvp > $(FOURSTATE_RUN)/$*/run.log 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	grep "^fourstate\|^ERROR\|^FAIL\|^PASS" $(FOURSTATE_RUN)/$*/run.log | head -40; \
	test $$status -eq 124 && echo "fourstate-$*: time-out after $(FOURSTATE_TIMEOUT) s"; \
	echo "fourstate-$*: vvp exit $$status, $$seconds s"; \
	test $$status -eq 0 && grep -q "^PASS fourstate $*$$" $(FOURSTATE_RUN)/$*/run.log \
	    && ! grep -q "^ERROR\|^FAIL" $(FOURSTATE_RUN)/$*/run.log

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# The fallback image, the quickest, runs once with the idle scrambler left
# out of its reset, which must show unknown transmit data, and once with a
# reset limit of 1 us, which must report that reset never ended.
FOURSTATE_BAD := $(FOURSTATE_OUT)/selftest

fourstate-selftest:
	@rm -rf $(FOURSTATE_BAD) && mkdir -p $(FOURSTATE_BAD)/rtl
	grep -v "^ *history <= SEED;$$" rtl/shell/idle_gen.v > $(FOURSTATE_BAD)/rtl/idle_gen.v || true
	test $$(diff rtl/shell/idle_gen.v $(FOURSTATE_BAD)/rtl/idle_gen.v | grep -c "^<") -eq 1
	! $(MAKE) --no-print-directory fourstate-fallback_top FOURSTATE_RUN=$(FOURSTATE_BAD)/scrambler \
	    FOURSTATE_SOURCES="$(filter-out rtl/shell/idle_gen.v,$(FOURSTATE_RTL)) $(FOURSTATE_BAD)/rtl/idle_gen.v" \
	    > $(FOURSTATE_BAD)/scrambler.log 2>&1
	grep "^ERROR fourstate: txb_data" $(FOURSTATE_BAD)/scrambler.log | head -1
	grep "^FAIL fourstate fallback_top" $(FOURSTATE_BAD)/scrambler.log
	! $(MAKE) --no-print-directory fourstate-fallback_top FOURSTATE_RUN=$(FOURSTATE_BAD)/limit \
	    FOURSTATE_FLAGS=-Ptb_fourstate.RESET_LIMIT_US=1.0 > $(FOURSTATE_BAD)/limit.log 2>&1
	grep "^FAIL fourstate: reset has not ended after 1.0 us" $(FOURSTATE_BAD)/limit.log
	@echo "fourstate-selftest: PASS, scrambler without reset and a 1 us reset limit both fail"
