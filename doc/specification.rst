================================================================================
Lane Impairment Tester Specification
================================================================================

1 Design
================================================================================

The tester is placed inline between endpoint A (left connector) and endpoint B
(right connector) of a chip-to-chip link and carries both directions. Each
direction has eight LVDS lanes at 500 Mb/s and one forwarded clock. Direction
AB carries A's traffic to B and direction BA the reverse.

The passthrough image delays each lane to the bit, reorders lanes at a marker
boundary, damages chosen marker fields and recomputes BIP-8, so that the
receiving endpoint sees exactly the intended errors and nothing else. The
generator image sends its own traffic toward both endpoints and checks what
returns. The fallback image carries the shell and an idle core. The three
images share one shell (lane receivers and transmitters, clocking, loss
supervisor, host bridge, shell registers), which is placed on the same sites in
every image. The device is an LFE5U-85F, speed grade 8, in the CABGA554
package.

The core runs on one 100 MHz clock (core_clk) and contains no clock-domain
crossing. All crossings are in the shell and are listed in the Clock and Reset
Plan, section 6. The shell and core exchange receive records, output words and
register accesses across a boundary that is registered on both sides (Interface
Specification, section 3).

2 Lane Format
================================================================================

2.1 Blocks
--------------------------------------------------------------------------------

A lane carries 66-bit blocks, bit 0 first. Bits 0 and 1 are the sync header
(data blocks send 0 then 1, control blocks 1 then 0). Payload byte k (k = 0 to
7) occupies block bits 2 + 8k to 9 + 8k, least significant bit first. In the
RTL a block is a vector [65:0] whose bit n is block bit n.

2.2 Alignment Marker
--------------------------------------------------------------------------------

Every lane carries an alignment marker every P_M blocks. P_M is the
MARKER_PERIOD register, 16,384 after reset, so that a marker interval lasts
1,081,344 bit times (2.163 ms). The register accepts 128 to 65,535, and a
smaller value written is stored as 128. Short periods exist so that the same
RTL and netlist can be simulated with short frames.

The period can be written in mid-traffic. A new value reaches the core one
core_clk register after the shell register, and each unit then takes it at its
own point, as listed below. A record or block that is handled while the write
is in progress, between the command and its acknowledge, can use either value.

==================  ==========================================================  =====================================================
Unit                Takes P_M                                                   Effect of a change in mid-traffic
==================  ==========================================================  =====================================================
Input side of the   When a record schedules the lane's next expected marker,    Expected slots already scheduled keep their place. A
marker engine       that is the marker record that moves the lane from HUNT     lane whose markers fall on the new spacing stays
                    to CONFIRM and the record at each expected slot in          LOCKED. The markers between pass untagged as
                    CONFIRM and LOCKED (section 5). The next marker is          ordinary blocks, so the next tagged marker carries
                    expected P_M slots after that record.                       the syndrome of all blocks since the last tagged
                                                                                one. Any other lane misses and loses marker lock at
                                                                                the fourth miss, then hunts with the new period.
Crossbar            At every record of the reference lane, which evaluates a    When the new middle already lies behind, the map
                    pending map when its slot equals t + floor(P_M/2)           waits for the next tagged marker of the reference
                    (section 6.1).                                              lane.
Steps and ramps     At the arm, for the bound on P (section 8.3).               Armed changes keep their positions.
Supervisor          At each block of the lock timeout count (section 11.1).     The timeout is counted in the blocks as they come.
Idle generator      From the transmit copy of the register, which takes a       The next marker is the first block that comes the
                    value only after two equal samples in the transmit clock    new P_M or more blocks after the last one, which
                    and is 16,384 during a transmit reset. A block is a         can be the block right after the change. BIP3 of
                    marker when it comes P_M or more blocks after the last      every marker covers the blocks since the previous
                    marker.                                                     marker, so it stays valid.
==================  ==========================================================  =====================================================

The output side of the marker engine does not use P_M, because it follows the
marker tags of the ring entries (section 9).

The marker is a control block with the payload bytes below.

====  ============  =====================
Byte  Value         Content
====  ============  =====================
0     0x47          M0
1     lane number   0 to 7
2     0xB3          M2
3     BIP3          BIP-8 of the interval
4     0xB8          complement of M0
5     ~lane number  complement of byte 1
6     0x4C          complement of M2
7     BIP7          complement of BIP3
====  ============  =====================

A block matches the marker pattern when its sync header is a control header,
bytes 0, 2, 4 and 6 hold the fixed values and byte 5 is the complement of byte
1. The lane number and the BIP bytes are not part of the match.

2.3 BIP-8
--------------------------------------------------------------------------------

BIP bit i is the even parity of all block bits mapped to i. Block bit 0 maps to
BIP bit 3, block bit 1 to BIP bit 4, and block bit n (n >= 2) to BIP bit
(n - 2) mod 8. The interval of a marker runs from the first bit of the previous
marker up to the last bit before this marker. Receivers check BIP3, and BIP7 is
carried only as its complement.

2.4 Fill and Idle Blocks
--------------------------------------------------------------------------------

The defined fill is an error block with a valid sync header: control header,
byte 0 = 0x1E, then eight 7-bit codes of 0x1E (code c at block bits 10 + 7c to
16 + 7c). Fill is block aligned to the output lane's block phase, so a receiver
keeps block lock while fill is sent.

An idle block is a control block with byte 0 = 0x1E and 56 zero bits. The idle
stream of a transmit direction is defined in section 10.3.

3 Time Base and Latency
================================================================================

3.1 Time Base
--------------------------------------------------------------------------------

Each direction has a time base T that counts bit times of its received lanes,
four per rx_sclk cycle. T is held as a slot and an offset,
T = 66 x slot + offset with the offset from 0 to 65, so that no division by 66
is needed. The slot is a 32-bit count in the shell, and its 16 low bits cross
to the core. All lanes of a direction share the count. The time of a received
bit is its index in this count at the input pins, and a block of a lane with
block phase ph starts at T = 66s + ph, where s is its slot.

T restarts at 0 with each receive gearing restart, that is at power-up and at
each return from fallback (section 11). The bit that receives T = 0 is not
related to the block boundaries of any lane, so block phases differ from one
restart to the next. A receive domain reset alone does not restart T.

The transmitters of a direction run on a PLL locked to that direction's receive
clock, so the transmit time base follows T at a fixed phase. It is loaded from
T after each transmit gearing restart through the time-base link (Clock and
Reset Plan, section 5). The transmitter compares each later strobe with its own
count. The result of that comparison is not visible in any register.

3.2 Latency
--------------------------------------------------------------------------------

The latency is set by arithmetic on T and not by the depth of any pipeline.
Output word m of a lane holds the bits at output positions 66m to 66m + 65.
Output position n carries the bit at ring position n - L - D, and ring position
R of an input bit with time T is R = T + O, where D is the lane's programmed
delay and O the offset accumulated by lane reorders (section 6). The
transmitter places output position n on the pin at the instant input bit
T = n + IO arrives at the input pins. The constants are listed below.

======  ===========  ==============================================
Symbol  Value        Meaning
======  ===========  ==============================================
S       128 bits     input-skew allowance for lane reorders
L       726 bits     core delay, pipeline budget 598 bits plus S
IO      66 bits      input pin to output pin outside the core delay
LAT0    792 bits     L + IO, total latency at D = 0 and O = 0
DT_MAX  66,660 bits  largest D + O the ring can hold
======  ===========  ==============================================

An input bit therefore leaves the output pins exactly LAT0 + D + O bit times
after it arrived. LAT0 is 1.584 us, below the 2 us limit of the requirements,
and it is the same on every lane, after every reset and after every relock,
because no term depends on a FIFO level or a lock event. The LATENCY register
reads LAT0.

3.3 Pipeline Budget
--------------------------------------------------------------------------------

With a lane at D + O = -S, the newest input bit that word m needs is
T = 66m + 65 - L + S = 66m - 533. It lies in a block that starts in slot m - 9
or earlier, so word m is read after the records of slot m - 9 (read lead K = 9,
section 7.3). The worst-case path from that slot to the transmitter is listed
below in bit times of the input pins (five per core_clk cycle).

=======================================  =====================  ========================================
Step                                     Input bit at the pins  Basis
=======================================  =====================  ========================================
Records of slot m - 9 at the core ports  66m - 351              at most 243 bits after T = 66(m - 9)
                                                                (Interface Specification, section 3.2)
Word m at the core ports                 66m - 111              at most 48 core cycles, 240 bits:
                                                                boundary, marker engine and block bus
                                                                7, read tick 3, lane schedule up to 15,
                                                                reader and ring read 10, bit shifter
                                                                and merge 4, output marker engine up to
                                                                6, output queue and register 3
Deadline of word m at the core ports     66m + 11               Interface Specification, section 3.3
=======================================  =====================  ========================================

The margin is therefore at least 122 bit times (24 core cycles). The lane
schedule term covers the eighth lane of a tick whose eight lanes all need a
second read (section 7.4). A tick waits for the reads of the previous tick, so
after records that arrive late the reads catch up at one slot per 8 core cycles
plus one cycle per second read. A word reaches the transmitter no more than
about 250 bit times ahead of its deadline, so a lane holds at most about five of
the 16 words of its FIFO.

3.4 Ring Capacity
--------------------------------------------------------------------------------

Each input lane owns 1,024 entries of one block each, 67,584 bits, in the ring
memory of its direction (section 7.1). The largest total delay is
DT_MAX = 66 x 1,024 - L - 3 x 66 = 66,660 bits. The oldest entry that word m
can then read is m - 1,022, which is rewritten with the records of slot m + 2,
at least nine slots after the read. The
spare of a lane at delay D is spare(D) = DT_MAX - D, which is 1,125 bits at
D = 65,535.

4 Receive Path
================================================================================

4.1 Block Lock
--------------------------------------------------------------------------------

Each lane receiver takes four bits per rx_sclk cycle from an IDDRX2F, earliest
bit first, and hunts for block lock as in IEEE 802.3 clause 49. The receiver
tests one block phase at a time, and a sync header is valid when its two bits
differ.

* After a reset of the receivers the hunt starts at phase 0.
* While hunting, an invalid header moves the tested phase one bit later and
  restarts the count, so the next tested block starts 67 bits after the start of
  the last one. 64 consecutive valid headers lock the lane, and the block with
  the 64th valid header is the first locked block.
* While locked, headers are counted in windows of 64, the first window starting
  with the first header after lock. The 16th invalid header within one window
  unlocks the lane and moves the phase one bit later. Its block is the first
  unlocked block.

The block phase ph (0 to 65) is the position of block starts within a slot. The
receive CLKDIVF can start in either of its two phases after a restart. Both T
and the block boundaries are referred to the input pins, so the divider phase
has no effect on records or latency.

4.2 Records
--------------------------------------------------------------------------------

For each slot s the shell delivers one record per lane, in lane order, to the
core. A record holds the block that starts in slot s, its phase, and whether
the lane was locked for that block. An unlocked lane still delivers its record,
marked not locked, with the last locked phase and a block that has no meaning.
The eight records of a slot occupy eight of the 13.2 core cycles of a slot (61
% of the block bus). The timing of records at the core ports is given in the
Interface Specification, section 3.2.

5 Marker Engine, Input Side
================================================================================

The input side follows each source lane of a direction with three states (HUNT,
CONFIRM, LOCKED). Only LOCKED counts as marker-locked (IN_STATUS bit 1).
Records are processed as listed below.

* A record that is not block-locked sends the lane to HUNT at once. When the
  lane was LOCKED, this counts one lock loss.
* HUNT: a block that matches the marker pattern makes the lane CONFIRM. The
  slot P_M slots later is expected, and BIP accumulation restarts with that
  block.
* CONFIRM: the block at the expected slot decides. When it matches, the lane is
  LOCKED and the block is a tagged marker. Otherwise the lane returns to HUNT
  without a lock loss, and that block is not taken as a new candidate. Matching
  blocks at other slots are ignored.
* LOCKED: only the block at each expected slot is examined, and the next slot
  is scheduled P_M slots later with P_M as it is then. A match is a tagged
  marker and clears the miss count. A block that does not match is a miss, and
  the fourth consecutive miss returns the lane to HUNT and counts one lock
  loss.

BIP-8 is accumulated over all blocks from the marker that restarted it
(inclusive). At a tagged marker the syndrome S_in = received BIP3 XOR
accumulated BIP is formed, the accumulation restarts with the marker, and S_in
is written into the marker's BIP3 byte (block bits 26 to 33) before the block
goes on to the rings with its marker tag. A miss does not restart the
accumulation, so the next tagged marker carries the syndrome of all intervals
since the previous one.

Tagged markers are counted (IN_STATUS), those with S_in not zero are counted as
BIP errors (IN_BIP_ERRORS), the last S_in is kept (IN_SYNDROME), and each move
from LOCKED to HUNT is counted (IN_LOCK_LOSSES). A reset or a stop of the
direction clears the state without counting a loss. IN_STATUS bit 0 and bits
[14:8] show the block lock and phase of the lane's last record. The slot and
phase of each lane's last tagged marker are kept for the crossbar.

6 Crossbar
================================================================================

6.1 Evaluation
--------------------------------------------------------------------------------

Each output lane j has a source lane, a delay D_j and an offset O_j (bits,
signed, zero after reset). After reset output j takes input j.

The host writes a new map into XBAR_NEXT and arms it through XBAR_CTRL, which
latches the map at the write. A map armed while another is pending is refused
as busy, and the pending map continues. An armed map is evaluated when the
record of the reference lane at slot t + floor(P_M/2) passes the input side of
the marker engine, where t is the slot of that lane's last tagged marker. The
reference lane is the lowest-numbered marker-locked input lane. While no lane
is marker-locked the map stays pending. Arming at mid-interval makes the next
marker of every lane carry the same index, because the skew between lanes is
far below half an interval.

For each output lane j whose source changes from p to q, the evaluation checks
the conditions below in order. The first that fails gives the cause reported in
XBAR_CTRL.

1. Both p and q must be marker-locked (cause 1).
2. The skew s = T_q - T_p of the last tagged markers of q and p is formed in
   bits (T = 66 x slot + phase, 16-bit slot difference taken as signed). The
   new offset is O' = O_j - s, and D_j + O' >= -S must hold (cause 2).
3. D_j + O' <= DT_MAX must hold (cause 3).
4. No step or ramp may be pending or running on lane j (cause 4).

The window applies to the accumulated offset, so a sequence of maps cannot leave
a lane outside what a single map would be allowed. Condition 4 and the refusal
of a step or ramp on a lane held by a map (section 8.3) keep D and O from
changing together. If any lane fails, the whole map is
refused and no lane changes. XBAR_CTRL then holds the lowest-numbered failing
lane and its cause until the next refusal, and each failing lane sets its
OUT_FLAGS bit 2. When all lanes pass, the map is accepted and each changing lane
is asked to switch. When no lane fails but a changing lane is still completing
the switch of an earlier map, the map stays pending and is evaluated again at
the next mid-interval. Such a lane is checked against the source and offset it
has until that switch completes. A lane that is still completing a switch counts
as changing only when the map names a source other than its XBAR_MAP source.
Otherwise the map does not wait for it, and the lane ends on the source of the
earlier switch. Accepting and refusing set their XBAR_CTRL bits without clearing
each other.

6.2 Switch
--------------------------------------------------------------------------------

Output j switches at the output position N of the first tagged marker that
either source writes into the ring memory after the switch request reaches it,
normally marker n of both sources. For a marker of p at T_p, N = T_p + L + D_j +
O_j, and for a marker of q at T_q, N = T_q + L + D_j + O'. Both give the same N
for marker n, because O' = O_j - s. Output bits before N come from p under O_j,
and bits from N on come from q under O'. The marker sent at N is q's marker
block carrying the S_in of p's record at the same output position, because p
supplied the interval that ends there. If that record of p is not a tagged
marker, S_in is zero. The block phase of the output does not change at a
switch, because q's phase minus s equals p's phase modulo 66.

The switch completes when the word that holds N is built (section 7.3), which
is about L + D_j + O_j bit times after the marker arrived. XBAR_MAP and
OUT_OFFSET show q and O' from the cycle in which the switch of output j has
completed, and the latency of output j is then LAT0 + D_j + O_j.

When neither source writes a tagged marker within 65,536 records of p after the
request, the switch is given up and the lane keeps p and O_j. The map is then
reported as refused with cause 1: XBAR_CTRL bit 2 is set, bit 1 is cleared,
bits [6:4] name the lane, and OUT_FLAGS bit 2 of the lane is set. When several
lanes give up in the same cycle, the lowest is named and every one is flagged.
Lanes whose switch completed keep their new source, so such a map can be left
partly applied.

7 Skew Ring and Reader
================================================================================

7.1 Ring Memory
--------------------------------------------------------------------------------

Each direction keeps the blocks of its eight input lanes in one ring memory of
8,192 entries of 72 bits, 1,024 entries per input lane. The memory has two
banks, one for even and one for odd entries, each of 4,096 entries in 18 DP16KD
blocks in 4096x4 mode, so that one read on port B of both banks returns entries
k and k + 1 of one lane in the same cycle. Port A only writes and port B only
reads. The entry layout is listed below.

=======  =======================================
Bits     Content
=======  =======================================
[65:0]   block
[66]     valid
[67]     lap, bit 10 of the extended entry index
[68]     marker tag
[71:69]  zero
=======  =======================================

Entry indices are extended to 16 bits, and the RAM address is the lane and the
low 10 bits of the index. A reset does not clear the RAM. Each port of the 36
DP16KD is enabled only in the cycles of its own reads or writes. An idle port
with its enable held high would read the row on its address pins, and a write to
that row on the other port in the same cycle is a collision that the device
leaves undefined. A read never addresses the entry being written. Word m reads
entries up to m - 9, all written before its tick, the writes during the tick go
to entry m - 8 or later, and the oldest entry it reads is rewritten at least
nine slots later (section 3.4).

The ring memories of both directions take 72 DP16KD. With the host bridge and
core registers (4), the two capture units (2 x 16) and the statistics unit (5)
the passthrough image holds 113 of the 124 block RAMs of the unit budget.

7.2 Writer
--------------------------------------------------------------------------------

Every record is written to its own lane's entry e = s, its slot, in the cycle
after it reaches the ring memory, so the writer never waits. The block then
occupies input positions 66e + ph to 66e + ph + 65 of the lane.

* A record that is not locked is written with valid = 0, so that a lane that
  loses lock for any length of time leaves fill behind and never old blocks.
* The first extended entry written after a reset of the direction is kept per
  lane as e_first. Reads of entries before e_first are fill, so an entry is not
  read before it has been written since the reset. The bound lapses once the
  lane has written 1,024 entries past it, because all older entries have then
  been overwritten.
* Each input lane keeps a held phase, zero after reset, and a log of its last 16
  phase changes. When a locked record's phase differs from the held phase, the
  pair (e, ph) is appended to the log and ph becomes the held phase. A lane needs
  at least 80 slots to lose and regain block lock, so 16 changes cover the 1,024
  entries of the ring.
* A change that would overwrite a log entry which an output lane reading this
  lane (or about to, at a pending switch) has not adopted yet is not logged. Its
  record is written with valid = 0, and so are the following records of that
  phase, until the reader has adopted a change.

7.3 Reader
--------------------------------------------------------------------------------

Each output lane j keeps its source p, its delay D, its offset O_j, the phase ph
that it has adopted from p's log and its place in that log. For word m the
reader computes X = 66m - L - D - O_j - ph, q = floor(X/66) and r = X mod 66,
and reads entries q and q + 1 of lane p. Word bit i is bit r + i of the 132-bit
pair {entry q + 1, entry q}. An entry is replaced by the fill block when it is
not valid, when its lap bit differs from bit 10 of its extended index, when it
lies before p's e_first, or when it lies outside the phase region of the word.

Word m of all lanes is read in one read tick, three core cycles after the
record of lane 7 for slot m - 9 has reached the ring memory. Output lane k
reads in cycle k of the tick. A word whose step or switch lands on a bit other
than bit 0 needs a second read. The second reads of a tick are made in lane
order from cycle 8 on, so a second read of lane 7 alone follows its first read
at once. A tick with a second read lasts 16 cycles, or 17 when all eight lanes
make one, and a tick without lasts 9. The next tick starts no earlier than the
end of the previous one. The words of one lane therefore reach the output
marker engine at least 8 cycles apart.

The reader uses one phase per word and adopts at most one logged change per
word. It adopts the next change (e_c, ph_c) of its source's log at the first
word whose last input position 66m + 65 - L - D - O_j is at least
66 x e_c + ph_c, which is the word that holds the first bit of the first new
block. Bits of a word that map to entries at or beyond e_c under the old phase,
or before e_c under the new one, are fill. The adopted entry bounds reads in
the same way as e_first and lapses after 1,024 entries. A logged change lies
at e_first or follows at least 63 entries written with valid = 0 (section
4.1), so no word holds valid bits of both phases. Bits that were delayed
before a relock therefore leave with the delay they had, every bit of the
first new block leaves LAT0 + D + O_j after it arrived, and only the bits
between the last old block and the first new block become fill.

At a switch (section 6.2) the word that holds N is built from a read under p,
O_j and p's phase for the bits before N, and a read under q, O' for the bits
from N on. For the second read, and from then on, the lane takes q's held phase
and log place as they stood after q's record at the entry of N was written.

A change of D can move the read position past more than one logged change in
one word. The reader still adopts one change per word, each in the first word
whose last input position has reached it, so the further changes are adopted in
the following words. The input positions of a word are taken at the D of its
bit 0, which in a word that holds a change is D_old. In each word, bits in
entries at or beyond the next logged change under the adopted phase are fill,
and so are bits before the adopted change, even where the ring memory holds
valid data for them. A change that moves the read position forward across c
logged changes therefore gives fill from the change bit on in the change word
and in up to c - 1 words after it. A change that moves the read position back
before the adopted change gives fill for every bit before that change until the
read position has passed it again. These words follow from the rules of this
section like any other.

A word that holds fill bits sets the sticky fill flag of its lane and counts in
FILL_WORDS. After a reset of the direction each lane sends fill until the
entries at its read position have been written, which is L + D bit times after
the first records arrive.

7.4 Ring Load
--------------------------------------------------------------------------------

At the fastest lane clock (lanes 100 ppm fast and core_clk 100 ppm slow) a slot
lasts 13.196 core cycles. The load of each port of the ring memory of one
direction is listed below.

=============  ==========================================  ==================
Port           Use                                         Cycles per slot
=============  ==========================================  ==================
A, both banks  one write per record                        8 (61 %)
B, both banks  one read per lane and word                  8 (61 %)
B, both banks  second read of a step or switch word        0 to 8, rare
=============  ==========================================  ==================

A ramp change, and a step of one bit, take the bits at the new delay from the
same two entries as the old delay, shifted one bit further or less, so they need
no second read. A ramp at the minimum interval on all eight lanes therefore
keeps port B at 8 reads per slot. A step takes effect once per arm and a switch
once per map, so a tick holds at most 8 second reads and lasts at most 16
cycles. The reader is then at most 2.8 cycles behind the slot rate, and the 5.2
free cycles of the next slot make this up. The lane schedule term of the
pipeline budget (section 3.3) covers the eighth lane of such a tick.

8 Steps and Ramps
================================================================================

8.1 Steps
--------------------------------------------------------------------------------

A step changes D from D_old to D_new at a programmed position. The host sets
STEP_DELAY and STEP_POS and arms the step. Both values are taken at the arm
write, and later writes do not affect an armed step. The change bit is the
output bit P bits after the first sent bit of the next marker entry, that is
the first entry with a marker tag that is not replaced by fill and whose first
sent bit lies in a word built after the arm is accepted. P ranges from 132 to
66 x P_M - 1, so the change does not lie in the marker's own word or the one
after it. Bits before the change bit use D_old, and bits from it on use D_new.
The word that holds the change is built from two full reads, one at D_old and
one at D_new, merged at the change bit. A change that lands on bit 0 of a word
needs only the read at D_new. A step of +k bits therefore repeats k bits, and a
step of -k bits drops k bits. No word is ever partial.

8.2 Ramps
--------------------------------------------------------------------------------

A ramp moves D by one bit toward RAMP_TARGET every RAMP_INTERVAL output bits
(66 to 65,535). Its first change lies RAMP_POS bits after the next marker
entry, found as for a step, and it ends with the change that reaches the
target. RAMP_TARGET, RAMP_INTERVAL and RAMP_POS are taken at the arm write.
Because the interval is at least 66 bits, a word holds at most one change. A
ramp armed with its target equal to the current D completes at once without a
change.

8.3 Refusal, Completion and Abort
--------------------------------------------------------------------------------

A step or ramp is refused, with D unchanged and CHANGE_CTRL bit 3 and OUT_FLAGS
bit 1 set, when any of the conditions below holds. The target is checked
against OUT_OFFSET at the arm, and a ramp is checked on its target only.

* D_new + O_j < -S or D_new + O_j > DT_MAX (for a ramp, its target);
* P < 132 or P > 66 x P_M - 1, with P_M as it is at the arm;
* a ramp interval below 66;
* a step or ramp is already pending or running on that lane, or an earlier arm
  is still being checked;
* the lane is held by a map, that is a pending map's source for the lane
  differs from XBAR_MAP, or a switch of the lane is in progress (from the
  evaluation that accepts it until it completes or is given up, section 6.2).

Condition 4 of section 6.1 refuses a map when a step or ramp of a changing lane
is pending or running, or its arm is still being checked, at the evaluation.
All conditions of an arm are sampled together, in one cycle after its register
write. Arms of maps and of steps or ramps reach the core registers one write at
a time and are taken in that order, so the one written first takes effect and
the later one is refused. Both never take effect together. A step and a ramp armed in one write take the step and
refuse the ramp, so the refusal bits are set. A refusal is reported within 40
core cycles of the arm. A step is pending from its arm until the word with its
change is built. A ramp is pending until its first change word is built and
running until its last. CHANGE_CTRL bit 4 is set when a step or ramp completes.

An abort takes effect at the next word boundary of the lane. Changes in words
built after it do not happen, D stays where it is, and bit 4 is not set. An
abort also cancels a step or ramp armed before that word boundary. When one
write arms and aborts, the abort wins. The arm is dropped without a refusal,
and a step or ramp already pending or running stops at the next word boundary.

9 Marker Engine, Output Side
================================================================================

One output marker engine per direction serves its eight lanes. It takes one
word per core cycle, of any lane, and keeps the state of each lane (the
accumulator, the entry of the last sent bit, a marker in progress with its B3
and sampled settings, the one-shot arm) in a per-lane store, so words of
different lanes can follow each other in consecutive cycles.

The output side follows the sent bits in order. Each sent bit has the extended
index of its entry, its block position p (0 to 65) and the entry's marker tag,
and fill bits count with their own position. An accumulator A of 8 bits is zero
after reset.

1. A sent bit of a marker entry whose previous sent bit was not of the same
   entry starts a marker. B3 = A XOR S_in is formed, where S_in is the BIP3
   byte of that entry, and A is cleared. REWRITE, DAMAGE_MASK and DAMAGE_CTRL
   are sampled once, at this start, and apply to the whole marker.
2. Marker bits at p = 26 to 33 take bit p - 26 of B3. Bits at p = 58 to 65 take
   the complement of bit p - 58 of B3. When REWRITE is enabled, bits at p = 10
   to 17 take the programmed lane number and bits at p = 42 to 49 its
   complement.
3. When damage applies, the DAMAGE masks are XORed onto the sync header (p = 0
   and 1, mask bits 0 and 1), the lane number, the complement, BIP3 and BIP7. A
   one-shot arm applies to the first marker started after the arm and then
   clears. Continuous damage applies to every marker.
4. The sent bit, after these edits, is then added to A at the BIP bit of p.

Because BIP3 is taken over the bits actually sent and corrected by the upstream
syndrome, the receiving endpoint sees a BIP error exactly where the link from
the other endpoint had one or where damage was programmed. The unit's own
rewrites, steps and ramps are invisible to it. An upstream error in BIP7
reaches the receiver as a BIP3 error of the next interval, as it would on a
plain cable. The first marker sent after a reset of the direction covers only
the bits sent since the reset, so its BIP3 and BIP7 have no meaning.

A step of a number of bits that is not a multiple of 66 moves the block
boundaries of the output. Each sent bit keeps the block position it had in its
source block, so the BIP of an interval that contains such a step is taken over
the sent bits with those positions. Bits repeated by a positive step count
twice and bits dropped by a negative step do not count.

10 Transmit Path
================================================================================

10.1 Words and Slots
--------------------------------------------------------------------------------

Output words cross from core_clk to the transmit clock in a 16-word FIFO per
lane, each word tagged with its index m. The transmitter emits word m when its
time base reaches slot m, through a two-step 66-to-4 gearbox and an ODDRX2F. A
word that is missing when its slot starts is replaced by the idle stream's
block for that slot, and a word that arrives after its deadline is dropped.
Both set the lane's underflow flag (TX_FLAGS), and so does a word refused by a
full FIFO. The deadline and the flag rules are given in the Interface
Specification, section 3.3. In the fallback image the core sends no words, so
each lane sends the idle stream and its underflow flag is set.

10.2 Gearing Phase
--------------------------------------------------------------------------------

After each gearing restart the transmitter samples the CLKDIVF phase with the
PLL's CLKOS output 16 tx_sclk cycles after its reset ends (TX_PHASE bits 0 and
1). The time-base strobe is always captured 3 ns after its launch. In the usual
phase that instant is a falling edge of the transmit system clock, and in the
other phase it is a rising edge. The load value differs by two bits between the
two cases, so the bit timing at the pins and the latency are the same after
every restart. The capture is described in the Clock and Reset Plan, section 5.

10.3 Idle Stream
--------------------------------------------------------------------------------

Each transmit direction has one idle generator that produces one block per
transmit slot for all eight lanes in step, from the end of each transmit reset.
The first block after the reset is a marker with BIP3 = 0x00, which has no
interval before it. Markers then follow every P_M blocks, with the lane number
of each lane in byte 1, its complement in byte 5 and BIP3 over that lane's bits
from the previous marker. Idle blocks are scrambled with the self-synchronous
scrambler x^58 + x^39 + 1, whose state is all ones at the end of the reset.
Markers are not scrambled and do not advance the scrambler.

The idle stream is sent while the direction is in fallback and during the first
slots after a transmit restart. In normal operation a lane that underflows
sends the idle stream's block for that slot. Its BIP state is that of the idle
stream, so the BIP at the next marker of such a lane has no meaning.

11 Loss of Clock and Resets
================================================================================

11.1 Supervisor
--------------------------------------------------------------------------------

The loss supervisor runs one sequencer per direction on core_clk. A receive
clock counts as absent when its divided monitor shows no toggle for 64 core
cycles (640 ns). The states, as read in SUPERVISOR_AB and SUPERVISOR_BA bits
[3:0], are listed below.

=====  ============  ===============================================================================
State  Name          Action
=====  ============  ===============================================================================
0      reset         entered at power-up only
1      to local      transmit PLL reference to local_clk, transmitter in reset, wait at least 256
                     cycles and for PLL lock (the wait restarts after 2^21 cycles without lock)
2      gear local    transmit gearing restart on local_clk
3      fallback      idle stream, wait until the receive clock has been present for the qualify time
4      receive gear  receive gearing restart, T restarts at 0
5      lock wait     wait for block lock of all eight lanes or for the lock timeout
6      to receive    transmit PLL reference to the receive clock, transmitter in reset, wait at
                     least 256 cycles and for PLL lock
7      gear receive  transmit gearing restart
8      load wait     wait for the time-base load, at most 4,096 cycles
9      run           pass-through
=====  ============  ===============================================================================

A gearing restart holds each of its four steps for 8 core cycles: the edge
clock is stopped and the CLKDIVF reset asserted, the CLKDIVF reset is released,
the edge clock is started, and the reset of the domain (receive time base and
lanes, or transmitter) is released. The supervisor does not watch PLL lock in
states 2, 4 and 7, because a gearing restart disturbs it. The exits on a loss
are listed below.

* Loss of transmit PLL lock goes to state 1 from states 3, 5, 8 and 9.
* Loss of the receive clock goes to state 1 from states 6, 8 and 9, returns to
  state 3 from state 5, and restarts the qualify time in state 3.
* State 6 also goes to state 1 when the PLL has not locked after 2^21 cycles.
* A transmit domain reset goes from states 8 and 9 to state 6 and from state 3
  to state 1, and holds the sequencer in states 1 and 6 while it is set.

The qualify time Q (SUPERVISOR_CONFIG bits [15:0], microseconds) is counted in
microsecond ticks and restarts while the clock is absent, so the clock must be
present for between Q and Q + 1 us. The lock timeout (SUPERVISOR_CONFIG bits
[31:16]) is counted in marker periods of P_M blocks from the entry into state
5. At the exit from state 5, bits [15:8] of the supervisor register record the
lanes that were not locked. Its bits [31:16] count the entries into state 4,
power-up included, and TX_PHASE counts the transmit gearing restarts (entries
into states 2 and 7).

The transmitter of a direction is held in reset in states 0, 1, 2, 6 and 7 and
while its DOMAIN_RESET bit is set. It sends the idle stream in states 0 to 7,
and its PLL uses local_clk in states 0 to 5. The receive time base is in reset
in states 0 to 4. Power-up runs 0, 1, 2, 3 and then continues from 4 as a clock
return does.

11.2 Loss and Return of a Clock
--------------------------------------------------------------------------------

When the forwarded clock from A stops, the supervisor of direction AB moves the
transmit PLL toward B to local_clk, holds the transmitter in reset until the
PLL locks again and then sends the idle stream. Direction BA is not touched.
The reference switch is one LUT placed beside the PLL's CLKI input (Clock and
Reset Plan, section 3). It is not glitch-free, and the transmitter is held in
reset through every switch until the PLL has locked again.

When the clock returns and has been present for the qualify time, the
supervisor restarts the receive gearing, waits for block lock, switches the PLL
back to the receive clock, restarts the transmit gearing, reloads the transmit
time base and runs the direction in the core again. A lane that has not locked
by the timeout is flagged and sends fill until it locks. No host action is
needed. The core holds a direction in reset while its run signal is low, so its
rings are read only after they have been written again (section 7.2), and the
latency after the return is LAT0 + D to the bit.

11.3 Domain Resets
--------------------------------------------------------------------------------

Each domain can be reset alone through DOMAIN_RESET. The outcome of each reset,
as seen at the pins and registers, is listed below. The reset tree is described
in the Clock and Reset Plan, section 7.

========  ==========================================================================================
Domain    Effect of its reset alone
========  ==========================================================================================
core      The core returns to its reset state, including all core registers. Core register accesses
          answer status 1 while it is held. The core sends no words, so all lanes of both directions
          send the idle stream and set their underflow flags. After the release the marker engines
          hunt again, and each output lane sends fill until its ring has been written (section 7.3),
          then traffic at LAT0 + D with D = 0. The receive and transmit time bases are not touched.
rxa, rxb  The lane receivers and the record FIFO of that direction are held, its BLOCK_LOCK bits
          read 0, and the core holds the direction in reset (its registers read reset values, writes
          are discarded). The transmitter of the direction (txb for rxa) stays loaded and sends the
          idle stream with underflow flags. T keeps counting, so after the release the lanes hunt
          again and the direction resumes as after a core reset, with the same latency. At the
          core ports <d>_run falls 2 core cycles after the cycle in which the register bus
          acknowledges the write that sets the bit, and rises 7 core cycles after the acknowledge
          of the write that clears it, while rx_sclk runs.
txa, txb  The transmitter of that direction is held in reset, and its data and clock pins stop
          toggling at a level that is not defined. After the release
          the supervisor waits for PLL lock, restarts the transmit gearing and reloads the time base
          (section 11.1). Words from the core are discarded meanwhile, and the underflow flags can
          be set around the restart. The latency afterwards is unchanged to the bit. The receive
          side, the core and the other direction are not touched.
host      The host bridge halts both its sides, as described in the Interface Specification, section
          4.3. Bit 5 clears itself after 64 core cycles. No other domain is touched.
========  ==========================================================================================

No port accepts a transfer while the logic behind it is in reset. The record
FIFO refuses writes and shows no data while either side is held, the word FIFOs
discard words while their write side is held, the register bus answers status 1
for a core that is held, and the USB pins stay idle while the bridge is halted.
A register access in the first cycle after a reset ends is served normally.

12 Rates and Clock Offsets
================================================================================

The unit tolerates a frequency offset of up to 200 ppm between either endpoint
and the local reference (each within 100 ppm of nominal). The transmitters
follow their receive clocks through the PLLs, so only the crossings into and
out of core_clk see the offset. The core reads records as they arrive and needs
60.6 M records per second per direction out of 100 M cycles. The eight records
of a slot enter the record FIFO of the direction on eight consecutive rx_sclk
cycles, once per slot (16.5 rx_sclk cycles), and the core side sends them on as
soon as all eight are visible. The FIFO holds 16 records, two slots, and never
holds more than one slot in steady state. The transmit FIFOs hold 16 words per
lane, more than twice what the pipeline budget needs (section 3.3).

13 Generator Image, Capture and Statistics
================================================================================

The generator image, the triggered block capture of each direction and the
statistics and impairment scheduler are described below.

13.1 Generator and Checker
--------------------------------------------------------------------------------

The generator image keeps the shell, the two direction cores of sections 5 to 9
and the core register map, and changes what feeds them. In each direction a
block generator takes the place of the received blocks as the input of the
direction core, and a checker takes the received records instead. Direction AB
therefore generates the traffic toward B on the slot timing of the records from
A, and it checks the traffic that A returns. Direction BA is its mirror. When
both endpoints loop their lanes back, the traffic sent toward B is checked by
direction BA and the traffic sent toward A by direction AB.

The generator makes one record for every received record of its direction,
with the same lane and slot, two core cycles later. Every generated record is
block-locked with phase 0, whether the received lane is locked or not, so the
generator runs whenever the direction runs. Records before the first lane 0
record after a reset of the direction are dropped, so that all eight lanes
start in the same slot. The slot of that first record is s0, and block i of a
lane is the block of slot s0 + i.

Block i of every lane is an alignment marker when a block count c is 0. The
count is 0 in slot s0, moves on after lane 7 of each slot, and returns to 0
after the slot in which c + 1 >= P_M, with P_M as it is in that slot. The
markers of all lanes are therefore generated in the same slots. A marker
carries the lane number j in byte 1 and, in BIP3, the BIP-8 (section 2.3) of
the lane's generated bits from the first bit of the previous marker to the last
bit before this one. The first marker after a reset has BIP3 = 0x00.

Every other block is taken from the lane's PRBS31 (x^31 + x^28 + 1), whose
31-bit state after reset is 0x7FFFFFFF XOR (8d + j), with d = 0 for direction
AB and 1 for BA. Each such block advances the PRBS by 64 steps. A step forms
r = s[30] XOR s[27] and shifts it into bit 0 of the state s, and r of step k is
bit k of the 64-bit value R. The block is built as listed below.

=========  ===========  ===================================================
R bit 0    Block        Payload before scrambling
=========  ===========  ===================================================
1          data         R (block bits 2 to 65 hold R bits 0 to 63)
0          idle         byte 0 = 0x1E, 56 zero bits, control sync header
=========  ===========  ===================================================

The payload is then scrambled with the self-synchronous scrambler x^58 + x^39 +
1, whose state is all ones after reset, as for the idle stream (section 10.3).
Markers are not scrambled and advance neither the PRBS nor the scrambler.

The direction core takes generated block i as an input block that starts at T =
66 (s0 + i) with phase 0, and it handles it exactly as in the passthrough image.
D, steps, ramps, rewrite and marker damage of each output lane work as in
sections 7 to 9, and the map stays the identity, because a map is never armed
in this image. The input side of the direction core tags every generated marker
after the first, and the syndrome S_in of each is zero, so the output marker
engine writes into every tagged marker the BIP over the bits actually sent.
The generated traffic is therefore marker-correct after steps and ramps too,
with the bits that a step repeats counted twice and the dropped ones not at
all. The first generated marker after a reset goes out untagged with BIP3 =
0x00, and the BIP3 of the next one also covers the fill sent since the reset
(section 9). A receiver that locked on the first marker can count one BIP error
there.

The first bit of generated block i leaves the output pins at T = 66 (s0 + i) +
LAT0 + D of the generating direction. LATENCY therefore reads 792 (L + IO), the
time from the start of a slot to the first bit of that slot's generated block
at D = 0. The value is a constant of the generator core. IMAGE_TYPE reads 2.
The two cycles of the generator come out of the margin of the pipeline budget
(section 3.3), which is then at least 112 bit times.

The checker of a direction is an input marker engine as in section 5 on the
received records. Its lock states and counts are the input lane registers of
the direction (IN_STATUS, IN_BIP_ERRORS, IN_LOCK_LOSSES, IN_SYNDROME and
LOCK_SUMMARY), so a BIP error is counted once per tagged marker whose syndrome
is not zero. Bit errors on different BIP bits of one interval count once, and
two errors on the same BIP bit of one interval cancel.

The arrival time of a tagged marker of lane j is T_j = 66 x slot + phase of its
record, the T of its first bit at the input pins. The skew of lane j is T_j -
T_0 for markers of the same index, in bits, positive when lane j arrives after
lane 0. When both endpoints loop back, the skew measured in direction BA is
D_j minus D_0 of direction AB plus the difference of the loop delays of lanes j
and 0, and the mirror holds for direction AB.

The skew is measured at each tagged marker of lane j (j = 1 to 7) against the
last tagged marker of lane 0, the reference. Lane 0 serves as the reference
only while it is LOCKED and has had a tagged marker since the reset of the
direction. It is dropped whenever it leaves LOCKED, through a block lock loss
as well as through its fourth missed marker, and it serves again from its next
tagged marker. A marker of lane j that arrives while there is no reference is
not measured. With H = 33 x P_M bits, half an interval, and the difference x =
T_j - T_0 formed from slots that the checker extends past 16 bits, the rules
below apply.

=================  ============================================================
Difference         Result
=================  ============================================================
-H < x <= H        skew = x (lane 0's marker of the same index came first)
H < x <= 3H        skew = x - 66 x P_M (lane 0's marker of this index is still
                   due, or it was missed)
otherwise          no measurement, the lane keeps its last skew (lane 0 missed
                   two or more markers)
=================  ============================================================

A skew with a magnitude below H is therefore measured exactly. The checker
keeps T modulo 2^26 bits. This is exact because the last tagged marker of a
LOCKED lane 0 is at most four intervals old, so the true difference stays below
4.5 intervals, which is below 2^25 bits at every P_M. A reference kept through
a lock loss would not be safe, because at P_M = 16,384 the wrap brings the
difference back into the window after 62 intervals. A skew counts as valid from
its measurement until lane j or lane 0 leaves LOCKED. Lane 0 reads skew 0 and
is valid from its first tagged marker. Each measurement is counted in
SKEW_COUNT, and MARKER_POS holds the slot and phase of the lane's last tagged
marker. A step of k bits on a lane of the far side moves that lane's markers,
so the checker's marker engine (section 5) misses them and returns the lane to
HUNT at the fourth miss, and its skew is not valid from then on. The new skew,
moved by k, is measured at the lane's first tagged marker after it is LOCKED
again. A step that is not a whole number of blocks makes the receiving lane
lose block lock first.

A reset of a direction (core reset, DOMAIN_RESET of its receive domain, or a
stop of its run at a clock loss) resets its generator, its direction core and
its checker together. Afterwards the generator starts again from its reset
state at the next whole slot, D is 0 on all lanes, the counters are cleared and
no skew is valid. The other direction is not reset. Its checker sees the
returning lanes stop, counts the lock losses and locks again when traffic
returns, and the first tagged marker after the return can show a BIP error as
described above. While the direction is in fallback its transmitter sends the
idle stream (section 10.3), whose markers are in step on all lanes, so a
checker at the far loop can lock to it and measure the loop skew alone.

13.2 Triggered Block Capture
--------------------------------------------------------------------------------

Each direction has a capture unit that records the receive records of its
direction around a lock loss, so that the host can read the blocks that led up
to it and followed it. The unit takes the records from the shell and core
boundary register, in the order of the record stream (section 4.2), together
with the result that the input side of the marker engine gives for each record
(section 5). It keeps the last records in a ring of 4,096 entries, stops a
programmed number of entries after the trigger and then holds the window until
the host arms it again. Its registers are listed in the Interface
Specification, section 5.3.

Records and entries. The input side answers every record with one event, in
record order and a few cycles later. The unit pairs each record with its event
by order, so the pairing does not depend on the input side's latency. A record
whose event does not come back before the run of the direction falls is not
taken. Each entry shows the items below.

================  ====  ==================================================================
Item              Bits  Content
================  ====  ==================================================================
block             66    the record's block as received, before the syndrome is written
lane              3     source lane
locked            1     the lane was block-locked for this block
tag               1     the input side tagged the block as a marker
marker locked     1     the lane was marker-locked after this record
slot              16    slot of the record
phase             7     phase of the record, the last locked phase when not locked
================  ====  ==================================================================

The records of one slot are written to a group of eight consecutive buffer
entries whose address ends in the lane number, so the lane is not stored. The
unit takes records only in whole slots, starting with lane 0, and a window never
spans a gap in T, so the slot of an entry is the trigger entry's slot plus its
distance from it in whole groups. The block, the three flags and a 3-bit phase
epoch fill the 72 bits of one entry, so the unit takes 16 EBR and no more.
A lane opens a new epoch with its first taken record and at every taken record
whose phase differs from the one before, and the phase of each epoch is kept in
a log of 8 epochs per lane in distributed RAM. The phase changes only when the
lane regains block lock, which takes at least 80 slots (section 4.1), so a
window of at most 513 slots holds at most 8 epochs of a lane and no log word is
overwritten while it is in use.

Rates. A direction delivers at most eight records in 13.2 core cycles and the
unit writes one entry per record, so it never stalls and never drops a record
while its run is high. The 4,096 entries cover 512 slots, 67.6 us of traffic.

Capture. The states of a unit are listed below, as read in CAP_CTRL bits
[1:0].

=====  ==========  ===========================================================================
State  Name        Behaviour
=====  ==========  ===========================================================================
0      idle        after a core reset or an abort, nothing is taken and no window is held
1      armed       records are taken into the ring, starting with the next lane 0 record,
                   and each taken record is checked for a trigger
2      post        the trigger was seen, records are taken until the post-trigger count
3      done        the window is complete and held, nothing is taken
=====  ==========  ===========================================================================

The arm takes CAP_PRE, CAP_POST and CAP_ENABLE as they are at the arm write.
Later writes to them apply to the next arm. Let N_post be CAP_POST and N_pre be
the smaller of CAP_PRE and 4,096 - N_post, so that a window never holds more
than 4,096 entries. The window then holds up to N_pre entries before the trigger
record, counted only from the first record taken after the arm, and N_post
entries from the trigger record on, the trigger record first. With N_post = 0
the trigger record is not taken and the window ends before it, so CAP_COUNT
bits [28:16] equal bits [12:0].

Triggers. A taken record triggers an armed unit when its lane is enabled in
CAP_ENABLE bits [15:8] and one of the enabled conditions below holds.

* Block lock loss (CAP_ENABLE bit 0). The record is not locked, and the record
  of the same lane in the slot before was locked.
* Marker lock loss (CAP_ENABLE bit 1). The input side counts a lock loss for
  this record (IN_LOCK_LOSSES, section 5).
* By hand. A write of CAP_CTRL bit 1 while armed makes the next taken record
  the trigger record, whatever its content. An arm with bit 1 set in the same
  write makes the first taken record the trigger record.

The record of the same lane in the slot before is the last record that the
direction delivered for that lane while its run was high, whether taken or not.
The lock bits of all lanes count as not locked after the run falls and after a
pairing fault. A loss in the first taken slot after an arm therefore triggers,
and the first slot after a return never shows a block lock loss.

Stop of the direction (CAP_ENABLE bit 2). When the run of the direction falls
while the unit is armed and at least one record was taken, the window ends at
once. The last taken record becomes the trigger entry and the last entry of the
window, with up to N_pre taken records before it and at most 4,096 entries in
all. The run falls when the supervisor sees the receive clock stop, at a
receive domain reset and at every receive gearing restart. A stop in the post
state ends the window early and sets CAP_CTRL bit 4. A stop while armed with bit 2 clear, or before any
record was taken, restarts the fill from the next lane 0 record after the
return, so that a window never spans a gap in T.

CAP_TRIGGER shows the lane and the causes of the trigger record, several causes
together when one record meets several conditions. For a stop, it shows the
lane of the last taken record with only the stop cause, and CAP_TRIGGER_T shows
that record's T. A block lock loss of a marker-locked lane is also a marker lock
loss, so both causes are normally seen together.

Records of the slot in progress at the arm are neither taken nor checked. A
record that meets a trigger condition while the window is held sets CAP_CTRL
bit 5 and changes nothing else.

Pairing faults. CAP_CTRL bit 6 is set when an event arrives while no record
waits, when the lane of an event differs from that of the oldest waiting
record, when a record has waited more than 16 cycles for its event, or when a
17th record would wait. The waiting records are then dropped, and the unit acts
as at a stop with CAP_ENABLE bit 2 clear: an armed fill restarts from the next
lane 0 record, and a window in the post state ends and sets bit 4. Events that
belonged to dropped records can set the bit again in the next few slots. The
input side answers within a few cycles, so the bit indicates a design fault.

Readout. The host reads the window through a view of 64 entries of 16 bytes.
CAP_INDEX selects the window entry shown first, entry 0 being the oldest, and
the trigger record is entry CAP_COUNT bits [28:16]. CAP_COUNT reads 0 until the
window is done. Words of entries at or beyond CAP_COUNT bits [12:0], and every
entry word while the unit is not done, read 0. Bit 7 of the fourth word of an
entry is 1 in every entry of the window, so a zero word shows that no window
was read. A burst read of 256 words reads the whole view. Reading does not change the window, and the same window can be
read any number of times until the next arm or abort.

Re-arm and abort. An arm write (CAP_CTRL bit 0) in any state discards the
window held and starts a new fill. An abort (bit 2) returns the unit to idle,
and an arm and an abort in one write arm. CAP_TRIGGER and CAP_TRIGGER_T read 0
until the new window has its trigger.

Resets. A core reset returns the unit to idle and its registers to their reset
values. The buffer is not cleared, but no window is shown after it. A stop of
the direction, a receive domain reset and a clock loss do not reset the unit.
They act only as described under stop above, and the window and all capture
registers stay readable while the direction is held. The unit's registers are
therefore the only registers of a direction that do not read reset values while
it is held.

13.3 Statistics and Impairment Scheduler
--------------------------------------------------------------------------------

The statistics and scheduler unit sits on the aux port of the core registers
and answers the addresses 0x4000 to 0x4FFF. It keeps ten 48-bit counters per
lane and direction in block RAM, and it runs one impairment table per
direction. An entry of the table is one register write that the unit makes
into the core registers when the marker stream reaches a programmed point, so
that a sequence of steps, ramps, maps and marker damage runs without host
latency. Its registers are listed in the Interface Specification, section 5.4.

13.3.1 Counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each input lane i and output lane j of a direction has the five counters listed
below. One event adds one.

==============  ======  ==========================================================================
Counter         Lane    Event
==============  ======  ==========================================================================
IN_BLOCKS       i       a record of lane i with block lock (section 4.2)
IN_IDLE         i       a record of lane i that is an idle block, by the test below
IN_MARKERS      i       a tagged marker of lane i (section 5)
IN_BIP_ERRORS   i       a tagged marker of lane i with S_in not zero
IN_LOCK_LOSSES  i       a move of lane i from LOCKED to HUNT
OUT_WORDS       j       a word of output lane j handed to the shell (Interface Specification,
                        section 3.3)
OUT_FILL        j       a word of lane j with fill bits (section 7.3)
OUT_MARKERS     j       a marker started on lane j (section 9, rule 1)
OUT_BIP_ERRORS  j       a marker started on lane j whose BIP3 as sent differs from the BIP of the
                        bits sent in its interval, that is S_in XOR the applied BIP3 damage mask
                        is not zero
OUT_REFUSED     j       a refused step or ramp of lane j (OUT_FLAGS bit 1 set) and a refused map
                        naming lane j (OUT_FLAGS bit 2 set), each counted
==============  ======  ==========================================================================

Idle blocks are found without a descrambler state of their own. Each lane keeps
the scrambled payload of its last record that was locked and did not match the
marker pattern, and the next record is descrambled with it (x^58 + x^39 + 1,
self-synchronous, markers skipped as in section 10.3). A record counts in
IN_IDLE when it is locked, has a control header, does not match the marker
pattern, its kept payload is valid and the descrambled payload is byte 0 = 0x1E
with 56 zero bits. An unlocked record and a reset of the direction make the
kept payload invalid, so the first locked record after either never counts as
idle.

A read never changes a counter. Events collect in tallies per counter, and a
scan adds each tally to its RAM word, 160 counters in 160 core cycles. A read
stops the scan for three cycles and reads the RAM in the third, after the
scan's last write has landed, so that it never meets a word that the scan
writes. It returns the RAM word plus the tally not yet added, so its value is
exact at the read, and an event of the read cycle appears in this read or the
next. The tallies hold 31 events for IN_BLOCKS, IN_IDLE, OUT_WORDS, OUT_FILL and
OUT_REFUSED and 3 for the others. Register accesses are at least 12 core cycles
apart, so a scan takes at most 214 cycles, in which a lane delivers at most 27
records or words and at most one marker.

The low word of a counter holds bits 31:0 and the high word bits 47:32. A read
of the low word takes the whole value and keeps bits 47:32, and a later read of
the high word of the same counter returns the kept bits, so the two halves
belong to one value. A read of any other high word returns its bits 47:32 at
that read. IN_BLOCKS wraps after about one year of traffic.

A word that the core discards at a reset of its direction can still count in
OUT_FILL, OUT_MARKERS and OUT_BIP_ERRORS.

A write of STATS_CTRL bit 0 clears all counters of its direction in the cycle
of the write, and an event in that cycle is lost. Until the scan has passed a
cleared word, a read returns the tally alone.

13.3.2 Impairment Table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each direction has a table of 256 entries in block RAM. An entry holds the
fields listed below.

=========  ======  ========================================================================
Field      Bits    Content
=========  ======  ========================================================================
markers    16      c, tagged markers of the key lane since the start
blocks     16      b, records of the key lane since its marker c
register   10      offset of the core register in the direction, 0x000 to 0xFFC in steps of 4
data       32      value written
=========  ======  ========================================================================

The points are counted at the input side of the marker engine on one input
lane of the direction, the key lane (SCHED_KEY). The position (m, n) is zero at
the start. Every record of the key lane that passes the input side, locked or
not, adds one to n, and a tagged marker of the key lane adds one to m and sets
n to 0. A miss or a lock loss of the key lane therefore does not advance m, and
the unit's own steps and maps do not move the position. While m is 0, n counts
the records since the start. The position counts only while the table runs and
keeps its value after the table stops.

An impairment is made of the entries that write the registers a host would
write. A step is STEP_DELAY, STEP_POS and CHANGE_CTRL with bit 0 at one point,
a ramp is RAMP_TARGET, RAMP_INTERVAL, RAMP_POS and CHANGE_CTRL with bit 1, a
map is XBAR_NEXT and XBAR_CTRL with bit 0, and one-shot damage is DAMAGE_MASK
and DAMAGE_CTRL with bit 8. The example below, with P_M = 16,384, steps lane 3
by 66 bits 500 bits after its output marker of key marker 2 and reorders lanes
0 and 1 at key marker 4.

=====  =======  ======  ========  ===========  ==========
Entry  markers  blocks  register  Name         data
=====  =======  ======  ========  ===========  ==========
0      1        8192    0x4C8     STEP_DELAY   66
1      1        8192    0x4CC     STEP_POS     500
2      1        8192    0x4DC     CHANGE_CTRL  0x00000001
3      3        4000    0x004     XBAR_NEXT    0x76543201
4      3        4000    0x008     XBAR_CTRL    0x00000001
=====  =======  ======  ========  ===========  ==========

Entries fire in table order, from entry 0 to entry SCHED_LENGTH - 1. The head
entry fires when the position reaches its point, that is when {m, n} >= {c, b}
as one 32-bit number, and the write of the entry before it has been answered.
An entry whose point has already passed fires as soon as it is the head, and
entries with one point fire one after another. An entry's write goes through
the scheduler port of the core registers and takes effect as a host write of
the same value at that instant would. Every rule of sections 6 and 8 applies to
it, including refusals, flags and counts. The write of an entry that is the
head when its point is reached takes effect within 50 core cycles (250 bit
times) of the arrival of the key record at the core ports, and each further
entry at that point within 40 more cycles (200 bit times).

A step or ramp written at a point lands on the first marker entry of its lane
built after the arm (section 8.1). With b = P_M/2 and D + O below 33 x P_M - 500
bits that is the output marker of the key lane's marker c + 1, because the arm
then lies between the words of markers c and c + 1. Larger delays need b
chosen so that the arm stays clear of the words that carry a marker of the
lane, as a host arm does. A map written at a point is evaluated at the next
mid-interval of the reference lane (section 6.1), so with b below P_M/2 less
the lane skew it switches at marker c + 1, and with b above P_M/2 at marker c +
2.

The host loads a table while it is stopped. It writes the entry number to
SCHED_INDEX and then SCHED_AT, SCHED_REG and SCHED_DATA, and each write of
SCHED_DATA moves SCHED_INDEX on by one, so a table is loaded with three writes
per entry. A write of SCHED_CTRL bit 0 starts the table when it is stopped, no
write of it is outstanding and its direction is running. The start clears the
position and SCHED_HEAD. A start while the table runs is ignored. A stop (bit
1) ends the table at once and wins over a start in the same write. A write
already handed to the core registers still takes effect and counts in
SCHED_HEAD. After the last entry has been answered the table stops by itself
and sets SCHED_STATUS bit 0, and a start with SCHED_LENGTH = 0 does so at once.
While a table runs, writes of SCHED_KEY, SCHED_LENGTH, SCHED_AT, SCHED_REG and
SCHED_DATA are ignored and set SCHED_STATUS bit 3. SCHED_INDEX can be written
then, so that entries can be read back.

The two directions share one write port and have one write outstanding between
them. When both have an entry ready in one cycle, the direction not served last
goes first.

13.3.3 Host Writes in the Same Cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core registers apply one write per cycle. When a host write is applied in
the cycle in which a scheduled write arrives, the host write takes effect. The
scheduled write is dropped when the host write is to the same output lane block
(0x400 + 0x40 x j to 0x43C + 0x40 x j) or, for a scheduled write of XBAR_NEXT
or XBAR_CTRL, to either of these registers of the same direction. The dropped
entry is not retried. It counts in SCHED_OVERRIDES, sets SCHED_STATUS bit 2 and
moves SCHED_HEAD on, and the table goes on with the next entry. The core
registers (0x1000 to 0x2FFF) run one access at a time, and a host request that
arrives in the cycle of a scheduled write starts first. A scheduled write that
is not dropped and meets a host access of the core registers that has started
waits until the core registers answer that access, and then takes effect. One
that arrives before the host access starts goes first. Host accesses from
0x3000 to 0x4FFF go to the capture, checker and statistics units, and a
scheduled write neither waits for them nor holds them. A write that the core
registers do not answer within 64 cycles is given up and counted as overridden
in the same way. The outcomes of other requests that meet are listed in the
Interface Specification, section 6.

13.3.4 Resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The unit is reset with the core. The statistics of a direction are kept while
the direction is held, so that the counts around an outage or a clock loss can
still be read. The effect of each domain reset is listed below.

========  ============================================================================================
Domain    Effect on the statistics and scheduler unit
========  ============================================================================================
core      Both tables stop and every register takes its reset value. Every counter reads 0 after the
          release and counts the events from then on. Table entries are kept. They read 0 after
          configuration and are changed only by host writes.
rxa, rxb  The table of the direction stops, and SCHED_STATUS bit 1 is set if it was running. A start
          while the direction is held is refused and sets bit 1. Counters, table entries, SCHED_KEY,
          SCHED_LENGTH, SCHED_INDEX and SCHED_OVERRIDES are kept and answer normally while the
          direction is held. The kept idle payloads of its lanes become invalid. A clock loss and a
          time-base restart act the same way.
txa, txb  No effect. OUT_WORDS counts the words handed to the shell, which discards them while its
          transmitter is held.
host      No effect.
========  ============================================================================================

The unit takes 5 EBR: two for the counters (256 words of 48 bits, of which 160
are used) and three for the two tables (512 entries of 32, 10 and 32 bits).
