# Line Coverage of the Top-Level Testbench

## 1 Run

The run was made on commit 29eef2a, using Verilator 5.046 on 3 cores:

    make BUILD=<build folder> tb-coverage

All 46 scenarios passed. The harnesses were
built beforehand (about 1.7 min each).

Each image gets its own instrumented harness, built with `--coverage-line` and otherwise the
options of the normal testbench builds, which are left untouched. The harness source is not
changed. A small module is bound into the top of each image, and its final block writes the
coverage data of the run into the run folder (`coverage.dat`). `verilator_coverage` merges the
46 files and converts them to lcov lines. A line counts when `verilator_coverage` gives it a
count, and it is covered when the merged count is above zero. The counts of all instances and
of all three images are summed per source line, so a shell line is covered when any image
reaches it.

## 2 Scenarios

The scenarios below ran, each on the harness of its image.

| Harness | Scenarios | Count |
|---|---|---:|
| passthrough | tb-full set (23 smoke and 12 long scenarios) | 35 |
| passthrough | verif-tb set | 8 |
| fallback | tb_fallback_smoke | 1 |
| generator | tb_gen_loopback, tb_gen_resets (the gen-tb set) | 2 |



## 3 Results

The merged coverage of every counted RTL file is listed below.

| File | Lines | Covered | Coverage |
|---|---:|---:|---:|
| rtl/common/cdc_async_fifo.v | 32 | 32 | 100.0 % |
| rtl/common/cdc_reset_sync.v | 4 | 4 | 100.0 % |
| rtl/common/cdc_sync_bit.v | 4 | 4 | 100.0 % |
| rtl/core/capture_unit.v | 223 | 202 | 90.6 % |
| rtl/core/core_direction.v | 55 | 55 | 100.0 % |
| rtl/core/core_fallback.v | 11 | 11 | 100.0 % |
| rtl/core/core_generator.v | 16 | 16 | 100.0 % |
| rtl/core/core_passthrough.v | 15 | 15 | 100.0 % |
| rtl/core/core_regs.v | 444 | 434 | 97.7 % |
| rtl/core/gen_skew.v | 69 | 67 | 97.1 % |
| rtl/core/gen_source.v | 71 | 71 | 100.0 % |
| rtl/core/marker_engine_out.v | 241 | 238 | 98.8 % |
| rtl/core/marker_in.v | 101 | 101 | 100.0 % |
| rtl/core/reset_copy.v | 2 | 2 | 100.0 % |
| rtl/core/ring_control.v | 64 | 58 | 90.6 % |
| rtl/core/ring_div66.v | 13 | 13 | 100.0 % |
| rtl/core/ring_engine.v | 655 | 652 | 99.5 % |
| rtl/core/ring_mem.v | 1 | 1 | 100.0 % |
| rtl/core/ring_shifter.v | 19 | 19 | 100.0 % |
| rtl/core/ring_switch.v | 79 | 78 | 98.7 % |
| rtl/core/stats_counters.v | 135 | 135 | 100.0 % |
| rtl/core/stats_engine.v | 49 | 47 | 95.9 % |
| rtl/core/stats_sched.v | 179 | 170 | 95.0 % |
| rtl/core/xbar_ctrl.v | 143 | 133 | 93.0 % |
| rtl/shell/clocking.v | 2 | 2 | 100.0 % |
| rtl/shell/host_async_fifo.v | 41 | 41 | 100.0 % |
| rtl/shell/host_bridge.v | 32 | 31 | 96.9 % |
| rtl/shell/host_command.v | 96 | 96 | 100.0 % |
| rtl/shell/host_usb_port.v | 59 | 59 | 100.0 % |
| rtl/shell/idle_gen.v | 38 | 38 | 100.0 % |
| rtl/shell/lane_rx.v | 74 | 74 | 100.0 % |
| rtl/shell/lane_tx.v | 41 | 41 | 100.0 % |
| rtl/shell/rx_direction.v | 60 | 60 | 100.0 % |
| rtl/shell/shell.v | 31 | 31 | 100.0 % |
| rtl/shell/shell_regs.v | 107 | 97 | 90.7 % |
| rtl/shell/supervisor.v | 146 | 122 | 83.6 % |
| rtl/shell/timebase_link.v | 34 | 34 | 100.0 % |
| rtl/shell/tx_direction.v | 7 | 7 | 100.0 % |
| rtl/shell/tx_timebase.v | 93 | 93 | 100.0 % |
| rtl/shell/tx_word_fifo.v | 43 | 43 | 100.0 % |
| Total | 3,529 | 3,427 | 97.1 % |

The total of 97.1 % meets the target of 90 %. No line was excluded from the count.

## 4 Lowest Coverage

The uncovered lines of the files with the lowest figures are described below.

**rtl/shell/supervisor.v (83.6 %, 24 lines).** The transmit sequencer is only driven along its
normal path and by lock loss while running. Its exits from the interim states are never
taken: a TX domain reset while moving to the local reference or in fallback, loss of lock or
input while waiting for lock, moving to the receive clock or waiting for the time-base load,
a late lock retry, and the recovery from an unknown state.

**rtl/core/capture_unit.v (90.6 %, 21 lines).** No capture window is ended by an input clock
stop or a resync. The stop trigger (enable bit 2), the restart of the fill and the cut of the
post-trigger part all stay untested, as do a manual trigger written while armed, the abort of
an armed window and the setting and clearing of the pairing error.

**rtl/core/ring_control.v (90.6 %, 6 lines).** An abort of a step or ramp in progress
(`change_abort`) never reaches the ring, so the return of the change sequencer to idle is
not exercised.

**rtl/shell/shell_regs.v (90.7 %, 10 lines).** No core access is made while the core domain
is held in reset, none is in flight when the core reset arrives (the drain), and none times
out, so status IN_RESET from the shell and TIMEOUT are never answered. An unknown write in
the shell block (`default`) is never made.

**rtl/core/xbar_ctrl.v (93.0 %, 10 lines).** A map is never dropped because a lane switch
lost its source (cause UNLOCKED), and a map is never armed while the previous one is still
pending, so `busy_refused` is never set.

**rtl/core/stats_sched.v (95.0 %, 9 lines).** The status flags are never cleared by a write,
no start is refused and no write is ignored while the table runs, the override counter is
never cleared by a write, the position register is never read, and the upper word of a
counter is never read without its lower word first.

**rtl/core/gen_skew.v (97.1 %, 2 lines).** The generator scenarios read SKEW but never
SKEW_COUNT or MARKER_POS. On commit 5c5187d the two lines counted as covered only because the
aux address then followed every register access.

**rtl/core/core_regs.v (97.7 %, 10 lines).** A change abort is never written, the auxiliary
read error is never returned, and the clear-on-write of the fill and marker tallies and of
the output flags is never used.

## 5 Files Not Counted

The RTL files below carry no coverage point and are left out of the count. The report fails
if one of them gains a point or if another RTL file has none.

| File | Reason |
|---|---|
| rtl/core/ring_lane.v, ring_ram.v, ring_shift.v, marker_out.v | reference models for unit tests, in no image |
| rtl/common/cdc_sync_pulse.v | instantiated by no image |
| rtl/top/passthrough_top.v, fallback_top.v, generator_top.v | structural, no procedural code |

Code under `ifdef SYNTHESIS` (the DCCA, LUT4 and FD1S3AX instances in clocking.v and
tx_timebase.v) is not compiled for simulation, so its simulation replacements are counted
instead. The `ifndef SYNTHESIS` overrun message in ring_lane.v belongs to a file in no image.

## 6 Check of the Report

`make tb-coverage-selftest` (in CI, about 32 s) builds a small bench over cdc_sync_bit.v and
cdc_reset_sync.v with the same coverage hook. Its complete run passes at 100 %. Each damaged
input below must make the report fail with the message aimed at it, and all of them did.

| Input | Result |
|---|---|
| coverage of cdc_sync_bit.v zeroed | 50.0 %, below the target |
| run without reset only (reduced set) | 75.0 %, below the target |
| run folder without coverage.dat | missing |
| coverage file with a truncated line | unparsed |
| empty coverage file | no coverage header |
| scenario report not passed | failed its checks |
| verilator_coverage not on the PATH | not on the PATH |
| RTL file without coverage points, not listed | no coverage point |
| file listed without points that has points | listed |
| no run given | no run folder |

On the real data, a reduced set of four scenarios (tb_d0_basic, tb_step_small,
tb_fallback_smoke, tb_gen_loopback) gives 88.0 %, and the report fails:

    coverage: total 3088 of 3510 lines (88.0 %), 4 runs, target 90.0 %
    coverage: FAIL total line coverage 88.0 % is below the target of 90.0 %

The 16 smoke scenarios with the fallback and one generator scenario give 95.8 %. An empty
scenario list in the make fragment stops the target before any run.

## 7 Not Checked

The shell register reads of tb-smoke (tb_shell_map, run by the shell map script) and the unit
testbenches are not part of the measured set. Only line coverage was measured, with no branch,
condition or toggle figures. A line holding a whole condition counts as covered when it is
evaluated, even if one of its branches is never taken.
