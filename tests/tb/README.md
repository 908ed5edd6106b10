# Top-Level Testbench of the Device Images

## 1 Design

The testbench drives `passthrough_top` at its pins and compares every output bit with the
reference model. A C++ harness runs the Verilator model of the device (built with `--timing`,
so the PLL and I/O primitive models run on real delays) and plays the roles of endpoint A,
endpoint B, the 25 MHz oscillator and the USB FIFO chip with its host. A Python stage builds
the stimulus from a scenario file before the run, and another compares the captured outputs
with the model's prediction after it.

One scenario runs in four steps:

1. `stimulus.py` turns the scenario into input bit streams, a drive script and the run
   configuration.
2. The harness plays the bit streams onto the pins, programs the device through the FIFO chip
   and captures both output directions.
3. The reference model (`python3 -m model.run RUN_DIR`) predicts the outputs and the register
   reads.
4. `compare.py` checks the capture and the reads and writes the report.

`run_case.py` runs one scenario through all four steps and `run_set.py` runs a list of them,
three at a time.

The same harness is also built around `fallback_top`. Both builds use the model prefix
`Vdevice`, and `TB_TOP` names the top module for the boundary probe. A scenario with
`"image": "fallback"` is predicted in step 3 by `idle_stream.py` instead of the reference model,
as described in section 9.

## 2 Input Pins

Each direction has its own bit grid. Input bit T is the T-th bit driven on that direction's
pins, starting at T = 0. The forwarded clock toggles at the center of every bit, rising on
even T, and the eight lanes change at the bit boundaries, so the interface is center-aligned.
The bit time drifts as a slow triangle between two frequency offsets, which differ per
direction. While a forwarded clock is stopped no bits are driven and T does not advance.

Every lane carries scrambled data and idle blocks with alignment markers every marker period.
A marker holds the lane number, its complement and the BIP-8 over the lane's bits since the
previous marker. The first marker of a lane follows 1,100 marker-free blocks, which cover the
device's power-up (about 125 us with the supervisor's reset qualify time). Lane skew is a whole
number of bits per lane. Upstream errors invert single bits after the BIP has been computed, so
the device receives them as BIP errors. A lane outage drives zeros (invalid sync headers) and
can resume at a new skew, which moves its block phase.

The default figures are given below.

| Item                      | Value                                   |
|---------------------------|-----------------------------------------|
| Bit time                  | 2,000 ps nominal                        |
| Drift, direction AB       | -100 to +100 ppm, triangle of 150,000 bits |
| Drift, direction BA       | -80 to +60 ppm, triangle of 110,000 bits |
| Reference clock           | 25 MHz, +45 ppm                         |
| USB CLKOUT                | 60 MHz, -25 ppm                         |
| Marker period             | 128 blocks (256 or 1,024 in some cases) |
| Lead-in                   | 1,100 blocks without markers            |
| Idle block share          | 30 %                                    |

## 3 USB FIFO Chip

The chip model follows the synchronous FIFO mode of the FT232H. Its outputs (RXF#, TXE# and
the data it drives) change 7 ns after the rising CLKOUT edge, and it takes RD#, WR#, OE# and the
device's data at that edge. It drives the data bus 1 ns after OE# falls and releases it 1 ns
after OE# rises. RXF# and TXE# go high at random for bursts of cycles, besides RXF# being high
whenever the chip holds no byte. The 7 ns figure is an assumed chip timing.

The harness fails the run when the device breaks the bus protocol. The checks are:

- RD# asserted without OE# asserted at the previous edge and at this one,
- a byte taken while the chip does not drive the bus,
- WR# asserted while the device does not drive all eight data bits,
- RD# and WR# asserted together, or SIWU# low,
- both sides driving the bus for more than 2 ns,
- a response that is not the next one expected, or no response within the time-out.

The host sends each command when its trigger comes. A trigger is a T of either direction, the
moment the previous command is handed over (`next`), a delay after every earlier response has
arrived (`after`), or a delay after the previous command's last byte was taken (`taken`). The
write that resets the host FIFOs gets no response, so the next command is put into the chip
300 ns after that write was taken. It is then read in the first cycles after the reset ends.

## 4 Output Capture

Each output lane is sampled on every edge of its forwarded clock. Data must be stable for at
least 400 ps before and after each edge. An output bit gets the position n for which input bit
T = n + 66 of the same direction arrives when it leaves, T being interpolated between input bit
centers. The fractional part of that T is recorded, and a predicted bit whose center lies more
than 0.35 bit from the input grid fails the run, because its position would be ambiguous.
Output bits that leave while the input clock of their direction is stopped have no position.
They are checked on their own: block lock, idle blocks that descramble to type 0x1E and zero
payload, markers every marker period with the right lane number and BIP, and a bit rate within
200 ppm of the local reference.

## 5 Exchange Files

The run folder holds the files below. Positions and T are counted per direction, and one byte
holds the eight lanes of one position (bit j is lane j).

| File                         | Written by | Content                                          |
|------------------------------|------------|--------------------------------------------------|
| `rx_ab.bin`, `rx_ba.bin`     | stimulus   | input bits, byte T                               |
| `config.json`                | stimulus   | marker period and input lengths                  |
| `drive.txt`                  | stimulus   | clock settings, stops and host commands          |
| `stimulus.json`              | stimulus   | resolved scenario, marker layout, commands       |
| `events.json`                | harness    | register accesses, domain resets, clock stops with T windows |
| `tx_ab.bin`, `tx_ba.bin`     | harness    | output bits, byte n                              |
| `tx_*.valid`, `tx_*.dup`     | harness    | position captured once, position captured twice  |
| `tx_*.phase`                 | harness    | fractional T of each position, in 1/100 bit      |
| `gap_ab.txt`, `gap_ba.txt`   | harness    | output bits without a position (time, lanes)     |
| `harness.json`               | harness    | command results, USB and capture statistics, errors |
| `expect_*.bin`, `expect_*.mask`, `expect_regs.json` | model | prediction and its mask |
| `report.json`                | compare    | per-lane results, latency, fallback, failures    |

The window of an event runs from the input T at which the chip handed over the command's last
byte to the T at which it took the first response byte, for both directions. A write to
DOMAIN_RESET is recorded as one domain reset event per direction of change.

For the generator image `gen_loopback.py` writes two more drive keys, which `loopback.h`
handles. `loopback DIR DELAY S0 .. S7` makes the endpoint on input side DIR (`ab` is endpoint A)
return the lanes that the device sends it, in place of the input bits of that side, while the
input clock and length stay as configured. Bit k that the endpoint samples on lane j goes back as
input bit T = origin + DELAY + Sj + k, where the origin is the input T at which the first bit
arrived. When the endpoint runs out of received bits, the origin moves on to the newest bit and a
resync is counted. `flip DIR LANE T` inverts input bit T of that lane. A flip that falls in a
marker block moves 198 bits (three blocks) later, so that it never damages a marker, and a
flip whose T was passed is dropped. The harness writes the bits received, the resyncs and the
flips applied and still pending of each endpoint to `loopback.json`.

## 6 Scenarios

A scenario is a JSON file in `tests/cases/` whose keys override the defaults of
`stimulus.py`. Times are given as a marker index and a fraction of the marker interval of the
reference grid (`{"dir": "ab", "marker": 3, "frac": 0.3}`), optionally shifted by the output
latency at a delay D (`"delay": D`). The operations are listed below.

| Operation      | Effect                                                              |
|----------------|---------------------------------------------------------------------|
| `write`, `read`, `burst`, `raw` | one host command; a read may carry `expect` (value, [mask, value] or a range `{"min": a, "max": b}` with an optional `mask`), any access `expect_status` |
| `writes`       | `count` writes of one register, each put into the chip a random time from `gap_ns` after the previous one was taken |
| `step`         | STEP_DELAY and STEP_POS per lane, then the arms                     |
| `ramp`         | RAMP_TARGET, RAMP_INTERVAL and RAMP_POS per lane, then the arms     |
| `map`          | XBAR_NEXT, then the arm                                             |
| `damage`       | DAMAGE_MASK per lane, then DAMAGE_CTRL (one-shot or continuous)     |
| `rewrite`      | REWRITE per lane                                                    |
| `domain_reset` | DOMAIN_RESET set, released after `hold_ns`, then the accesses in `then` |
| `restarts`     | `count` resets of the listed domains (not `host`), set at T points `spacing` bits apart and each released `hold` bits later |
| `table`        | SCHED_KEY, SCHED_LENGTH and the impairment table of a direction from entry 0; an entry with `count` repeats one key record later each time |
| `status`       | burst reads of every mapped core register and reads of the shell status |
| `sweep`        | a read of every core word (0x1000 to 0xFFFC), then a write to every address the passthrough core decodes and to one hole per block, each expecting `expect_status` (default 2) |

Preparing writes go a third of an interval ahead of the arms unless `setup_at` or
`"part": "setup"` places them. Every arm must be placed clear of the marker words that the
device builds at that time, or the model refuses the scenario. With the usual pipeline that
zone starts about 40 bits before and ends about 630 bits after the input marker plus D.
Upstream errors, outages and clock stops are listed under `errors`, `outages` and `stops`.
`checks.latency` lists the windows in which the latency at the pins is measured.

`checks.relock` lists lanes (`dir`, `lane` and the lane's `delay` D) whose outages end in a
relock, usually at a new skew, and whose output lane of the same number carries them. For every
outage of such a lane the check takes the first block of the new framing that reaches the
output, and each bit of that block and of the 63 blocks after it must equal its input bit at
LAT0 + D. That block is the first one, from 63 blocks after the outage on, that holds an output
bit equal to its input bit and unequal to the fill block at both the old and the new block
phase. The BIP bytes of a marker block are left out. The check does not use the model's
prediction, so it also covers the blocks after a relock that the model leaves unpredicted
because the lock instant is not known exactly. A first block sent wholly as fill looks like an
unlocked block at the pins, so only a block that is partly fill is reported.

## 7 Checks

A run fails when any of the following holds:

- a bit that the model predicts differs or was not captured exactly once,
- a predicted bit lies more than 0.35 bit from the input grid,
- output data changes within 400 ps of its clock edge,
- a register read differs from the model's prediction or from the scenario's expectation,
- the latency measured at the pins differs from LATENCY + D + O on any lane of a window,
- a bit of the first 64 blocks after a relock of `checks.relock` differs from its input bit, or
  no block of the new framing reaches the output within 400 blocks of the outage,
- the fallback output fails its own checks or is missing while an input clock is stopped,
- the harness reports a protocol error, a time-out or a command without response,
- the model cannot run or refuses an event,
- an access answers another status than its `expect_status`, or read data that is not 0 with
  a status that is not 0.

A read-only probe watches the shell and core boundary wires of the device top (`core_clk`,
`core_rst`, `reg_req`, `ab_run`, `ba_run`, `ab_rec_valid`, `ba_rec_valid`). For every release of
the core reset and every start of a direction it reports the core cycle of the first register
request and of the first receive record, which shows how close the accesses after a reset come
to its end. The probe finds the wires by name at run time and is switched off when one is
missing.

A second probe watches the transmit time base of each direction (`tx_sclk`, `tx_rst`,
`phase_ready`, `phase_alt`, `strobe_seen` and `fallback` of `shell.txb.timebase` and
`shell.txa.timebase`). For every transmit reset it records the CLKDIVF phase found and the
tx_sclk cycle of the first time-base strobe, counted from the cycle in which `phase_ready` rises.
A scenario that lists `checks.restart_alignment` (`offsets` and `min`) fails unless at least
`min` restarts in the other phase outside fallback had their first strobe at each listed offset,
and it fails when the probe is missing from the build.

The latency is found by sliding the input stream of the source lane over the output window and
taking the shift with no differing bit, marker blocks excluded. The report gives, per lane, the
number of predicted bits, the number wrong, the first and last wrong position and the measured
latency.

## 8 Make Targets

The targets below are defined in `mk/tb.mk`.

| Target        | Content                                                               |
|---------------|-----------------------------------------------------------------------|
| `tb-selftest` | the ideal-wire stand-in passes, and each planted fault is reported by the check aimed at it: one flipped bit, one bit time of extra latency, output data 200 ps after its clock edge, RD# together with OE#, the data bus driven while OE# is still asserted, no output while the input clock is stopped; `check_selftest.py` plants a wrong BIP, a wrong lane number and a non-idle block into a fallback stream compares the block scrambler with a bit-serial one, and runs the relock check on a clean relock, a partly filled first block and a bit flipped nine blocks later |
| `tb-smoke`    | short-frame set: D = 0, D = 65,535, small and large steps, ramps, map, BIP errors, marker damage, lane outage, core, RX, TX and host resets, clock stop, a capture window around a lock loss, a scheduled step, a lone second read of output lane 7 at a switch, relocks at new block phases at D = 0, 1,234 and 60,000, and the scenarios of section 10; the fallback smoke scenario; the shell register reads at reset in both images (`scripts/check_shell_map.py registers` with `tb_shell_map`) |
| `tb-full`     | the smoke set plus steps at many word positions, map window bounds, BIP errors with maps and steps, outage over two ring laps, clock stop with a dead lane, repeated clock stops, 1,024-block frames, three intervals of full 16,384-block frames (about 2.5 min), capture readout and re-arm, a scheduled map and the statistics counters |

The self-test and the smoke set are part of `make test`, the full set of `make full`. The
scenarios of `verif-tb` in `mk/verif.mk` (relock at D = 60,000, a MARKER_PERIOD change, steps
across relocks, steps of all eight lanes in one word, ramps on all lanes, repeated maps, a core
reset in mid-traffic) also run in `make test`.

## 9 Fallback Image

The fallback core sends no words, so every output lane carries the idle stream of the
Specification, section 10.3, and every core address answers status 2. The harness is built
with BUILD_ID 0xFA11BAC4 so that the read-back shows the core's value. The reference model
covers the passthrough image only, so `idle_stream.py` predicts the fallback outputs.

At power-up the transmit PLLs run from the local reference, and the output positions slip
against the input grid. The supervisor then moves each PLL to its receive clock, which stops
the transmit clock for about 1,400 bit times. The prediction starts 4,000 bit times after the
transmit clock returns, because the time-base load after the restart splices the idle stream
once. In `tb_fallback_smoke` the splice inserts 8 bits on direction AB and drops 4 bits on
direction BA, within the first four blocks.
From there every bit of all 16 lanes is predicted from the reset state of the idle generator:
a marker with BIP3 = 0, the scrambler at all ones, markers every MARKER_PERIOD blocks with the
lane number and BIP-8, and idle blocks in between. The stream's start is found on lane 0 and
must lie within 4,000 bit times after the clock returns, and all eight lanes of a direction
share it. MARKER_PERIOD must be written before that restart.

`tb_fallback_smoke` reads every shell register before anything is written and compares it
with its reset value, reads IMAGE_TYPE, LATENCY and BUILD_ID again at the end, and sweeps the
core space with 15,360 reads and 337 writes that must all answer status 2. It simulates
3.7 ms and takes about 75 s.

## 10 Restart, Pending Map, Change Status and Scheduled-Write Scenarios

The scenarios below each aim at one rule at a timing that the other scenarios do not reach. The
run times are those of one scenario alone, harness and model together.

| Scenario                 | Rule                                      | Run time |
|--------------------------|-------------------------------------------|----------|
| `tb_tx_restart`          | Specification, sections 3.2 and 10.2       | 18 s     |
| `tb_xbar_pending_switch` | Specification, sections 6.1 and 6.2        | 8 s      |
| `tb_xbar_pending_same`   | Specification, sections 6.1 and 6.2        | 9 s      |
| `tb_sched_clash`         | Specification, section 13.3.3              | 41 s     |
| `tb_ramp_status`         | Specification, section 8.3                 | 6 s      |

`tb_tx_restart` resets both transmit domains 100 times in one write, 7,002 bits apart, so that
each restart moves 90 bits (22.5 tx_sclk cycles) against the 256-bit period of the time-base
strobe on direction AB, while direction BA drifts on its own. Clock returns and power-up are
not covered beyond the one power-up of every scenario. A restart in the other CLKDIVF phase whose
first strobe comes in the cycle in which `phase_ready` rises must be loaded like any other, and
so must one whose strobe comes one cycle later. The scenario needs one restart of each kind
(`restart_alignment`), and the model checks every output bit at LAT0 after each restart. With
seed 71 the scenario has three restarts of each kind.

`tb_xbar_pending_switch` steps output lane 2 of direction AB to D = 60,000, accepts map
0x76543010 (lane 2 from source 0) and arms map 0x76543300 while that switch still completes.
XBAR_CTRL, XBAR_MAP, OUT_OFFSET and OUT_FLAGS are read before and after the completion and
after the second map has switched. `tb_xbar_pending_same` arms 0x76543200 instead, which names
the source that XBAR_MAP still shows for lane 2, so it is accepted at once and lane 2 ends on
source 0. Neither may report a give-up.

`tb_sched_clash` loads a table of 256 entries that write REWRITE of output lane 5 of direction
AB, one on every key record, and starts it 20 times, 54,000 bits apart, leaving out the run that
would meet the marker of lane 5. After each start the host writes the same value to the same
register 52 times, 1,040 times in all and every write within a table run. Each write goes into
the chip 300 to 432 ns after the previous one was taken, which is longer than a response takes
and spreads over more than one record period (132 ns), so the cycle in which a host write is
applied does not depend on the previous write or on the scheduler. A scheduled write therefore
meets a host write in one cycle in 13.2, which gives 78.8 expected drops, and SCHED_OVERRIDES
must not exceed 117 (4.5 standard deviations above). A host write sent as soon as the previous
one is answered is applied at a fixed distance from the scheduled write that held it, so its
drop rate depends on that distance and says nothing about the rule. Host and table write the
same value, so the register and the output are the same whichever write is dropped, and the
model predicts everything except SCHED_OVERRIDES and SCHED_STATUS bit 2.

`tb_ramp_status` reads CHANGE_CTRL of all 16 output lanes at ten points, each clear of an arm, an
abort and the words that hold a first or last change, so that the model predicts every read. The
lanes of each direction follow one of three sequences:

1. a step to D = 24, a ramp to 0, a ramp to 10 and a step to 5,
2. a ramp to 4 that is aborted while it runs at D = 2, then ramps to 20 and 12 and a step to 60,
3. a ramp to 8, a step to 40 and a ramp to 30.

Every change is read while it waits for its marker, and every ramp also while it runs. The reads
compare bits 0 to 4, so a ramp armed after a completed step or ramp, or after an abort, must read
pending and not running until its first change word is built. Bit 4 reads 1 from the first
completion of a lane on, and 0 after the abort on a lane that has completed nothing. The pin
latency is checked at the final delays of 5, 60 and 30 bits. The scenario file is written by
`tests/tb/make_ramp_status.py`, and tb-smoke fails when the committed file differs from its output.
