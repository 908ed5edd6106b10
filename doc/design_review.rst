================================================================================
Design Review Record
================================================================================

1 Scope
================================================================================

The architecture was reviewed before design work by reviewers who had no part
in it and who were given only the requirements and the plan. Each finding
below was shown with a concrete failing case. A second set of cases (R-13 to
R-17) was found later by reading the plan against the requirements. The
changes made to the plan during design (the reference switch in fabric in
front of each TX PLL, the second receive ECLKSYNCB, CLKOS2 feedback, the
latency constants, the ring rules and one record FIFO per direction) were
reviewed in the same way, which gave R-18 to R-22. The fix named in each row
is the one now in the specification.

2 Findings
================================================================================

The table lists every finding with its severity and the test or run that
covers it. "Blocks" means that a requirement could not be met without the fix.
A test named as not yet written is listed in the known issues.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - A payload bit flipped on the cable from A is hidden, because the output
       BIP is recomputed over the sent bits and so matches the damaged data.
     - Degrades
     - The input side checks BIP-8 and keeps the syndrome S_in per interval.
       The output writes BIP over the sent bits XOR S_in, so B sees exactly
       the upstream errors.
     - Core unit tests tb_marker_in and tb_marker_out. Top-level scenarios
       tb_bip_errors (smoke) and tb_bip_map_steps (long set)
   * - R-2
     - Image type, build identity and latency are shell constants in a shell
       synthesized once, so every image reads the same values.
     - Degrades
     - The values are core constants that reach the shell registers across
       the registered boundary.
     - Core unit test tb_core_tops (constants of both cores). Every
       top-level scenario compares LATENCY with the latency measured at the
       pins on all 16 lanes. The fallback image is not simulated at the top
       level yet
   * - R-3
     - Two 512x36 blocks deep give one ring read per cycle and a half-select
       multiplexer in front of the shifter.
     - Minor
     - Four DP16KD in 1024x18 mode side by side. Port A reads entry k and
       port B entry k+1.
     - Out-of-context run of one ring lane at 133 MHz: 142.0, 144.7 and
       144.7 MHz on seeds 1 to 3 (Skew Ring Lane Out-of-Context run record)
   * - R-4
     - A delay change inside an output word can need four ring entries, and
       ramps faster than one bit per word put several shifts in one word.
     - Blocks
     - At most one change per word (ramp interval at least 66 bits). The
       word with a change is merged from two shifted reads.
     - Ring unit scenarios small_steps, step_10000, ramps, d_max and
       phase_jump. Top-level scenarios tb_step_small, tb_step_large and
       tb_ramp (smoke) and tb_step_positions (long set)
   * - R-5
     - A map change between skewed sources replays stale blocks (new source
       lagging at D = 0) or overwrites unsent blocks (new source leading at
       D = 65,535), and an unlocked new source replays old data.
     - Blocks
     - Input-skew allowance S in L, arming at mid-interval, acceptance only
       for marker-locked sources within the window, whole-map refusal,
       skew reported per lane.
     - Core unit test tb_xbar_ctrl, ring unit scenarios switch_lead and
       switch_lag, model case model_map_skew, top-level scenarios tb_map
       (smoke) and tb_map_window (long set)
   * - R-6
     - A source that loses lock leaves the ring unwritten and the output
       replays old blocks with valid headers.
     - Degrades
     - Write index from T, a lap bit per entry, defined fill and a flag.
     - Ring unit scenario lost_lock. Top-level scenario tb_lane_outage
       (smoke)
   * - R-7
     - The return from clock loss waits for lock on all lanes, so one dead
       lane keeps the direction in fallback.
     - Blocks
     - Lock wait with a timeout, then resume with unlocked lanes flagged and
       filled.
     - Shell unit test tb_supervisor (dead lane at the lock timeout).
       Top-level scenario tb_clock_stop_dead_lane (long set)
   * - R-8
     - TX PLL feedback through the divider that a gearing restart stops,
       so the PLL cannot hold lock.
     - Blocks
     - Internal feedback, CLKOS as phase reference, CLKDIVF phase sampled
       after each restart and compensated by two bits.
     - Shell unit test tb_shell_clock_loss (two stops, both divider
       phases). Top-level scenarios tb_clock_stop (smoke) and
       tb_clock_stop_repeat (long set). The routed clock network is not
       compared with the plan yet
   * - R-9
     - The time-base load crosses the die on an untimed path and can land a
       cycle late on some resets.
     - Blocks
     - Carry T and a strobe across the die in rx_sclk through placed
       pipeline registers, cross only the last hop, check 1.5 ns of margin
       from routed delays.
     - Routed time-base check of every full-size run, shown failing on
       altered delay figures in its self-test (flow-selftest)
   * - R-10
     - With user-clock feedback nextpnr does not derive the TX clock
       frequencies, so the TX domains would go untimed.
     - Blocks
     - Internal feedback and an explicit frequency constraint on every
       clock, with a check that fails on a clock without one.
     - The pack check traces every clock pin to a net with a FREQUENCY
       and fails otherwise. The constraint check compares the clock table
   * - R-11
     - L had no slack for input skew, so a 5-bit lag at D = 0 read a stale
       entry.
     - Blocks
     - L = pipeline depth + S, derived in the specification.
     - As R-5, and core unit test tb_core_direction with a lane lagging by
       exactly S
   * - R-12
     - No CI step compares the constraint file with anything, so a planted
       constraint bug passes.
     - Blocks
     - CI checks the constraint file against the pin plan, the iodb data,
       the clock table and the flow options.
     - Constraint check with its fifteen broken copies, and rows 1 and 2 of
       the planted-bug table
   * - R-13
     - With one lap bit an outage longer than two laps (270 us) replays old
       entries as valid traffic every second lap.
     - Blocks
     - Every slot writes an entry, valid or not, and entries not written
       since reset read as fill.
     - Ring unit scenarios lost_lock and reset, model case model_fill_loss,
       top-level scenario tb_lane_outage_long (long set)
   * - R-14
     - After a gearing restart into the other CLKDIVF phase the time-base
       strobe is captured at the data transition, so latency moves by four
       bits between relocks.
     - Blocks
     - In the other phase the strobe is captured on the opposite edge of
       txb_sclk, and the margin check covers both phases.
     - TX unit runs in both divider phases and after a restart into each,
       shell unit test tb_shell_clock_loss, and the routed time-base check
       of both capture sets
   * - R-15
     - At a lane swap the first marker carries the new source's S_in, so an
       error in the last interval before the swap moves to the wrong lane.
     - Degrades
     - The first marker after a switch carries the old source's S_in for the
       same marker index.
     - Core unit test tb_core_direction, model case model_map_skew,
       top-level scenario tb_bip_map_steps (long set)
   * - R-16
     - The acceptance window ignores the offset left by earlier map changes,
       so a second map can starve a lane.
     - Blocks
     - The window applies to the accumulated offset O_j minus the new skew.
     - Core unit test tb_xbar_ctrl (accumulated offset over two maps)
   * - R-17
     - After a relock at a new block phase, delayed blocks still in the ring
       are read with the new phase and leave one bit early or late.
     - Degrades
     - Phase changes are queued with their ring entry and adopted by the
       reader only there.
     - Ring unit scenario phase_skip and top-level scenario tb_lane_outage
       (relock at a new phase). The case at D = 60,000 runs as core unit
       cases relock60k and relock60k_split
   * - R-18
     - The TX PLLs feed back internally, so the route of the fabric reference
       switch in front of CLKI sets the TX phase. Moving only the switch LUT
       gave 0.75, 4.49 and 7.22 ns on that route, which moves the output
       bits by up to 2 bit times between builds and leaves 0.62 ns of hold
       on the time-base strobe.
     - Blocks
     - The switch LUT is fixed beside CLKI and fed from an explicit global
       buffer, the PLL phase is advanced by the nominal LUT and route
       delay, and the strobe is captured 3 ns after launch. The routed
       check bounds the LUT-to-CLKI route and the capture margins.
     - Shell and TX unit tests in both divider phases, the top-level smoke
       set (latency 792 on every lane), and the routed time-base check of
       the full-size run
   * - R-19
     - A step armed while a map switch is pending is checked against the
       old offset, so D + O can end 272 bits below -S and the lane sends
       only fill.
     - Degrades
     - A step or ramp armed during a pending switch is refused, and a map
       over a lane with a step or ramp in progress is refused with cause 4.
     - Ring unit scenarios switch_lead and switch_lag (arm refused during
       the switch), core unit test tb_xbar_ctrl (cause 4), model unit tests
   * - R-20
     - During a write-ahead switch both sources push phase changes into one
       queue, which can fill in 8 slots and go out of order after a relock
       of the new source.
     - Degrades
     - A held phase per writing source and pushes only in increasing entry
       order.
     - Ring unit scenario switch_relock
   * - R-21
     - A large negative step passes several queued phase changes, but only
       one is adopted per word.
     - Minor
     - The words after such a step carry fill until the queue has caught up,
       and the model treats them as don't care.
     - Ring unit test of a step across two queued changes
   * - R-22
     - STEP_POS and RAMP_POS of 21 bits cannot hold positions beyond
       2,097,151, which periods of 31,776 blocks or more need.
     - Minor
     - Both fields are 23 bits wide.
     - Ring unit scenario wide_pos and model unit tests

2.1 Shared Ring Memory and Reader
--------------------------------------------------------------------------------

The move to one ring memory per direction, indexed by input lane and switched
on the read side (Specification, sections 3.3, 3.4, 6, 7 and 8.3), was reviewed
in the same way from the requirements and the specification alone. The
findings are listed below. The specification takes the fixes of R-23, R-24,
R-26, R-28 and R-31, and of R-32 the block RAM tally. The other fixes are
proposed and listed in the Known Issues. A covering test marked as proposed is not
written yet.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-23
     - At D + O = -S word m reads entries m - 10 and m - 9 in the tick after
       the records of slot m - 9, while the records of slot m - 8 are written
       during that tick. The read lies one entry behind the write, not three
       as the Specification, section 7.1, states. At DT_MAX the oldest entry
       read, m - 1022, shares its address with m + 2, which is written at
       least nine slots after the read. No collision follows, but an
       assertion written from the stated gap fails at D + O = -S.
     - Minor
     - Sections 3.4 and 7.1 derive the rule from the read lead and the tick
       rule. Reads of word m address entries up to m - 9, all written before
       the tick, writes during the tick address m - 8 or later, and the
       oldest entry read is rewritten no earlier than nine slots after the
       read. The three-entry figure is dropped and DT_MAX keeps its value.
     - Assertion in tb_core_direction that no bank address is written and
       read in one cycle, run at D + O = -S and at DT_MAX with records back
       to back (proposed)
   * - R-24
     - Output 4 reads input 0 at D = 60,000 with O = -1,100 from an earlier
       map. Map A moves it to input 1, which leads input 0 by 1,000 bits
       (O' = -100), and its switch completes about 920 slots after marker n.
       Map B, which moves output 4 back to input 0, is armed in that time (a
       scheduler sequence that swaps at one marker and back at the next does
       this). XBAR_MAP still shows input 0, so the Specification, section
       8.3, never holds lane 4 for B. A completes, B is accepted with
       O'' = -1,100, and a step to D = 900 armed after the acceptance is
       checked against OUT_OFFSET = -100 and accepted. From marker n + 1 the
       lane runs at D + O = -200, 72 bits below -S, and word m needs entry
       m - 8 of input 0 in the tick that writes it. Lane 4 reads in cycle 4
       of the tick, 7 cycles after lane 7's record of slot m - 9 reached the
       ring memory and about when input 0's record of slot m - 8 is written,
       so it sends fill or undefined RAM data. If B is instead compared with the source
       at its arm, B is accepted without changing lane 4, which stays on
       input 1 although XBAR_NEXT names input 0.
     - Blocks
     - A lane is held in every cycle in which a pending or accepted map's
       source for it differs from XBAR_MAP, and while a switch of the lane
       is in progress, not only from the arm write. The evaluation compares
       each lane with the source it will have after any switch in progress.
     - Core unit test tb_xbar_ctrl with map B armed during the switch of
       map A and a step armed after B is accepted, which must be refused.
       Model case model_map_skew with the same sequence (proposed)
   * - R-25
     - Output j reads lane p at D = 0, and p relocks at slot v from phase 10
       to 40, adopted at word v + 12. A step to D = 60,000 in word v + 400
       moves the read position to about entry v - 520, before the adopted
       change, so every bit before 66v + 40 is fill under phase 40. Words
       v + 400 to about v + 922 (523 words, 69 us) carry fill although up to
       456 valid blocks of phase 10 are in the ring. The Specification,
       section 7.3, declares these words unspecified, so the step is not
       exact and the model cannot predict them. A step from 0 to 65,535 can
       leave about 990 such words.
     - Blocks
     - Each read takes the phase of the log region that holds its entries,
       found by a search of the source's log before the change word, which
       is known at least two words ahead. A log entry is kept while its
       region holds an entry that a word can still read, at most 14 regions
       because changes are at least 80 slots apart. The paragraph on
       unspecified words after a change of D is removed, which also closes
       R-21.
     - Ring unit scenario step_across_relock, D from 0 to 60,000 after a
       relock 400 slots back and from 60,000 to 0 across three logged
       changes, every word compared (proposed)
   * - R-26
     - Output j reads lane p at D = 60,000, and p relocks at slot 5,000 from
       phase 10 to 40. The change is adopted at word 5,921, the first whose
       first input position reaches 66 x 5,000 + 40. Word 5,920 starts at
       T = 329,994 and is read under phase 10, so its bits at T = 330,040 to
       330,059, the sync header and first 18 payload bits of the first new
       block, are fill. Up to 65 bits of that block can be lost, although
       the Specification, section 7.3, states that only the bits between the
       last old block and the first new block become fill.
     - Minor
     - A change is adopted at the first word whose last input position,
       66m + 65 - L - D - O_j, reaches 66e_c + ph_c. At least 63 unlocked
       records, or entries before e_first, precede every logged change, so
       that word holds no valid bit of the old phase and the stated claim
       holds.
     - Core unit case relock60k_split (verif-relock-split), which compares
       every bit of lane 3 around a relock at D = 60,000, the first new
       block included
   * - R-27
     - Records held 4 slots (264 bits) at the core ports and then delivered
       back to back catch up by 26 bits per slot. Words s + 9 to s + 14,
       where s is the first held slot, reach the core ports 142 down to 12
       bits after their deadline (Interface Specification, section 3.3) and
       are dropped. Section 3.3 of the Specification bounds the word path
       (at most 48 cycles) but does not fix it, so whether word s + 14 is
       late, and which slots send idle blocks, cannot be predicted. A 1-slot
       stall keeps 56 bits of margin, and a 16-slot stall drops 36 words per
       lane. No section states the tolerance or the outcome.
     - Minor
     - Section 3.3 states that records up to 122 bit times later than the
       bound of the Interface Specification, section 3.2, lose no word, and
       that a k-slot stall can drop up to ceil((66k - 122)/26) words per lane
       with the underflow flag set. The model treats those words and the BIP
       of each lane's next marker as don't care.
     - Core unit test tb_core_direction with stalls of 1, 4 and 16 slots,
       expecting no loss, at most 6 and at most 36 dropped words per lane
       (proposed)
   * - R-28
     - Output lane 0 alone has a step in word m, read a second time in cycle
       8 of its tick. In steady traffic the next tick starts 13 cycles after
       the first, so word m + 1 of lane 0 is read 5 cycles after word m. When
       the records of the next slot come back to back after late records the
       next tick starts in cycle 9, one cycle after. The Specification,
       section 9, lets words of different lanes follow each other in
       consecutive cycles and says nothing of one lane. With an output marker
       engine of up to 6 cycles (section 3.3) and a per-lane store, word
       m + 1 can read lane 0's accumulator before word m has written it, and
       the next BIP3 of lane 0 is wrong.
     - Degrades
     - A tick with any second read lasts 16 cycles, so the reads of one
       output lane are at least 8 cycles apart. The budget of section 3.3 is
       unchanged, because its lane schedule term already allows a 16-cycle
       tick. Section 9 states the minimum spacing of one lane's words.
     - tb_core_direction with a step on output lane 0 alone, in steady
       traffic and after records back to back, BIP3 of the next marker
       compared with the model (proposed)
   * - R-29
     - Input 1 lags input 0 by 40 bits and misses marker n (a bit error in
       byte 0), so it stays LOCKED with its last tagged marker at n - 1. A
       map that moves output 0 to input 1 and is evaluated after marker n
       takes s from marker n of input 0 and marker n - 1 of input 1. At
       P_M = 16,384 the slot difference is -16,384 and the map is refused
       with cause 3 although the skew is 40 bits. At P_M = 65,535 the 16-bit
       difference wraps to +1, s = 106 and O' = -106 passes the window.
       From marker n + 1 output 0 then skips input 1's marker and runs 66
       bits ahead of the other lanes. For P_M above 32,768 the error is
       66 x (65,536 - P_M) bits.
     - Blocks
     - Each lane keeps the slot of its last expected marker in LOCKED,
       matched or missed, with its held phase. The skew s and the reference
       lane's t are formed from these, so markers of the same index are
       compared whatever the misses.
     - tb_xbar_ctrl with one missed marker of the new source before the
       evaluation, at P_M = 16,384 and 65,535 (proposed)
   * - R-30
     - A map moves output 2 to input 5, which then loses and regains block
       lock at a new phase every 80 slots. Its 17th change comes about 1,360
       slots after the acceptance, long before marker n. Output 2 is about to
       read input 5 and has adopted none of its changes, so under the
       Specification, section 7.2, that change is not logged and input 5's
       records of the new phase are written with valid = 0 until a change is
       adopted. No further change comes once input 5 stays locked, so output
       5, and output 2 after its switch, send fill while input 5 is locked.
     - Minor
     - From the acceptance the switching lane follows q's log as a reader at
       D_j + O', adopting changes as section 7.3 does, and keeps that place at
       N. A change held back by a full log is logged at the first record
       after an entry frees.
     - Ring unit scenario switch_relock with 17 relocks of the new source
       between the acceptance and the marker (proposed)
   * - R-31
     - A step armed on output 2 reaches the core in cycle 0, is acknowledged
       in cycle 10 and may be checked until cycle 40. A map arm that changes
       output 2 reaches the core in cycle 20. The Specification, section 8.3,
       does not say when the hold is sampled. Sampled at the end of the
       check, it refuses the step written first while the later map takes
       effect, contrary to section 8.3 and the Interface Specification,
       section 6. A scheduler step on lane 2 and a host XBAR_CTRL write in one
       cycle are not writes to the same lane under section 13.3, so neither
       rule orders them. A host write that only clears FILL_WORDS of lane 2
       overrides a scheduler step on lane 2 in the same cycle.
     - Degrades
     - Every arm condition of a step or ramp, the hold included, is sampled
       in the cycle in which the arm reaches the core registers. A map arm
       counts as a write to each lane whose source it changes. Scheduler
       actions enter the same arm sequence as register writes, after a host
       write of the same cycle, and only a host arm or abort on the lane
       overrides a scheduler action.
     - verif-arm-window, a step or ramp arm swept over every cycle around
       the map's arm and its evaluation; the same-cycle scheduler cases in
       the statistics unit test
   * - R-32
     - The ring memories take 2 x 2 x 18 = 72 DP16KD, 8 more than the 64 of
       the requirements' unit table (16 skew rings of 4). With the table's
       figures for the other units (16 + 32 + 8 + 4) the core needs 132
       block RAMs against 124, and the specification tallies block RAMs
       nowhere.
     - Minor
     - The specification lists block RAMs per unit and image against 124.
       Each bank is built from 2048x9 blocks, 8 wide and 2 deep with a 2:1
       select (16 per bank, 64 in all), if the bit shifter timing allows,
       or the other units are shown to fit in 52.
     - Fit check of every image's synthesis in make synth (at most 124
       EBR and the device's logic), seen to fail on a fixture with 125 EBR

2.2 Capture, Statistics, Scheduler, Generator and Flash Sections
--------------------------------------------------------------------------------

The sections on the generator and checker, triggered block capture, statistics
and impairment scheduler (Specification, sections 13.1 to 13.3) and the
registers, meeting requests and flash image behind them (Interface
Specification, sections 5.3, 5.4, 5.6, 6 and 7) were reviewed after their
first RTL was written, from the requirements and the two specifications alone.
The findings are listed below. The fixes of R-33 to R-37 (capture) and R-43
and R-44 (checker and fallback documents) are in the specification with their
tests. The other fixes are proposed and listed in the Known Issues, and a
covering test marked as proposed is not written yet.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-33
     - CAP_PRE and CAP_POST keep their reset values of 2,048, and lane 5
       loses block lock in slot s in mid-traffic. The window runs from lane 5
       of slot s - 256 to lane 4 of slot s + 256, which is 4,096 entries in
       513 groups. Groups s - 256 and s + 256 share one word of the 512-word
       time table, so three entries at one end of the window (or five at the
       other, depending on when the word is written) show the slot and phases
       of the other slot, 33,792 bits off in T. Every full window whose oldest
       entry is not lane 0 fails, which at the reset values is every trigger
       on lanes 1 to 7, and so does CAP_POST = 4,096 with a trigger on any
       lane but 0.
     - Degrades
     - The time table is removed. The slot of an entry is the trigger entry's
       slot plus its distance from it in whole groups, because a window never
       spans a gap in T. The lane field of an entry, which its address gives,
       holds a 3-bit phase epoch instead, and a log of 8 phases per lane in
       distributed RAM gives the phase of each epoch (at most 8 epochs of a
       lane in 513 slots, because a relock takes at least 80 slots). This also
       removes the 2 EBR of R-34.
     - Capture unit test (make capture-unit) at CAP_PRE = CAP_POST = 2,048
       with triggers on lanes 0, 5 and 7, and at CAP_POST = 4,096 with a
       trigger on lane 7, with lanes 2 and 5 changing phase every 80 slots and
       a slot wrap inside the window, every CAP_INFO word compared with the
       records. Top-level scenario tb_capture_readout, a window of 4,096
       entries triggered on lane 6 of direction BA, read at both ends
   * - R-34
     - The capture ring of 4,096 entries of 72 bits takes 16 DP16KD in
       2048x9 mode and the time table of 512 words of 72 bits 2 more in
       512x36 mode, so a capture unit takes 18 EBR against 16 in the unit
       table and in the tally of the Specification, section 7.1. The
       statistics unit takes 5 (section 13.3.4) where section 7.1 counts 8.
       The device then holds 72 + 4 + 36 + 5 = 117 of 124, not 116, and
       capture and statistics together take 41 against 40 in the unit table.
     - Minor
     - The fix of R-33 brings a capture unit to 16 EBR, as section 7.1 counts
       it. Section 7.1 takes the statistics figure from section 13.3.4,
       72 + 4 + 32 + 5 = 113 of 124.
     - Synthesis of the capture unit alone (make capture-ooc), which fails
       above 16 DP16KD. Block RAM count per unit of both images checked in CI
       as proposed in R-32 (proposed)
   * - R-35
     - A capture is armed with CAP_ENABLE bit 2 clear, so a stop is no
       trigger, and the host sets DOMAIN_RESET bit 1 for 1 ms. After the
       release every lane hunts for at least 64 slots, so all records of the
       first taken slot are not locked. The stop does not reset the unit, and
       the Specification, section 13.2, does not say whether "the record of
       the same lane in the slot before" is the last record before the stop.
       If it is, all eight enabled lanes meet the block lock loss condition
       in that slot, the window captures the relock, and the real loss that
       the host waits for is missed because the window is held. Whether a
       loss in the first taken slot after an arm triggers is open in the same
       way, because the slot before it is neither taken nor checked.
     - Degrades
     - The unit keeps the lock bit of every record that the direction
       delivers while its run is high, taken or not, and sets it to not
       locked when the run falls or a pairing fault drops the waiting
       records. A loss in the first taken slot after an arm then triggers,
       and the first slot after a return never does.
     - Capture unit test with a run that falls while armed with bit 2 clear
       and 70 unlocked slots after the return (no trigger, fill restarted),
       and with a lock loss in the first taken slot after an arm (trigger)
   * - R-36
     - Lane 2 triggers with CAP_POST = 2,048, and the host reads CAP_COUNT
       20 us later, in the post state. The Specification, section 13.2, has
       CAP_COUNT read the window once the trigger is seen, and the Interface
       Specification, section 5.3, has it read 0 until the window is done. In
       a second case the unit is armed with bit 2 set, has taken 5,000
       records with N_pre = 2,048, and the clock from A stops. The last taken
       record is the trigger record, but the window ends after it with no
       post-trigger entries, so CAP_COUNT can read 2,048 (trigger entry
       outside the window, as with N_post = 0) or 2,049 (trigger entry as its
       last entry).
     - Minor
     - CAP_COUNT reads 0 until the window is done, in both documents. At a
       stop while armed the last taken record is the trigger entry and the
       last entry of the window, so CAP_COUNT bits [12:0] read the smaller of
       the records taken, N_pre + 1 and 4,096, and bits [28:16] one less.
     - Capture unit test reading CAP_COUNT in the post state, and after stops
       while armed with fewer records taken than N_pre and with more (N_pre
       = 16 and 0)
   * - R-37
     - The host writes CAP_CTRL = 0x3 (arm and trigger by hand) while the
       unit is idle or done. The Interface Specification, section 6, fixes an
       arm with an abort but not an arm with a trigger by hand, and a trigger
       by hand while not armed has no effect, so the result can be a window
       triggered on the first taken record or a plain arm. CAP_CTRL bit 6
       (record pairing error) is set by no rule of the Specification, section
       13.2, so no test can provoke or expect it.
     - Minor
     - An arm with bit 1 makes the first taken record the trigger record.
       Bit 6 is set when an event of the input side arrives with no record
       waiting or for another lane, when a record waits more than 16 cycles
       for its event, or when a 17th record would wait. The waiting records
       are dropped, and the unit acts as at a stop with CAP_ENABLE bit 2
       clear.
     - Capture unit test writing 0x3 in each of the four states, an event
       forced with no record waiting while armed, and events held back 24
       cycles in the post state. Top-level scenario tb_capture_rearm arms
       with 0x3
   * - R-38
     - The clock from A stops after lane 0 of direction AB has counted three
       lock losses, and the host reads 0x4020 (IN_LOCK_LOSSES of input lane
       0) and writes SCHED_KEY of AB while the direction is held. The
       Specification, section 13.3.4, and the Interface Specification,
       section 5.4, give 3 and accept the write. The Interface Specification,
       section 5.5, exempts only the capture registers, so it gives 0 and
       discards the write.
     - Minor
     - Section 5.5 exempts the statistics and scheduler registers as well.
     - Top-level test with a receive domain reset of rxa, reading the AB
       counters and writing SCHED_KEY while held and in the first cycle
       after the release (proposed)
   * - R-39
     - An earlier scheduled swap left XBAR_NEXT = 0x76543201, and the table
       swaps lanes 0 and 1 back with XBAR_NEXT = 0x76543210 and an
       XBAR_CTRL arm at (4, 4000). The host clears the XBAR_CTRL flags (a
       write of 0xE) in the cycle of the scheduled XBAR_NEXT write. The
       Specification, section 13.3.3, drops that write and goes on, so the
       scheduled arm maps 0x76543201 again and the lanes stay swapped. In
       the same way a host clear of FILL_WORDS of a lane drops a scheduled
       RAMP_TARGET of 6,000, and the ramp that follows runs from D = 5,000 to
       the old target 0. The fix of R-31, under which only a host arm or
       abort of the lane overrides a scheduler action, is not in section
       13.3.3.
     - Degrades
     - Only a host write of CHANGE_CTRL or DAMAGE_CTRL of the lane, or of
       XBAR_CTRL for a map, drops a scheduled write, and only a scheduled
       write of one of these arm registers. Every other meeting holds the
       scheduled write for one cycle. A dropped entry stops the table and
       sets SCHED_STATUS bit 2, so no later entry of the same impairment
       fires with old values.
     - Scheduler unit test with a host write of XBAR_CTRL flags, FILL_WORDS
       and OUT_FLAGS in the cycle of each entry of a map, a step and a ramp
       (proposed)
   * - R-40
     - At P_M = 1,024 output lane 2 runs at D = 60,000, and the table swaps
       lanes at (3, 100), back at (4, 100) and again at (5, 100). The second
       map is evaluated at t4 + 512 while lane 2 still completes the first
       switch (until about t4 + 920), so it stays pending and switches one
       marker late. The third arm, at t5 + 100, is refused as busy. A busy
       refusal sets only XBAR_CTRL bit 3 and no OUT_FLAGS bit 2, so the
       Specification, section 13.3.1, counts it in no OUT_REFUSED, contrary
       to the Interface Specification, section 6, and SCHED_STATUS shows
       nothing. The table goes on as if the third map had been applied.
     - Degrades
     - A scheduled write that is refused (a map refused as busy or at its
       evaluation, or a step or ramp refused at its check) sets a new
       SCHED_STATUS bit 4 and counts in a new SCHED_REFUSED register.
       Section 6 states that a busy refusal counts in no OUT_REFUSED.
     - Scheduler unit test with the three maps above at D = 60,000,
       checking SCHED_STATUS, SCHED_REFUSED and OUT_REFUSED (proposed)
   * - R-41
     - A table steps output lane 3 at (k, 8,192) for k = 1 to 20 with key
       lane 0 at P_M = 16,384. A bit error in byte 0 of key marker 4 makes it
       a miss, so m stays at 3 and the entry (4, 8,192) fires half an
       interval after marker 5. Every later entry then lands one interval
       (2.16 ms) late, and nothing reports it. A lock loss of the key lane
       (misses at markers 4 to 7, candidate at 8, tagged at 9) shifts the
       rest of the table by five intervals.
     - Degrades
     - m counts the expected marker slots of the key lane in LOCKED, matched
       or missed (the slot kept for R-29), and n restarts there. A lock loss
       of the key lane while the table runs stops the table and sets a new
       SCHED_STATUS bit 5, because the marker index is lost.
     - Scheduler unit test with one missed key marker and with a key lock
       loss, every entry's firing slot compared (proposed)
   * - R-42
     - At P_M = 16,384 the key lane and the reference lane are lane 0 with
       no skew, and XBAR_NEXT and XBAR_CTRL sit at (3, 8,190). The
       Specification, section 13.3.2, promises the switch at marker 4,
       because b is below P_M/2. The XBAR_CTRL entry is the second at its
       point and takes effect up to 90 cycles (6.8 slots) after the key
       record, while the reference lane's mid-interval record reaches the
       input side about 27 cycles after it. The map then waits for the next
       mid-interval and switches at marker 5. With the key lane 2 slots
       ahead of the reference lane, b = 8,193 can switch at marker 4.
     - Minor
     - Section 13.3.2 states the band. With d the lag in slots of the
       reference lane behind the key lane, b up to P_M/2 + d - 8 switches at
       marker c + 1, b from P_M/2 + d on at marker c + 2, and either can
       happen between.
     - Scheduler unit test sweeping b around P_M/2 with the key lane ahead
       of, level with and behind the reference lane (proposed)
   * - R-43
     - At P_M = 16,384 the loopback of lane 0 into direction BA opens, and
       lanes 1 to 7 stay locked with a skew of 300 bits. Lane 0 leaves
       LOCKED at once through the block lock loss, without a missed marker,
       so the rule that drops it as the reference at its fourth miss does
       not apply, and the Specification, section 13.1, keeps measuring
       against its last tagged marker. After n intervals x is 300 +
       1,081,344n modulo 2^26, which at n = 62 (134 ms) is -65,236. That lies
       within H, so SKEW reads -65,236 and SKEW_COUNT counts it, and so again
       at n = 63. In the same way, after a reset lane 3 can lock first, at
       T = 66 x 20,000 + 10, and measured against an empty reference of 0
       it reads a skew of 238,666.
     - Degrades
     - A lane is measured only while lane 0 is LOCKED and has had a tagged
       marker since the reset of the direction. Lane 0 is dropped as the
       reference whenever it leaves LOCKED, for any reason. The model keeps
       T modulo 2^26 bits as the checker does.
     - Checker unit test tb_skew at P_M = 16,384, with lane 0 out of block
       lock for 70 intervals and with lane 3 tagged at T = 66 x 20,000 + 10
       before lane 0 after a reset, where no measurement is expected. Its
       trace is compared with the model, which has tests of the same cases.
   * - R-44
     - The Interface Specification, section 5.1, gives LATENCY as LAT0
       (792) in every image, but the fallback image passes no bit, and no
       value is given for it. In the fallback image a core access while
       DOMAIN_RESET bit 0 is set answers status 1 under section 3.4 (the
       shell answers at once) and status 2 under sections 5.5 and 7.3. A test
       that the shell map reads the same in all three images cannot be
       written.
     - Minor
     - LATENCY reads 792 in the fallback image too, as its core drives it,
       and section 7.3 says so. The shell answers a core access while the
       core is held in reset with status 1 in every image, as section 3.4
       states, and sections 5.5 and 7.3 now state it too.
     - tb_fallback_smoke reads every shell register, LATENCY included. A core
       access during a core reset in the fallback image (proposed)
   * - R-45
     - The Specification, section 13, states that its units are not built
       yet, and the Interface Specification, section 5.3, has 0x4000 to
       0x4FFF answer status 2 while the statistics unit is not built. With
       the first RTL written, a test cannot tell which answer is required.
       Section 3.4 gives 9 cycles for a capture access but no figure for a
       statistics access with the unit present, and section 5.4 gives only 8
       cycles on the aux port.
     - Minor
     - Both statements go once the units are in the images, and section 3.4
       lists the cycles from reg_req to reg_ack for a counter read, a
       scheduler register and a table entry.
     - Register map walk over 0x3000 to 0x4FFF in both images, checking
       status and cycles (proposed)
