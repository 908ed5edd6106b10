# Smoke Test on the Synthesized Netlist

## 1 Setup

The netlist is the linked image netlist of `make synth` (passthrough_top.json
of commit 4c6aaa7 with the netlist flow files added, sha256 391d7b9f).
flow/netlist_sim.tcl reads it and writes it out as Verilog with its
hierarchy. The harness, probe and comparison are those of `tb-smoke`. The
cells are simulated by the models listed below.

| Cell | Model |
|---|---|
| LUT4, CCU2C, TRELLIS_FF, TRELLIS_DPR16X4 | yosys `ecp5/common_sim.vh` and `ccu2c_sim.vh`, read from the yosys data folder |
| EHXPLLL, IDDRX2F, ODDRX2F, CLKDIVF, ECLKSYNCB, DELAYG | tests/sim/ecp5 |
| DP16KD instantiated in the RTL (ring blocks) | tests/sim/ecp5 |
| DP16KD inferred from RTL arrays, 9 and 18 bits | tests/sim/ecp5 (strict) or DP16KD_SPOIL (spoil) |
| DP16KD inferred, 36-bit pseudo dual-port mode | two 18-bit halves of the tests/sim/ecp5 model (strict) or DP16KD_SPOIL |
| DP16KD of the host FIFOs (two clocks) | DP16KD_SPOIL |
| DCCA, reference switch LUT4 | flow/netlist_cells.v |
| tri-state buffers of the USB data bus | mapped back to conditional assignments |

The boundary probe needs core_clk, core_rst, reg_req, ab_run, ba_run,
ab_rec_valid and ba_rec_valid in the top module. The netlist keeps the
hierarchy of synthesis, so these nets connect the shell and core instances
in passthrough_top and keep their names. No keep attribute or harness change
was needed, and every report lists the releases that the probe saw.

The two transmit reference switch LUTs get a 0.75 ns output delay, the
figure that the PLL phases cancel and that the RTL simulation also uses.
Every other cell has zero delay.

## 2 Commands

    make BUILD=$B synth
    make BUILD=$B tb-netlist                       # NET_RAM=strict
    make BUILD=$B TB_JOBS=2 NET_RAM=spoil NET_CFLAGS="-CFLAGS -O1" tb-netlist
    make BUILD=$B TB_JOBS=1 NET_RAM=spoil NET_CFLAGS="-CFLAGS -O1" tb-netlist-fault

`make full` runs tb-netlist with the strict models and the planted fault
with the spoil models (tb-netlist-fault-spoil), at -O2.

## 3 Build Times

The netlist holds 18,699 LUT4, 21,050 TRELLIS_FF, 1,898 CCU2C, 313
TRELLIS_DPR16X4 and 60 DP16KD (534,408 lines of Verilog). Verilator needs
about 5 min to translate it. Most of the C++ time goes into two very large
class files, so more than two compile jobs hardly help.

| Build | Jobs | C++ options | Wall time |
|---|---|---|---|
| RTL harness (tb-smoke) | 2 | -O2 | 2.0 min |
| Netlist harness, strict | 2 | -O2 | 29.0 min |
| Netlist harness, spoil | 2 | -O2 -O1 | 15.0 min |
| Netlist harness, spoil, planted fault | 1 | -O2 -O1 | 24.1 min |

## 4 Results

With the strict RAM models tb_d0_basic stops after 2.1 us of simulated time,
before any traffic:

    FAIL TOP.passthrough_top.shell.bridge.command.buffer.0.0.low: DP16KD collision on row 0
         at 2125000 (port A write, port B read)

The read data buffer of host_command is an RTL array that is read every
cycle. Synthesis puts it into a DP16KD with port B always enabled, so each
write meets a read of the same row on the same edge. The block RAM model
treats an enabled port as a read whose data is used and stops the run. The
core register file, the statistics tables and the capture buffers are built
the same way. With the spoil models a colliding read returns inverted data
instead, so the run goes on and the comparison still fails if the data is
used.

An earlier build stopped at 1.9 us in the host command FIFO, whose ports run
on usb_clk and core_clk. The collision check of the block RAM model takes a
high CLKB at a CLKA edge as a shared clock, so it fires on two unrelated
clocks. That RAM now always gets the spoil model.

The fifteen passthrough scenarios of `tb-smoke` gave the results below with
the spoil models, 14 passing. The netlist ran two scenarios at a time and
the RTL one at a time, on the same machine. The set took 8.6 min.

| Scenario | Netlist | Harness time, netlist | Harness time, RTL |
|---|---|---|---|
| tb_d0_basic | PASS | 42 s | 5 s |
| tb_d_max | PASS | 62 s | 6 s |
| tb_step_small | PASS | 61 s | 6 s |
| tb_step_large | FAIL | 74 s | 9 s |
| tb_ramp | PASS | 61 s | 5 s |
| tb_map | PASS | 46 s | 5 s |
| tb_bip_errors | PASS | 100 s | 16 s |
| tb_marker_damage | PASS | 59 s | 8 s |
| tb_lane_outage | PASS | 50 s | 4 s |
| tb_reset_core | PASS | 45 s | 5 s |
| tb_reset_rx | PASS | 50 s | 5 s |
| tb_reset_tx_host | PASS | 49 s | 5 s |
| tb_clock_stop | PASS | 74 s | 7 s |
| tb_capture_window | PASS | 63 s | 6 s |
| tb_sched_step | PASS | 74 s | 7 s |

Every output bit of tb_step_large matched the model, and the latencies at the
pins were right. The run fails on the host bus:

    tb_step_large FAIL harness: command 16: response 0x00 tag 16, expected 0x57 tag 16

The first byte of the response to a register write came back as 0x00. That
byte passes through the host response FIFO, which is one of the RAMs that
spoil colliding reads, so a used colliding read is the likely cause. It was
not traced further.

## 5 Planted Fault

`tb-netlist-fault` flips INIT bit 0 of the LUT4 that drives gearbox input D0
of lane 0 (`group_TRELLIS_FF_Q_DI_LUT4_Z_1` in `lane_tx` with LANE 0, used by
both directions) in a copy of the netlist, and runs tb_d0_basic, which must
report wrong predicted bits. With the spoil models it did, on lane 0 of both
directions only:

    netlist_fault: $paramod\lane_tx\LANE=3'000 group_TRELLIS_FF_Q_DI_LUT4_Z_1 INIT 16'h0c3f -> 16'h0c3e
    tb_d0_basic FAIL ab lane 0: 3026 of 97475 predicted bits wrong, positions 72498..169978, first expected 1 got 0
    tb_d0_basic FAIL ba lane 0: 2903 of 97914 predicted bits wrong, positions 72086..169914, first expected 1 got 0
    tb_d0_basic fault detected as intended

The faulted harness took 24.1 min to build with one job. netlist_fault.py
fails when the module or the cell is not found exactly once, so a renamed
cell after a new synthesis stops the target instead of planting nothing.

## 6 Not Run

The strict result of section 4 comes from a harness built before the
NET_RAM switch was added, with the host FIFO RAM on a two-clock model that
behaved as DP16KD_SPOIL does now. `make tb-netlist` with NET_RAM=strict was
not run again in its final form.

The fallback image (tb_fallback_smoke) and the shell register reads of
`tb-smoke` were not run on a netlist, because only passthrough_top is
written. The collision stop of the strict models and the tb_step_large
failure are not resolved.
