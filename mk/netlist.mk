# ============================================================================
# netlist.mk - top-level testbench on the synthesized netlist
# ============================================================================

# strict stops at a block RAM collision, spoil inverts the colliding read
NET_RAM   ?= strict
NET_OUT   := $(BUILD)/netlist/$(NET_RAM)
NET_STAGE  = $(PYTHON) scripts/stage.py --stamp-dir $(NET_OUT)/stamps
NET_JSON   = $(BUILD)/flow/synth/passthrough_top.json

# yosys cell models are read where yosys keeps them, never copied
NET_CELLS  = $(shell yosys-config --datdir)/ecp5
NET_MODELS = $(NET_CELLS)/common_sim.vh $(NET_CELLS)/ccu2c_sim.vh flow/netlist_cells.v \
             $(sort $(wildcard tests/sim/ecp5/*.v))

NET_SMOKE  ?= $(TB_SMOKE)
NET_CFLAGS ?=

# planted fault: gearbox bit D0 of lane 0 in every transmit direction
NET_FAULT_MODULE := \$$paramod\lane_tx\LANE=3'000
NET_FAULT_CELL   := group_TRELLIS_FF_Q_DI_LUT4_Z_1
NET_FAULT_BIT    := 0

FULL += tb-netlist tb-netlist-fault-spoil

.PHONY: tb-netlist tb-netlist-fault tb-netlist-fault-spoil net-netlist net-harness net-fault-harness

# ----------------------------------------------------------------------------
# Simulation netlist
# ----------------------------------------------------------------------------
net-netlist: $(FLOW)/synth/passthrough_top.stage
	@mkdir -p $(NET_OUT)
	$(NET_STAGE) netlist-passthrough_top \
	    --inputs $(NET_JSON) flow/netlist_sim.tcl \
	    --tools yosys \
	    --outputs $(NET_OUT)/passthrough_top.v \
	    -- env NETLIST_TOP=passthrough_top NETLIST_JSON=$(NET_JSON) NETLIST_OUT=$(NET_OUT) NETLIST_RAM=$(NET_RAM) \
	    yosys -q -l $(NET_OUT)/netlist.log -c flow/netlist_sim.tcl

# ----------------------------------------------------------------------------
# Harness builds
# ----------------------------------------------------------------------------
# $(1) stage name, $(2) build folder, $(3) netlist
define net_verilate
$(NET_STAGE) $(1) \
    --inputs $(3) $(NET_MODELS) $(TB_HARNESS) \
    --tools verilator \
    --outputs $(2)/harness \
    -- sh -c "rm -rf $(2) && mkdir -p $(2) && \
    $(TB_VERILATOR) $(NET_CFLAGS) --timescale 1ns/1ps -DNO_INCLUDES -I$(NET_CELLS) --top-module passthrough_top \
        -Mdir $(2) tests/tb/probe.vlt $(3) $(NET_MODELS) tests/tb/harness.cpp -o harness \
        > $(2).log 2>&1 || { tail -40 $(2).log; exit 1; }"
endef

net-harness: net-netlist
	$(call net_verilate,verilate-netlist,$(NET_OUT)/obj,$(NET_OUT)/passthrough_top.v)

net-fault-harness: net-netlist
	@mkdir -p $(NET_OUT)/fault
	$(PYTHON) scripts/netlist_fault.py $(NET_OUT)/passthrough_top.v $(NET_OUT)/fault/passthrough_top.v \
	    --module "$(NET_FAULT_MODULE)" --cell $(NET_FAULT_CELL) --bit $(NET_FAULT_BIT)
	$(call net_verilate,verilate-fault,$(NET_OUT)/fault/obj,$(NET_OUT)/fault/passthrough_top.v)

# ----------------------------------------------------------------------------
# Scenarios
# ----------------------------------------------------------------------------
tb-netlist: net-harness $(TB_PYTHON)
	$(PYTHON) tests/tb/run_set.py --sim $(NET_OUT)/obj/harness --out $(NET_OUT)/smoke --jobs $(TB_JOBS) \
	    $(NET_SMOKE)

# The flipped INIT bit must show up as wrong output bits.
tb-netlist-fault: net-fault-harness $(TB_PYTHON)
	$(PYTHON) tests/tb/run_set.py --sim $(NET_OUT)/fault/obj/harness --out $(NET_OUT)/fault/run \
	    "tb_d0_basic:predicted bits wrong"

# The strict models stop the run before the faulted lane carries data.
tb-netlist-fault-spoil:
	$(MAKE) --no-print-directory NET_RAM=spoil tb-netlist-fault
