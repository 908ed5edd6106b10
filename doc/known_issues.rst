================================================================================
Known Issues
================================================================================

1 Open Items
================================================================================

Every missed target, weakness, part not yet built and unconfirmed assumption
of the design is listed below with its reason. A figure names the run that
made it.

1.1 Missed Targets
--------------------------------------------------------------------------------

The targets below are not met.

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - ID
     - Target
     - Best figure and what limits it
   * - K-1
     - About 46,000 LUT and 124 EBR for the passthrough image (the
       customer's estimate)
     - Not met for the LUT figure. The passthrough image with both capture
       units and the statistics unit synthesizes to 53,946 LUT4 positions
       and 113 EBR and packs to 57,044 TRELLIS_COMB (68 %), so the 70 %
       limit (58,500) that the die crossing at 100 MHz needs is met
       (runs/passthrough_seed1.md, commit 29eef2a). The units furthest above
       their estimates are the crossbar (5,034 positions against 2,400, with
       the eight switch watchers per direction not yet shared), the skew
       rings (15,254 against 12,800, with a 760-position shifter per
       direction), the host bridge and registers (3,163 against 1,800) and
       the transmit side of the shell (6,996 against 5,600). The marker
       engines (9,140 against 9,600) and the statistics unit (3,409 against
       4,000) are within theirs. The EBR figure meets 124.
   * - K-61
     - A closed timing budget of the lane inputs
     - Not met. The Interface Specification, section 2.1, gives the IDDRX2F
       setup (0.284 ns) and hold (0.098 ns) from the Trellis timing database
       for speed grade 8 and leaves 0.516 ns of room for an earlier and
       0.702 ns for a later sampling point. The edge-clock insertion minus
       the data input delay decides where the sampling point lies. It is not
       in the database and nextpnr 0.11.1 reports no delay on edge clocks, so
       no figure bounds it. A DELAYG on each data pin, or a measurement on
       the board, would close the budget.

1.2 Weaknesses
--------------------------------------------------------------------------------

The weaknesses below were found by reasoning, by a probe, by a review or by a
test, and are not fixed.

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - ID
     - Weakness
   * - K-10
     - A step that moves the read position across several logged phase
       changes adopts one per word, at the D of the word's bit 0
       (Specification, section 7.3), so those words carry fill where the ring
       still holds valid blocks of the old phase. The reference model
       predicts them where it knows the crossed changes. Design Review Record
       R-25 proposes a phase lookup per read, which would make such steps
       exact, and is not built.
   * - K-11
     - Record delivery stalls beyond the bound of the Interface
       Specification, section 3.2, lose words: a stall of 1 slot keeps 24
       cycles of margin, but stalls of 4 and 16 slots make words 209 to 212
       and 209 to 250 of each lane miss their deadline (verif-deadline, a
       listed miss). The specification does not state the outcome of such a
       stall (R-27).
   * - K-12
     - The top-level testbench cannot place a register access in the first
       core cycle after a reset ends: the bridge needs about 10 core cycles
       after the acknowledge of the release write (first request measured in
       cycle 10 after a core reset and cycle 4 after a direction's run rises).
       The first-cycle access is tested at the core boundary (verif-unit
       first_access, 18 accesses in cycles 0 to 2) and in the host unit
       tests. The txa and txb resets have no register port behind them.
   * - K-14
     - nextpnr 0.11.1 checks hold after routing only between registers on one
       clock or on clocks derived from one net through LUTs. It counts no
       delay on global clock nets, leaves out the routes into gating LUTs and
       global buffers, applies the LUT delay of a derived clock with the
       wrong sign and does not check paths between PLL or divider outputs.
       With every register clock on a global net, as in these images, it
       cannot report a violation (shortest clock-to-output 0.328 ns, longest
       hold time 0.323 ns), so its silence says nothing about hold
       (runs/hold-study.md). Run records state its count and say so. Hold
       across the time-base hop rests on the routed time-base check, which
       uses 0.395 ns clock-to-output and 0 ns hold time against 0.329 and
       0.232 ns in the speed model, about 0.3 ns optimistic against a margin
       of 4.5 ns.
   * - K-16
     - A MARKER_PERIOD write in mid-traffic is specified per unit
       (Specification, section 2.2) and modelled. The model refuses to
       predict a write that lands while a marker record schedules its next
       marker, and the testbench compare checks fallback markers at the
       scenario's period, so a period write followed by a clock stop would be
       reported as a false failure.
   * - K-17
     - The USB output flops are not forced into the I/O cells, and the TXE#
       input reaches its flop through one or two LUT levels. No I/O timing of
       the USB interface is checked.
   * - K-26
     - A map's skew is taken from each lane's last tagged marker. After one
       missed marker of a source the skew is one marker interval off, so the
       map is refused with cause 3, and above P_M = 32,768 the 16-bit slot
       difference wraps and the map is accepted 66 bits off (R-29, proposed
       fix: use the last expected marker slot).
   * - K-27
     - A new source that relocks 17 times between a map's acceptance and its
       marker is not protected by the log-full rule, because the switching
       lane does not count as its reader until N (R-30). The second read of a
       switch word ignores a phase change of q after N's entry, and markers
       that arrive in the about 20 cycles in which a switch request's offset
       is divided are not taken as N.
   * - K-28
     - A tick with a second read lasts 16 cycles so that one lane's words
       reach the shared output marker engine at least 8 cycles apart. The
       engine samples REWRITE, DAMAGE_* and one-shot arms in its first stage
       for every marker start of the word, where the per-lane engine sampled
       at each start, so a write that lands while a lane's word is in flight
       can reach a different marker than before. With several starts in one
       word the marker_started pulses come one stage apart.
   * - K-29
     - The ring log-full flag is 2 cycles late and a log entry lands one
       cycle after its record. The give-up and log-full paths are covered by
       verif-unit (give_up, queue17) and not by the ring engine's own
       testbench.
   * - K-30
     - The DP16KD simulation model checks collisions per addressed 4-bit
       field in 4096x4 mode, not per 18-bit row. A row-level rule would fire
       in normal operation, because word m reads entries m - 10 and m - 9
       while entry m - 8 is written in the same row. That the device's rule
       is per address is assumed, not confirmed.
   * - K-31
     - After a switch the entry index that word_meta gives for q's entries
       is shifted to follow p's last entry, so the output marker engine sees
       a marker at N as a new entry. The equivalence test of the output
       engine compares it with eight per-lane engines, so a fault common to
       both is not found.
   * - K-32
     - Capture: the model learns the slot origin from the CAP_TRIGGER_T read,
       which is therefore never checked. At top level it predicts windows
       only for marker-lock-loss triggers and not across a stop, so block-loss,
       stop and hand triggers are checked only in the unit test. The unit
       pairs records with input-side events by order and relies on a relock
       taking at least 80 slots for its phase table. It takes about 1,394
       logic cells against the 1,000 LUT estimate.
   * - K-33
     - Statistics: IN_BLOCKS, IN_IDLE, OUT_FILL and OUT_WORDS change every
       slot, so the top-level model does not predict them (the unit test
       checks them exactly). A same-cycle host write to the lane block drops
       a scheduled write and the table goes on (R-39); a map refused as busy
       is counted nowhere (R-40); a missed marker or lock loss on the key
       lane shifts later entries by one to five intervals without a flag
       (R-41). No top-level scenario covers a dropped scheduler write or a
       position refusal caused by one.
   * - K-34
     - Generator: the skew is measured against lane 0 only, so while lane 0
       is down no lane is measured. The skew is exact below half a marker
       interval. The xbar_ctrl of each direction stays in the image with its
       arm tied off. LATENCY at the pins is checked to within 200 bits,
       because the time-base origin is not visible there.
   * - K-35
     - Shell lock: IO cells and the two global clock buffers have no shell
       name and are placed by the LPF and the packer, not by the lock. The
       lock also holds carry feed cells and one constant driver found by
       their path from shell cells, whose names are numbered across the
       design. A change of the shell netlist makes the lock stale, and
       shell-lock-check then fails until it is regenerated. One flip-flop of
       a reset synchronizer is paired with the packer's constant driver and
       is not held by the lock (it landed on its site in the runs made).
   * - K-36
     - After a transmit restart the time-base load splices the idle stream
       once (+8 bits on AB, -4 on BA), so the first marker can be cut. The
       Specification, section 10.3, does not say so.
   * - K-37
     - The flash of the three routed images has its jump to the fallback
       image (Run Log, section 11), but a flash of two images has none,
       because ecpmulti writes it only when a third follows. The device
       behaviour on a failed load and the 128 Mbit flash size are assumed.
       The tester has no register to start a reconfiguration.
   * - K-38
     - The old per-lane ring (ring_lane.v with ring_ram.v and ring_shift.v)
       and marker_out.v are no longer in any image. They stay as reference
       models: the ring unit tests (ring-unit) still run on ring_lane, and the
       output engine's equivalence test compares with marker_out.

   * - K-45
     - A place-and-route run that fails timing leaves no stage stamp, so its
       record gives no run time and a later make that needs its bitstream
       (make flash) runs it again, which deletes the earlier outputs at its
       start.
   * - K-46
     - The generator core repeats the boundary registers, register bus and
       aux decode of the passthrough core (about 110 lines, the largest pair
       that the duplicates listing shows). A shared body, as the device tops
       have, is not made yet.
   * - K-47
     - The ring engine's shared step, ramp and search unit serves the lane
       that starts two cycles ahead. It relies on lane starts at least 9
       cycles apart, on D, L + D + O and the target being steady for 3 cycles
       before a change, and on a switch's source and offset being steady from
       the marker found to the commit. A change of the tick spacing or of the
       reader pipeline can break these without a test failing. The unit was
       compared with the per-lane controls it replaced by a random
       equivalence bench (23 seeds of 200,000 cycles, no mismatch, and 10
       more seeds after the timing changes), which needs the old sources and
       is not in the repository. That bench missed a planted fault in the
       hit distance for the case where the hit's lane starts again in the
       next cycle, so that branch has no evidence. The count of second reads
       is a register that must equal the number of lanes with a second read.
       It holds while at most one lane starts per cycle, and nothing in the
       RTL asserts it.
   * - K-48
     - The crossbar check takes the skew from the sources sampled in its
       first cycle but the offset and flags from its second, so a switch
       that completes between the two mixes old and new state. Its timing
       relies on yosys keeping three candidate outcome registers marked
       keep.
   * - K-49
     - stats_counters and core_regs assume that two counter reads never
       come back to back, and the capture unit's read address assumes that
       the trigger group and lane are written together. Both hold by
       construction of the register bus and are not checked.
   * - K-50
     - core_regs: the read data on the acknowledge of a write is now 0 for
       arming writes and the old word otherwise (the shell returns 0 for
       every write, so the host sees no change), the sticky refused bits are
       set one cycle after the arm, and a counter's swept comparison at a
       direction's release edge has no test of its own. The counter RAM is
       marked no_rw_check because no read that is used meets a write. One
       read still can (the scan's early read in S_DATA against a clear of the
       same counter), and its value is dropped because S_ANSWER reads again.
       Nothing asserts this. The written-marks term that keeps the read data
       of a write acknowledge unchanged is not tested, and the scan test of
       tb_core_regs reads the design's scan register by name.
   * - K-51
     - The output engine's equivalence bench leaves bip_error_sent
       unconnected and generates only r up to 65 and change bits 1 to 65,
       and its coverage check fails with older Verilator releases. The
       output engine reaches 148.8 to 157.6 MHz alone, but a smaller version
       (4,012 positions against 4,165) fell to 134.0 MHz and was not taken.
   * - K-52
     - The route lock pins only the two nets from the reference switch LUTs
       to CLKI. The phase sample route and the capture data routes of the
       time-base hop stay free (phase sample distance 1.46 ns in the
       passthrough image and 1.23 ns in the generator image, direction AB),
       and the global branch to the switch LUT is not pinned. The lock must
       be written again whenever the shell lock moves a switch LUT or PLL,
       and the route check is a target of its own, not a step of flow/pnr.sh.
       The generated lock carries a copy of its apply code from the generator
       (about 110 lines, the largest pair in the duplicates listing of this
       change), so that nextpnr can run it without the repository's scripts.
   * - K-53
     - rxb_sclk keeps the least margin of all clocks: 127.45 to 131.23 MHz
       against 125 on the nine runs of commit 29eef2a (Run Log, section 27).
       The path is the block-end compare of a lane receiver, a carry chain
       and three LUT levels on shell sites that the shell lock fixes, so every
       image inherits its placement. The transmit time base's load path,
       which had the least margin under the earlier lock (txa_sclk 124.55 MHz
       on seed 1 of commit 0e941d7), reaches 167.39 MHz or more under the
       present one with the same logic, so that margin came from placement.
       Splitting either path changes the shell, and the shell lock and the
       route lock must then be written again.
   * - K-54
     - The core_clk listing of a run (scripts/sdf_paths.py) times only
       register-to-register paths within core_clk, with nextpnr's delays and
       no clock skew, as nextpnr does. It relies on the SDF conventions of
       nextpnr 0.11.1 (the upper half of a CCU2C) and stops when its worst
       path differs from nextpnr's by more than 10 ps.
   * - K-55
     - The crossing check (scripts/check_crossings.py) starts a path from
       distributed RAM at the RAM output, because the SDF of nextpnr 0.11.1
       has no arc from the write clock to the read data, so the Gray data rows
       leave out the RAM's own delay. It matches cells by name patterns in
       scripts/crossings.csv: the fallback and tx_rst_req rows cover the bits
       of both directions, the ab_link stage rows cover all six stages, and
       pointer bits merged with their binary copies are listed as aliases. It
       times only maximum delays, and a global clock net used as data shows
       0 ns.
   * - K-56
     - Lines the top-level testbench never reaches (97.1 % covered,
       runs/coverage.md, commit 29eef2a): the supervisor's exits from its
       interim states (a transmit reset while moving to the local reference
       or in fallback, lock or input loss in the wait states, a late-lock
       retry), shell register accesses while the core is in reset or
       draining and the time-out status, capture windows ended by a clock
       stop or resync, a manual trigger while armed and the pairing error, a
       step or ramp abort, a map dropped because a switch lost its source, a
       map armed while another is pending, and the scheduler's flag clear,
       refused start, ignored write, override clear and position read, and
       the generator's SKEW_COUNT and MARKER_POS reads. Only line coverage
       is measured.
   * - K-57
     - The four-state run (runs/fourstate.md) watches only the output pins
       and the USB data enable, with idle input without markers and no
       register access, clock loss or second start-up. An unknown if or case
       condition selects a known branch in simulation and stays hidden, and
       the run relies on the power-up values that the RTL and the primitive
       models declare.
   * - K-59
     - The smoke test on the synthesized netlist does not pass
       (runs/netlist-smoke.md, make tb-netlist). Arrays that synthesis
       places in DP16KD (the host command buffer, the core register file, the
       statistics tables, the capture buffers) keep their read port enabled in
       every cycle, so a read meets a write of the same row on the other port.
       Such a read returns undefined data in the block RAM, while the RTL
       array returns the old word. With the strict RAM model tb_d0_basic stops
       at 2.125 us on a collision in the host command buffer; with a model
       that inverts a colliding read, 14 of 15 tb-smoke scenarios pass and
       tb_step_large returns a wrong response byte (0x00 for 0x57). Whether
       the design uses a colliding read in hardware is not settled.
   * - K-60
     - The DP16KD simulation model (tests/sim/ecp5) takes "CLKB high at a
       CLKA edge" as a shared clock, so its collision check fires falsely on
       the two-clock host FIFOs in the netlist. It has no asynchronous reset,
       no 36-bit mode and no CLKAMUX/CLKBMUX parameters, which the inferred
       RAMs of the netlist use; the netlist flow works around each
       (flow/netlist_cells.v). The netlist simulation has zero delay apart
       from the reference switch LUT, and its harness takes 15 to 29 minutes
       to build. The RAM models of flow/netlist_cells.v repeat one another and
       parts of the DP16KD model (the largest pairs of the duplicates listing
       of this change).
   * - K-63
     - The transmit restart checks reach the restart in the other CLKDIVF
       phase whose first strobe is seen in the cycle in which the phase is
       found with one strobe value per phase in the shelltx sweep, and with
       the fixed timing of seed 71 in tb_tx_restart (its alignment check
       fails when the restarts no longer hit that cycle). The sweep passes
       with the mend and also with a hold-off of one or two cycles, because
       a stale constant shows only when the loaded offset is 60. A strobe
       seen in the three cycles after the phase is found is skipped, so the
       load can come one strobe period (64 cycles) later, inside the
       4,096-cycle load wait.
   * - K-64
     - The relock check of the top-level testbench (checks.relock) cannot
       see a first new block that is wholly fill, which at the pins looks
       like an unlocked block, and it assumes that output lane j carries
       input lane j at a constant D around the relock. The model leaves up to
       about 8,000 bits after a relock unpredicted (the uncertain lock
       instant), so only that check and the latency windows cover them.
   * - K-65
     - tb_switch_bip hits the lone second read of output lane 7 only while
       the switch position falls inside its word (bit 53 on AB, bit 6 on BA
       with the time-base offset of the present shell). Nothing checks that
       the condition is still hit after a change that moves the word
       boundaries.
   * - K-68
     - tests/known_misses.txt states the failure of each listed check as log
       patterns, and scripts/run_checks.py counts any other failure line as a
       new fault. A fault that prints none of the words it looks for (FAIL,
       Error, Assertion, Traceback, timed out and the like) is not seen.
       run_checks writes its logs to build/logs of the checkout whatever
       BUILD is.
   * - K-69
     - A bitstream given to make flash as FLASH_BIT_<image> skips that image's
       routed checks. The flash names it as unchecked but does not fail.
       scripts/run_record.py keeps only the notes section of an earlier
       record of the same name.
   * - K-70
     - The bound of tb_sched_clash (117 drops in 1,040 host writes) holds
       only for host writes whose apply cycle is independent of the
       scheduler, which the scenario makes with open-loop gaps of 300 to 432
       ns. tb_core_regs sweeps one scheduled write against one host request
       and cannot see effects of a sequence of writes. The model does not
       predict drops: after a host write meets a scheduled write of the same
       value it leaves SCHED_OVERRIDES and SCHED_STATUS bit 2 unpredicted, and
       it marks writes to XBAR_MAP and LOCK_SUMMARY as possible clashes,
       which the Specification does not name.
   * - K-71
     - rtl/core/ring_lane.v, which no image uses and ring-unit still tests,
       keeps the earlier adoption rule (first input position of a word).
       Faults of run_verif.py that are planted into it cannot be caught by
       the core cases, which do not build it (adopt-late is reported as not
       caught by relock60k).
   * - K-72
     - The model predicts the bits of a relock's adopting word before the
       first new block only when T0, the lock instant and D are all known,
       and leaves them unknown otherwise, which is most relocks. The exact
       case is covered by the model's unit tests and the core case
       relock60k_split. The core case switch_bip7 covers D = 0 and one map.
   * - K-73
     - The shelltx restart sweep runs in Icarus only. Under Verilator 5.046 it
       prints its PASS line and then aborts after $finish with "Missed a time
       slot", so it is not part of shelltx-verilator.
   * - K-74
     - The meeting sweep of tb_core_regs holds the unit status at zero and
       the maps at the identity, so refusals that depend on the units (map
       busy, step pending) never occur in a meeting. Each meeting has one
       scheduled write, always of direction AB, and the scheduler's give-up
       and the choice between directions are not part of it. The time-out of
       an aux unit that never answers (status 2, 12 cycles at the core ports)
       is stated nowhere, and no image has an aux address that goes
       unanswered. The mutant sched-first also loses the host request of the
       same cycle, so it is caught only by the lead 0 cases. The aux checks
       run at the core_regs ports, not through the aux decode of the core
       tops, and the count of meetings that the testbench prints includes
       the runs of a host access or a scheduled write alone.
   * - K-76
     - A comment in rtl/core/core_fallback.v says that the fallback core
       answers in the same three cycles as the passthrough core. The
       passthrough core answers an unmapped address in 4 cycles at the core
       ports and the fallback core in 3 (Interface Specification, section
       3.4), as the table gives. The comment was left unchanged so that the
       sources of the release run stay as placed.
   * - K-75
     - core_clk keeps 0.054 ns of slack on generator seed 1 and 0.068 ns on
       generator seed 3 of commit 29eef2a (ring lane control gap_ahead, and
       the reset copy of the core registers into xbar_clear), while the same
       paths reached 109.34 and 112.75 MHz on those seeds of commit 5c5187d.
       Over the nine runs of the release core_clk spans 100.54 to 118.76
       MHz, so a change of the core can miss on some seeds without a change
       of these paths.
   * - K-77
     - The clear of CHANGE_CTRL bits 3 and 4 by a write of ones is tested at
       the core_regs ports only (tb_core_regs). No top-level scenario writes
       them, and tb_ramp_status, which reads CHANGE_CTRL of every lane around
       steps, ramps and aborts, has no refused arm, so its bit 3 reads 0
       throughout. Refusals are read at the pins in tb_period_change and
       tb_stats_counters.
   * - K-58
     - The coverage harnesses of mk/coverage.mk repeat the Verilator options
       of the testbench builds, so a change of those options must be copied.

1.3 Parts Not Built
--------------------------------------------------------------------------------

The parts below are specified but not built.

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - ID
     - Part
     - Status
   * - K-39
     - Proposed fixes of the design reviews
     - R-25, R-27, R-29, R-30 (shared ring) and R-35, R-38 to R-42, R-45
       (capture, statistics, scheduler, documents) are proposed and not in
       the specification.

1.4 Release Runs
--------------------------------------------------------------------------------

The release runs below were made from clean exports of commit 29eef2a.

* The passthrough image on seeds 1 to 4, the generator image on seeds 1 to 4
  and the fallback image on seed 1, all with the shell and route locks:
  every clock met on all nine, core_clk 102.24 MHz on the run of record
  (Run Log, section 27).
* The time-base check and the routed bounds of every clock-domain crossing
  (scripts/check_crossings.py) on all nine runs: every crossing listed and
  within its bound.
* The multiboot flash of passthrough seed 1, fallback seed 1 and generator
  seed 1, with its layout check.
* The long scenarios of the top-level testbench (make tb-full, 35 and 1
  passed) and the four-state run in Icarus after reset (runs/fourstate.md).
* Line coverage of the top-level testbench: 97.1 % over 46 scenarios
  (runs/coverage.md).

The release runs below are not complete. The generator seeds 2 to 4 ran in
exports of their own, because make full places that image on one seed. The
smoke test on the synthesized netlist does not pass (K-59). Hold is not
checked by the tool (K-14).

1.5 Assumptions Not Confirmed
--------------------------------------------------------------------------------

The assumptions below are built into the design and its simulation models and
have not been confirmed on hardware.

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - ID
     - Assumption
     - Consequence
   * - K-40
     - IDDRX2F and ODDRX2F bit order and latency, and the DELAYG tap delay
       (25 ps), as modelled in the simulation primitives.
     - The IO part of the latency (66 bit times) depends on them. If silicon
       differs, PIN_LEAD or TB_TRIM must change, and LATENCY is wrong until
       they do.
   * - K-41
     - The global clock tree delays to the TX reference switch and to the
       time-base launch flops are equal.
     - nextpnr reports global routes as 0 ps, so the routed time-base check
       cannot see a difference between them.
   * - K-42
     - The EHXPLLL aligns its internally fed-back output to CLKI, as the
       simulation model does.
     - The TX bit phase at the pins, and with it the latency, rests on it.
   * - K-43
     - The DP16KD output register changes only when its port is enabled, as
       the simulation model has it.
     - The ring enables each port only for its own accesses and relies on
       the output holding between them.
   * - K-44
     - The USB FIFO chip's timing (outputs 7.15 ns after its clock, 8 ns
       setup) and the board skew of the LVDS pairs (0.2 ns).
     - Marked as assumed in the I/O timing budget. No run checks them.
   * - K-62
     - The two edge clocks of each receive IDDRX2F have equal insertion
       delays: ECLK from the bank's first ECLKSYNCB, and SCLK from the second
       ECLKSYNCB on the same clock pin through the CLKDIVF (Clock and Reset
       Plan, section 4).
     - The transfer from the ECLK to the SCLK registers inside each IDDRX2F
       rests on it. nextpnr 0.11.1 reports no delay on edge clocks and no
       run checks it.

2 Closed Items
================================================================================

The items below were open in the previous issue of this list and are closed
by the runs and tests named.

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - ID
     - Closed by
   * - K-2
     - Every clock met with real I/O. The run of record, commit e6d7153
       seed 1 with the shell and route locks, met every clock with the
       flow's own bitstream: core_clk 109.04 MHz, rx_sclk 147.17 and
       150.38, tx_sclk 126.82 and 159.52, usb_clk 124.91 MHz, and the
       time-base check passed in both directions (runs/passthrough_seed1.md).
       Seed 3 met every clock too (core_clk 110.64 MHz), and so did seeds 1
       and 2 of commit 7c5b93c (100.84 and 105.21 MHz; Run Log, sections 18
       and 19). core_clk rose from 79.8 MHz (9c9d787) as each limiting path
       was registered: the crossbar evaluation, the core_regs write decode,
       the crossbar's lock flags, the ring engine's fill flag, marker_in's
       lane state, the crossbar's mid-interval trigger, 66 x P_M and the ring
       divider's operand sum. On the run of record no core_clk endpoint has
       less than 0.83 ns of slack (runs/passthrough_seed1_core_paths.txt).
   * - K-3
     - The route lock (constraints/shell_routes.py, bound by flow/pnr.sh
       before routing) holds both reference switch routes at 0.613 ns in
       every image. The residual was 0.04 to 0.21 ns in both directions of
       the generator image (Run Log, sections 12 and 15) and of every
       passthrough run since (sections 14 and 15 and the run of record).
   * - K-4
     - flow/pnr.sh packs the bitstream when nextpnr fails on timing alone and
       keeps the failing status (flow-selftest, 8 cases with stand-in tools).
   * - K-9
     - Relock at a new block phase at D = 60,000: verif-unit relock60k and
       the top-level scenario tb_relock_dmax (latency 60,792 on all 16 lanes
       after the relock).
   * - K-13
     - The fallback image runs at the top level (tb_fallback_smoke in
       tb-smoke: idle stream on all 16 lanes bit for bit, shell registers,
       status 2 on every core address).
   * - K-15
     - A full phase log (verif-unit queue17) and a switch give-up after 65,536
       records (verif-unit give_up).
   * - K-18
     - A lane is held by a pending map or a switch in progress, and arms are
       taken in write order (Specification, section 8.3); verif-arm-window
       sweeps the arm over every cycle around the map's arm and evaluation.
   * - K-19
     - The deadline margin is measured with the shared reader: 31 core cycles
       in steady traffic and 24 after a one-slot stall (verif-deadline).
   * - K-20 to K-24
     - Generator image, triggered block capture, statistics and scheduler,
       shell placement lock and multiboot flash are built and tested
       (Specification, section 13, Interface Specification, sections 5.3 to
       5.6 and 7).
   * - K-25
     - The first block of a new block phase leaves whole after a relock. The
       reader adopts a logged change in the first word whose last input
       position reaches it (Specification, section 7.3). verif-relock-split
       checks every bit of lane 3 around a relock at D = 60,000, with the old
       and new bits at L + D and fill only between them.
