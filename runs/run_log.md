# Run log

Short records of the place-and-route runs that decided something, failed ones
included, with the fix that followed. Full-size run records of the
passthrough image are beside this file: passthrough_seed<N>.md for the
current round, and passthrough_324ab04.md and passthrough_9c9d787.md for
earlier ones. The out-of-context run of one ring lane is in ring-ooc.md, and
those of the shared core units in core-units-ooc.md.

## 1 Shell with a stand-in core, placer choice

The real shell with a 66-LUT stand-in core was placed and routed on seed 1
with both placers (nextpnr-ecp5 0.11.1, constraints/passthrough.lpf, all pins
and clocks constrained). The heap placer pulled each direction's logic into
the top-left quadrant, with the rxb logic at a mean x of 22 and its pins at
x = 126. The static placer kept each direction beside its bank.

| Placer | rxa_sclk | rxb_sclk | txa_sclk | txb_sclk | core_clk | usb_clk |
|--------|----------|----------|----------|----------|----------|---------|
| heap   | 87.2     | 91.3     | 94.1     | 99.8     | 90.1     | 96.7    |
| static | 90.0     | 86.5     | 116.3    | 115.5    | 87.2     | 102.6   |

Figures in MHz, targets 125 (rx and tx), 100 (core) and 60 (usb). The flow
uses `--placer static` from then on.

## 2 Receive clocks of the shell

Both runs above missed rx_sclk. The critical path was logic, not placement:
the block-end search of the lane receiver chained five CCU2C adders on the
time base, about 8 ns of the 8 ns period before routing. The search was
rewritten as a countdown with no arithmetic on the time base in the
per-cycle path, and the record path was pipelined one cycle ahead, with the
same behaviour in every unit test. The core_clk path then lay in the host
bridge's response FIFO (Gray pointer to fill level, about 11 ns), and its
fill level and the parser's input and output were registered.

| Run (static placer, seed 1)  | rxa_sclk | rxb_sclk | txa_sclk | txb_sclk | core_clk | usb_clk |
|------------------------------|----------|----------|----------|----------|----------|---------|
| Before the receiver rework   | 89       | 85       | 161      | 166      | 89.9     | 131     |
| After                        | 144.5    | 150.7    | 161.1    | 165.9    | 132.8    | 131.2   |

## 3 Time-base hop and the TX reference switch

A trial of the transmit clocking alone (receive divider on K4, the LUT
reference switch, the lower-right EHXPLLL with CLKOS2 feedback, the bank 3
edge clock and divider) measured the route from the switch LUT to CLKI for
three positions of the LUT: 0.75 ns beside the PLL, 4.49 ns at mid-die and
7.22 ns beside the receive divider. Because the TX PLLs feed back internally,
that delay moves the TX phase, and the time-base strobe had 0.62 ns of hold
at best. nextpnr also kept the LUT's clock input on the divider output and
routed it across the die (7.23 ns), since it moves only clock pins onto the
global buffer it inserts.

The fix fixed the switch LUT beside CLKI, put explicit global buffers on the
divided receive clocks, advanced the PLL phase by 0.75 ns and moved the
strobe capture to 3 ns after launch. The routed time-base check then gave
the figures below on the shell with a stand-in core (seed 2).

| Item                               | Before             | After         |
|------------------------------------|--------------------|---------------|
| LUT clock input from the global    | 7.23 ns            | 0.0 ns        |
| LUT to CLKI route                  | 0.75 to 7.22 ns    | 0.61 ns       |
| Strobe setup margin                | -                  | 2.06 ns       |
| Strobe hold margin                 | -3.06 ns           | 4.52 ns       |
| Phase sample margin                | about 0.9 ns       | 1.46 ns       |

In that run every clock met: core 137.5, usb 128.9, rxa 135.9, rxb 143.9,
txa 167.0 and txb 164.4 MHz, and the bitstream packed.

## 4 First attempt at the real passthrough image

The passthrough image of the first core packed to TRELLIS_COMB 82,491 of
83,640 (98 %). The static placer took about 40 minutes and router1 was still
routing after 66 minutes, with about 92,000 arcs left and the rip-up rate
rising, so the run was stopped without a record. The core area rework that
followed (a serial output marker engine, the core registers and counters in
EBR, and two rounds on the ring lane) took the image to 72,989 LUT4
positions, which still packs to about 97 % (Known Issues, K-1).

## 5 Router2 on the reworked image

The image of commit 324ab04 (TRELLIS_COMB 79,635 of 83,640, 95 %) was placed
with the static placer on seed 1 and routed with `--router router2` beside
the router1 run of the same netlist. Router2 reached 3,759 overused wires at
iteration 20 and then diverged (13,288 at iteration 36, 14,621 at 37), so it
was stopped. The flow keeps router1.

| Iteration | Overused wires |
|-----------|----------------|
| 9         | 9,715          |
| 20        | 3,759          |
| 32        | 8,939          |
| 37        | 14,621         |

## 6 Full-size passthrough image, commit 8fa7ac4, seed 1

The image of commit 8fa7ac4 (the reworked core with the ring lane of that
time, TRELLIS_COMB 81,743 of 83,640, 97 %) was placed and routed with
`make full-pnr SEED=1` on a clean export of that commit. Placement with the
static placer and routing with router1 finished after 158 minutes in all.
The post-route script that reads the time-base delays then stopped on a
change of the nextpnr Python port map interface (`cell.ports` is a map, not a
list of pairs), so nextpnr wrote no routed netlist and no bitstream and the
run counts as failed. The script was fixed in commit 949259b. The routed
timing that nextpnr printed before the script ran is listed below.

| Clock         | Constraint (MHz) | Achieved (MHz) | Result |
|---------------|------------------|----------------|--------|
| shell.txb_sclk| 125              | 159.49         | pass   |
| shell.txa_sclk| 125              | 153.12         | pass   |
| usb_clk       | 60               | 125.72         | pass   |
| shell.rxb_sclk| 125              | 135.85         | pass   |
| shell.rxa_sclk| 125              | 121.68         | fail   |
| core_clk      | 100              | 38.51          | fail   |

The core_clk critical path (8.56 ns logic, 17.41 ns routing) runs inside
the output marker engine of lane 0, from the registered change bit of the
word framing through the segment and position arithmetic of its edit stage
(carry chains from marker_out.v line 78). It is a logic depth problem made
worse by the 97 % fill, and needs the edit stage split into registered
steps. The rxa_sclk path (2.98 ns logic, 5.24 ns routing) runs from the
receive time base through the slot and offset arithmetic of the time-base
link (timebase_link.v lines 41 and 53) into its first pipeline stage.

## 7 Full-size passthrough image, commit 324ab04, seed 1

The image of commit 324ab04 (TRELLIS_COMB 79,635 of 83,640, 95 %) was placed
and routed with `make full-pnr SEED=1` on a clean export of that commit, in
117 minutes. It was the run of record of that round (passthrough_324ab04.md).
Against run 6, the receive clocks moved from 121.7 and 135.9 MHz to 105.8
and 112.9 MHz with the same time-base link logic, so placement spread at 95 %
fill adds about 1 ns there. The core_clk figure stays near 39 MHz, set by
the same output marker engine path. The routed time-base check passed on the
strobe margins and failed on the AB reference residual (LUT to CLKI 0.818 ns
against 0.65 ns), which the trial of section 3 had measured at 0.613 ns.

## 8 Shared ring memory and output engine, first full-size runs

The passthrough image with one ring memory, reader and output marker engine
per direction, the capture units and the statistics unit (synthesis 60,416
LUT4 positions, 113 EBR) was placed and routed on seeds 1 and 2 side by side
without the shell lock (`make full-pnr-seeds FLOW_SEEDS='1 2' SHELL_LOCK=` on
the working tree between commits 215982d and d017517, 47 and 53 minutes). It
packs to 63,878 TRELLIS_COMB of 83,640 (76 %), and the flow packed both
bitstreams although timing failed.

| Clock          | Constraint | 324ab04 seed 1 | Seed 1 | Seed 2 |
|----------------|------------|----------------|--------|--------|
| core_clk       | 100        | 39.32          | 63.87  | 58.22  |
| shell.rxa_sclk | 125        | 105.78         | 147.73 | 140.17 |
| shell.rxb_sclk | 125        | 112.85         | 150.24 | 135.65 |
| shell.txa_sclk | 125        | 150.65         | 124.16 | 161.63 |
| shell.txb_sclk | 125        | 147.78         | 158.96 | 158.50 |
| usb_clk        | 60         | 127.67         | 125.82 | 124.80 |

The receive clocks now pass with the time-base link computed a cycle ahead.
The core_clk limit is no longer the output marker engine. On seed 1 it is the
register read path of core_regs (15.66 ns, 2.2 ns of logic): the address
decode, the counter's tally select and a 32-bit carry chain into rdata in one
cycle. On seed 2 it is the core reset (17.17 ns, 15.16 ns of routing): rst_q
fans out to every reset flip-flop of the core across the die. The fixes that
followed register the RAM word and tally in S_DATA and add them in S_ANSWER,
and give each heavy consumer (core_regs, each direction core, each capture
unit, the statistics unit) its own registered copy of the reset, loaded in
the same cycle as before. txa_sclk missed by 0.07 ns on seed 1 in the
transmit time base's load arithmetic. The reference residual of the time-base
hop failed in both directions on seed 1 (LUT to CLKI 0.818 and 1.025 ns) and
passed on seed 2.

## 9 Shell lock on the product images, register read split

The shell lock was written from seed 1 of section 8 and applied to the
passthrough, generator and fallback images of the tree between commits
d017517 and 2aa9f31, which has the register read split but not yet the reset
copies (seed 1 each). The shell compare found all 31,739 shell and carry feed
cells on the same BEL in the three routed images. Every shell clock passed in
both product images.

| Clock          | Constraint | Passthrough | Generator |
|----------------|------------|-------------|-----------|
| core_clk       | 100        | 68.77       | 79.11     |
| shell.rxa_sclk | 125        | 146.76      | 143.51    |
| shell.rxb_sclk | 125        | 149.28      | 140.59    |
| shell.txa_sclk | 125        | 128.27      | 126.25    |
| shell.txb_sclk | 125        | 164.74      | 164.88    |
| usb_clk        | 60         | 128.24      | 129.58    |

The passthrough core_clk path was again the core reset into core_regs
(14.54 ns, 12.71 ns of routing), which the reset copies of commit 2aa9f31
address. The generator's path runs through the crossbar evaluation of
direction AB, from the lane index through the offset and window arithmetic
into switch_offset (12.64 ns, 4.85 ns of logic with a multiplier for the slot
difference), which needs a pipeline stage. The time-base hop passed in the
passthrough image and failed in direction BA of the generator image (LUT to
CLKI 1.045 ns, runs/generator_seed1.md), because the lock places the switch
LUT but not its route. A later `make flash` started the generator's place and
route again, since a run that fails timing leaves no stage stamp, and its
first outputs were deleted at that start; the generator run was repeated on
commit 9c9d787.

## 10 Commit 9c9d787 with the shell lock, seeds 1 and 2

With the reset copies in, both seeds were placed with the shell lock from a
clean export of commit 9c9d787, side by side (51 and 40 minutes). Every shell
clock met on both, the time-base hop passed in both directions on both (LUT
to CLKI 0.613 ns), and both bitstreams were packed by the flow.

| Clock          | Seed 1 | Seed 2 |
|----------------|--------|--------|
| core_clk       | 75.08  | 79.81  |
| shell.rxa_sclk | 143.76 | 147.41 |
| shell.rxb_sclk | 148.72 | 139.68 |
| shell.txa_sclk | 126.58 | 126.82 |
| shell.txb_sclk | 159.24 | 158.10 |
| usb_clk        | 128.25 | 125.14 |

The reset no longer limits core_clk. Seed 2 (the run of record,
passthrough_9c9d787.md) stops at the crossbar evaluation arithmetic of
direction BA (12.53 ns). Seed 1 stops at the register write path of
core_regs, from access_addr through the decode into the 512 DAMAGE_MASK
flip-flops spread over both directions (13.32 ns, 11.12 ns of routing),
which wants the decoded write enables registered beside their loads.

## 11 Generator image of commit 9c9d787 and the multiboot flash

The generator image was placed and routed again with the shell lock from a
clean export of commit 9c9d787 (seed 1) and gave the figures of
generator_seed1.md to the hundredth: core_clk 79.11 MHz on the crossbar
evaluation, every shell clock met, and the BA reference residual missed
(LUT to CLKI 1.045 ns). Against seed 2 of section 10 the shell compare held
all 31,739 shell and carry feed cells on the same BEL. `make flash` then
built the multiboot flash from the three routed bitstreams (passthrough
seed 2 at 0x000000, fallback at 0x400000, generator at 0x800000, jump at
0xFFFF00 to the fallback image), and its layout check passed.

## 12 Generator image with the route lock

The generator netlist of commit 9c9d787 was placed and routed again on seed 1
with the shell lock and the new route lock (constraints/shell_routes.py,
written from the routed passthrough run of record). The placement checksum
was the same as in section 11, so only the routing changed. Both reference
switch routes matched the passthrough route pip for pip.

| Direction | LUT to CLKI before | Residual before | LUT to CLKI locked | Residual locked |
|-----------|--------------------|-----------------|--------------------|-----------------|
| ab        | 0.613              | 0.04 to 0.21    | 0.613              | 0.04 to 0.21    |
| ba        | 1.045              | 0.47 to 0.64    | 0.613              | 0.04 to 0.21    |

The routed time-base check passed in both directions and the route check
(scripts/check_shell_routes.py) passed. core_clk moved from 79.11 to
77.63 MHz with the new routing alone and still failed; every shell clock
met. A first attempt stopped in the pre-route hook on a Python bindings
error, which showed that a failing hook stops the run before a bitstream
exists.

## 13 Commit c2caaa2, seeds 1 and 2

The crossbar check without inferred multipliers, the smaller capture and
statistics units and core_regs with its decode a cycle ahead were placed and
routed together from a clean export with the shell lock (ring engine still
the one of commit 9c9d787). Packing gave 61,012 TRELLIS_COMB (72 %) against
63,950 before, and synthesis 57,650 LUT4 positions.

| Clock          | Seed 1 | Seed 2 |
|----------------|--------|--------|
| core_clk       | 80.93  | 75.41  |
| shell.rxa_sclk | 143.72 | 143.74 |
| shell.rxb_sclk | 150.24 | 148.54 |
| shell.txa_sclk | 126.66 | 126.61 |
| shell.txb_sclk | 158.30 | 158.30 |
| usb_clk        | 128.30 | 127.89 |

Neither the old crossbar evaluation nor the core_regs write decode appears
any more. Both seeds now stop in the crossbar's mid-interval trigger of
direction AB: from marker_in's lock state through the priority encoder of the
reference lane into the read address of last_marker, the middle-slot adder
and the compare, into the start of the lane check (12.36 and 13.26 ns). The
trigger was rewritten to test each record as the reference's own, so that the
lock flags no longer reach the memory address (commit 8388102).

## 14 Commit 8388102, seeds 1 and 2

The first shared ring engine (commit 12ed0a7) and the crossbar's new
mid-interval trigger were placed and routed from a clean export, with the
shell lock and, for the first time in the passthrough image, the route lock.
Packing gave 57,046 TRELLIS_COMB (68 %), within the 58,500 of the area
target, and synthesis 53,948 LUT4 positions and 113 EBR.

| Clock          | Seed 1 | Seed 2 |
|----------------|--------|--------|
| core_clk       | 86.52  | 85.52  |
| shell.rxa_sclk | 143.72 | 147.21 |
| shell.rxb_sclk | 145.88 | 147.60 |
| shell.txa_sclk | 127.10 | 126.68 |
| shell.txb_sclk | 158.93 | 164.83 |
| usb_clk        | 129.22 | 125.60 |

Both routes from the reference switches to CLKI were 0.613 ns, and the
time-base check passed in both directions on both seeds. The crossbar no
longer limits core_clk. Both seeds stop on the ring engine's word fill flag,
which leaves the merge stage without a register and crosses the die into the
FILL_WORDS tallies of core_regs (11.56 and 11.69 ns, one route of 3.2 ns).
The flag is now registered in core_direction (commit ca09b38).

## 15 Commit ca09b38, seeds 1 and 2, and its generator image

With the second ring engine change (146.3, 142.4 and 144.4 MHz alone) and
the fill flag registered in core_direction, both seeds packed to 57,040
TRELLIS_COMB (68 %). Every shell clock met, and the time-base check passed in
both directions on both seeds with both switch routes at 0.613 ns.

| Clock          | Seed 1 | Seed 2 | Generator, seed 1 |
|----------------|--------|--------|-------------------|
| core_clk       | 85.35  | 86.36  | 70.19             |
| shell.rxa_sclk | 144.45 | 143.47 | 147.23            |
| shell.rxb_sclk | 148.39 | 144.07 | 145.73            |
| shell.txa_sclk | 128.44 | 126.63 | 126.63            |
| shell.txb_sclk | 158.18 | 156.99 | 159.24            |
| usb_clk        | 125.13 | 126.52 | 126.63            |

All three runs still stop on the fill flag, now on its way from the ring
engine's merge stage to the new register: the first read's meta from LUT
RAM, the reach adder and its compares, and a route of 1.6 to 3.1 ns across
the die (11.72 and 11.58 ns, 13.95 ns in the generator image). The register
alone did not help, because its flip-flops were placed beside the counters,
not beside the engine. The engine now registers the flag's inputs and forms
the flag a cycle later (commit 79ca2be). In the generator image the route
lock held both switch routes at 0.613 ns, the residual was 0.04 to 0.21 ns in
both directions, and the shell compare against seed 2 held all 31,739 shell
and carry feed cells on the same BEL.

## 16 Commit 79ca2be, seeds 1 and 2

With the fill flag formed a cycle after the word from registered inputs,
synthesis gave 53,972 LUT4 positions and 113 EBR and packing 57,070
TRELLIS_COMB (68 %). Every shell clock met, the time-base check passed in
both directions on both seeds, and both switch routes held the route lock.

| Clock          | Seed 1 | Seed 2 |
|----------------|--------|--------|
| core_clk       | 90.15  | 88.44  |
| shell.rxa_sclk | 144.93 | 144.22 |
| shell.rxb_sclk | 149.43 | 149.14 |
| shell.txa_sclk | 126.61 | 126.63 |
| shell.txb_sclk | 164.64 | 164.80 |
| usb_clk        | 125.45 | 125.25 |

Seed 1 stops in marker_in of direction AB: the lane's expected marker slot
through the lane multiplexer, the slot compare and the lock state update
into the BIP accumulator (11.09 ns, 9 LUT levels). Seed 2 stops on the fill
flag again, now from its registered inputs through the reach adder to the
register in core_direction, with a route of 3.42 ns (11.31 ns). marker_in
now reads a lane's state with the record, a cycle before the update, and the
ring engine registers the fill flag itself (commit 4b0986e).

## 17 Commit 4b0986e, seed 1, the run of record

With marker_in reading a lane's state with the record and the fill flag
registered inside the ring engine, seed 1 reached core_clk 92.52 MHz
(passthrough_4b0986e.md, the run of record of that round). Synthesis gave
53,784 LUT4 positions and 113 EBR and packing 56,882 TRELLIS_COMB (68 %).
Every shell clock met (rx_sclk 144.40 and 151.38, tx_sclk 128.25 and 159.01,
usb_clk 128.25 MHz), the time-base check passed in both directions with both
switch routes at 0.613 ns, and the route check passed. Neither marker_in nor
the fill flag appears any more. The path is now the crossbar's mid-interval
trigger of direction AB, from marker_in's bus lane through the last_marker
read, the middle-slot adder and compare into the start of the lane check,
whose flip-flops are spread out (10.81 ns, with routes of 1.41 and 2.98 ns).
Seed 2 of the same commit was still routing when this round closed.

## 18 Commit 7c5b93c, seeds 1 and 2: core_clk met

The crossbar's mid-interval trigger now ends on a flip-flop and the lane
check starts one cycle after the record. Both seeds met every clock with the
flow's own bitstream, the time-base check passed in both directions and the
run records said pass: core_clk 100.84 MHz on seed 1 and 105.21 MHz on
seed 2, rx_sclk 143.76/150.53 and 148.06/149.50, tx_sclk 126.60/158.93 and
126.65/164.83, usb_clk 125.47 and 127.86 MHz, 56,894 TRELLIS_COMB (68 %),
place and route 2,267 and 2,154 s. Both critical paths ran from the
registered marker period through the 66 x P_M adder and the step position
compare into the refusal flags and the statistics counters (9.92 and
9.50 ns). Commit e6d7153 registers 66 x P_M and the ring divider's operand
sum, the two paths that the new SDF path lister (scripts/sdf_paths.py) found
next on the routed run of 4b0986e, where it listed five core_clk endpoints
below zero slack and reproduced nextpnr's 10.808 ns worst path to the
picosecond.

## 19 Commit e6d7153, seeds 1 and 3, the run of record

With 66 x P_M and the ring divider's operand sum registered as well, both
seeds met every clock with the flow's own bitstream and the run records said
pass: core_clk 109.04 MHz on seed 1 (passthrough_e6d7153.md, then the run of record)
and 110.64 MHz on seed 3, rx_sclk 147.17/150.38 and 146.95/146.13, tx_sclk
126.82/159.52 and 125.05/159.87, usb_clk 124.91 and 126.89 MHz, 56,909
TRELLIS_COMB (68 %), 53,811 LUT4 positions and 113 EBR in synthesis, place
and route 2,138 and 1,907 s. The time-base check passed in both directions
(switch routes 0.613 ns, residual 0.04 to 0.21 ns). The SDF written by each
run gave the lister nextpnr's worst path to the picosecond (9.171 and
9.038 ns). Seed 1's worst core_clk path runs from a switch operand copy of
direction BA into the divider's new sum register (slack 0.83 ns) and seed 3's
from the core_regs reset copy into the scheduler request flag (0.96 ns); no
other core_clk endpoint of either seed is below 1.0 ns of slack. txa_sclk
kept the least margin of all clocks, 125.05 MHz on seed 3, in the transmit
time base's load and turn arithmetic (K-53).

## 20 Release run of commit 62fb848 (RTL of e6d7153)

`make full-pnr-seeds` on a clean export placed and routed the passthrough
image on seeds 1 to 4, four at a time, while the fallback and generator
images were routed beside them. Every passthrough seed met every clock with
the flow's own bitstream, passed the time-base check and wrote a passing run
record:

| Seed | core_clk | rxa/rxb_sclk | txa/txb_sclk | usb_clk | Time (s) |
|---|---|---|---|---|---|
| 1 | 109.04 | 147.17/150.38 | 126.82/159.52 | 124.91 | 2,231 |
| 2 | 114.09 | 143.49/149.84 | 126.60/164.85 | 126.42 | 1,841 |
| 3 | 110.64 | 146.95/146.13 | 125.05/159.87 | 126.89 | 1,986 |
| 4 | 112.97 | 147.75/146.37 | 126.98/158.58 | 125.25 | 1,904 |

Seeds 1 and 3 gave the figures of section 19 to the picosecond, and the
crossing check of seed 1 was the same line for line, so the flow is
repeatable from a clean export. The crossing check (scripts/check_crossings.py)
passed on all four seeds, and the core_clk listing found no endpoint below
0.5 ns of slack on any of them (worst slacks 0.83, 1.24, 0.96 and 1.15 ns).
The fallback image met every clock (core_clk 116.82 MHz, 17,619
TRELLIS_COMB) and its time-base check passed.

The generator image failed: core_clk 87.76 MHz, with 603 core_clk endpoints
below 0.5 ns of slack, all but six in the skew checkers (gen_skew). Their
window limits were formed from the registered marker period through two
adders and then compared in the same cycle, and the compare drives the
enables of every lane's skew and count registers (11.40 ns). The other six
were core_regs resets through the shared direction reset LUT (-0.003 ns).
Commit 2430c47 registers the window limits and gives the generator core the
reset copies of the passthrough core (section 21). The rest of `make full`
was stopped, because its flash and generator steps would have rebuilt the old
generator image; the long scenarios, coverage and four-state runs were made
separately on the same RTL (sections 21 and 22).

## 21 Commit 2430c47: generator image met, run of record

With the skew checker's window limits registered and the reset copies in the
generator core, the generator image of seed 1 met every clock: core_clk
109.06 MHz, rx_sclk 144.24/150.24, tx_sclk 128.44/164.85, usb_clk
128.09 MHz, 54,514 TRELLIS_COMB (65 %) and 76 EBR (generator_seed1.md). Its
time-base check, route check and crossing check passed, and no core_clk
endpoint had less than 0.83 ns of slack. Seed 2 met every clock as well
(core_clk 117.44 MHz, rx_sclk 144.22/147.82, tx_sclk 126.63/158.20, usb_clk
124.72 MHz) with its time-base and crossing checks passing, but its router
needed 4,290 s, with about 52,000 overused wires still left after 2,000 s.

The same seed 1 was then built again in that export by `make flash`, which
synthesized the generator image anew with build ID 00000000 because the
export has no git. That netlist, differing only in the build ID constant,
reached 97.56 MHz: one endpoint at -0.25 ns, the ring engine's arm accept
flag, reached from a lane control's state through the lane busy select and
the refusal terms (slack 0.58 to 1.23 ns on the passthrough runs). Commit
after 2430c47 takes the lane busy flag a cycle ahead from the one-hot lane
(section 23).

The passthrough image of the same commit, seed 1, met every clock as well:
core_clk 106.11 MHz, rx_sclk 143.51/143.20, tx_sclk 126.63/154.44, usb_clk
125.27 MHz, 56,907 TRELLIS_COMB and 53,809 LUT4 positions, place and route
2,006 s, the crossing check passing and the worst core_clk slack 0.58 ns. It
is the run of record (passthrough_seed1.md). Its only RTL change against
e6d7153 on this image is a declaration moved in core_regs for Icarus, which
gave the same cell counts with other LUT contents.

## 22 Coverage, four-state and long scenarios

`make tb-coverage` ran all 38 scenarios of tb-full, verif-tb, the fallback
smoke test and the generator loopback set on coverage-instrumented harnesses:
all passed and 3,390 of 3,510 RTL lines (96.6 %) were reached against 90 %
(coverage.md), on the RTL of e6d7153. `make tb-full` passed its 27
passthrough and one fallback scenarios on the same RTL, and `make gen-tb` its
loopback scenarios on that of 2430c47. `make fourstate` ran the
three images in Icarus from power-up and found no unknown output pin or
enable from reset end (4.22 us) to 20 us after both directions ran
(153.18 us), and its planted faults were caught (fourstate.md). Icarus first
refused core_regs, which used status_word two lines above its declaration;
commit 2430c47 moves the declaration, and the run passed again on the RTL of
2430c47, generator core included.

## 23 Commit 0e941d7, the landed RTL

The export of commit 0e941d7 (lane busy flag of an arm taken a cycle ahead)
was placed and routed on passthrough seeds 1 to 3 and generator seed 1:

| Image, seed | core_clk | rxa/rxb_sclk | txa/txb_sclk | usb_clk | Result |
|---|---|---|---|---|---|
| passthrough 1 | 116.37 | 143.51/151.38 | 124.55/158.78 | 125.11 | failed, txa_sclk |
| passthrough 2 | 113.19 | 143.51/150.24 | 125.47/156.25 | 127.88 | pass |
| passthrough 3 | 111.84 | 144.22/149.21 | 126.63/158.20 | 125.47 | pass |
| generator 1 | 112.88 | 148.02/148.21 | 126.77/164.83 | 126.61 | pass |

Seed 1 missed txa_sclk by 0.03 ns in the transmit time base's load and turn
arithmetic (8.03 ns, routes of 2.15, 1.68 and 1.59 ns on locked shell sites),
the path of K-53, while its core_clk rose to 116.37 MHz. Seeds 2 and 3 and
the generator image met every clock, with their time-base checks passing;
the crossing check passed on seed 1 and on the generator image. The records
of these seeds were not copied into runs/ beyond the generator record
(generator_seed1.md) before the close. The multiboot flash of these
bitstreams was not built.

## 24 Commit 782470d, unlocked builds for the new shell lock

The transmit time base of commit 782470d waits until its seen, sum and load
stages were all formed with the final CLKDIVF phase, so the shell netlist
changed and the placement lock no longer matched it. The export was placed and
routed without either lock (make full-pnr SHELL_LOCK=) on seeds 1 to 3:

| Seed | core_clk | rxa/rxb_sclk | txa/txb_sclk | usb_clk | Time | Result |
|---|---|---|---|---|---|---|
| 1 | 104.54 | 152.91/128.72 | 173.34/156.52 | 137.67 | 39 min | pass |
| 2 | - | - | - | - | - | stopped in routing |
| 3 | 114.88 | 140.85/126.74 | 166.89/156.35 | 129.70 | 27 min | pass |

Seed 1 has the larger shell margins on every shell clock, so the placement
lock (30,705 shell and 1,034 attached cells) and the route lock of the two
reference switch nets were written from it (commit 4bf55c5). The route lock
comes from the same build, whose switch LUTs sit on the lock's sites, and its
time-base check passed in both directions (LUT to CLKI 0.613 ns, residual
0.04 to 0.21 ns). The worst rxb_sclk path is in lane 3's block-end compare of
the receiver, inside the shell. Seed 2 was stopped at 1,900 s of routing with
about 500 overused wires, after seed 1 had been chosen. Peak memory of one run
was 2.1 GB.

## 25 Tests of the mended defects before and after

Each scenario below was run on the RTL before its mend and on the mended RTL
(the earlier RTL is commit 003b7d6 unless named):

| Scenario | Before | After |
|---|---|---|
| tb_tx_restart | 2,087 (AB) and 2,105 (BA) wrong bits, lanes back at 794 and 858 | pass, 792 after every restart |
| tb_switch_bip | 18 (AB) and 13 (BA) wrong bits on lane 7, BIP3 0x4E for 0xE3 | pass |
| tb_relock_fill, _step, _dmax | every relock, 1 to 33 bits of the first new block sent as fill | pass |
| tb_xbar_pending_switch | XBAR_CTRL 0x125, OUT_FLAGS of lane 2 bit 2 set | pass |
| tb_xbar_pending_same | XBAR_CTRL 0x124 | pass |
| tb_sched_clash | 240 drops in 1,040 host writes (commit 7426034) | 78 drops, bound 117 |

tb_sched_clash first sent each host write as soon as the previous one was
answered. On the mended RTL it then counted 120 drops in 1,024 writes, above
its bound of 119. A probe of core_regs showed that every drop met the rule of
the Specification, section 13.3.3: the host write was applied in the cycle in
which the scheduled write arrived. 402 of the host requests reached the core
21 cycles after the previous write was applied, so a write held behind a
scheduled write (applied 4 cycles after its arrival) was followed by one
applied 26 cycles after it, which is the second arrival whenever two record
spacings add up to 26. Such writes dropped at 25 %, the others at 5.9 %. With
the writes sent 300 to 432 ns after the previous one was taken, the apply
cycle no longer depends on the scheduler: four seeds gave 1 drop in 12.75,
against 1 in 13.2 expected, and the scenario was changed to that form.

## 26 Release run of commit 5c5187d

The export of commit 5c5187d (build ID 5c5187d8) holds the four RTL mends and
the shell and route locks of section 24. It was placed and routed with both
locks on passthrough seeds 1 to 4 (make full-pnr), the generator image on
seeds 1 to 4 and the fallback image on seed 1, nine runs side by side. The
generator image keeps its routed files in one folder whatever the seed, so
seeds 2 to 4 ran in their own exports of the same commit.

| Image, seed | core_clk | rxa/rxb_sclk | txa/txb_sclk | usb_clk | Time | Result |
|---|---|---|---|---|---|---|
| passthrough 1 | 102.34 | 152.91/130.77 | 167.42/158.15 | 137.67 | 1,276 s | pass |
| passthrough 2 | 104.03 | 151.42/129.67 | 169.29/152.65 | 137.67 | 1,389 s | pass |
| passthrough 3 | 107.84 | 149.50/128.97 | 173.64/157.80 | 137.67 | 3,141 s | pass |
| passthrough 4 | 119.02 | 149.41/127.29 | 171.35/155.57 | 137.67 | 1,168 s | pass |
| generator 1 | 109.34 | 147.93/130.96 | 167.76/158.93 | 137.67 | 2,410 s | pass |
| generator 2 | 113.73 | 153.05/127.28 | 168.10/158.50 | 137.67 | 1,310 s | pass |
| generator 3 | 112.75 | 146.39/133.17 | 173.94/158.38 | 137.67 | 1,278 s | pass |
| generator 4 | 116.16 | 148.57/128.65 | 167.39/157.80 | 137.67 | 1,647 s | pass |
| fallback 1 | 121.11 | 146.61/129.15 | 171.91/156.32 | 137.67 | 177 s | pass |

Every run met every clock, passed the time-base check in both directions
(reference residual 0.04 to 0.21 ns) and the crossing check, and packed its
bitstream. The transmit clocks, whose time-base load path had the least
margin under the earlier lock (txa_sclk 124.55 MHz, section 23), now reach
152.65 MHz or more. The least margin is now rxb_sclk, 127.28 MHz, in lane 3's
block-end compare of the receiver, a shell path on locked sites. Seed 1, the
run of record, has one core_clk endpoint below 0.5 ns of slack (0.229 ns).
The passthrough image synthesizes to 53,965 LUT4 positions, 47,847
flip-flops and 113 EBR and packs to 57,063 TRELLIS_COMB (68 %).

`make flash SEED=1` built the multiboot flash from the bitstreams of
passthrough seed 1, fallback seed 1 and generator seed 1 after their checks
ran again, and its layout check passed on three images. shell_compare put all
31,739 shell and carry feed cells on the same BEL in passthrough seed 1, the
fallback image and each of the four generator seeds, and check_shell_routes
found the locked reference switch routes in passthrough seed 1, generator
seed 1 and the fallback image. nextpnr 0.11.1 cannot report a hold violation in
these images (Known Issues, K-14), so hold was not checked by the tool.

The simulations of the release ran on the RTL of commit 5c5187d: make
tb-full passed 35 passthrough scenarios and the fallback scenario, make
fourstate passed on all three images with its planted faults caught, and make
tb-coverage passed all 46 scenarios with 97.2 % of RTL lines (runs/coverage.md).
make tb-netlist on the same commit failed as before: the strict RAM model
stopped each of the 23 tb-smoke scenarios at 2.0 to 2.2 us, on a same-row read
and write of the host command buffer (K-59). The run with the model that
inverts a colliding read was not repeated on this commit.

## 27 Release run of commit 29eef2a

A host CHANGE_CTRL arm that met a scheduled arm was answered 17 cycles after
its request at core_regs, 18 at the core ports, against the 16 of the
Interface Specification, section 3.4. The sequencer ran one access at a time
and let a scheduled write that had arrived go ahead of a host request that had
not started, also in the cycle of the request, so the host arm waited for the
whole scheduled arm. Three changes close it (commits a061e77 and 29eef2a):

* A host request starts ahead of a scheduled write that arrives in the same
  cycle. A scheduled write that arrived earlier still goes first.
* A scheduled arm frees the sequencer in S_ARM, since it answers no host, so
  the next access starts a cycle earlier.
* Host accesses from 0x3000 to 0x4FFF go to the aux units outside the
  sequencer. Before, an aux access waited behind a scheduled arm too, and
  with an aux unit that answers after 8 cycles, the limit of the Interface
  Specification, section 5.4, the sweep below measured 20 cycles at the core
  ports.

The drop rule of the Specification, section 13.3.3, is unchanged. The wait
of a scheduled write behind a host access is now stated there as built (the
core registers answer the host access first), and host accesses of the aux
units neither wait for a scheduled write nor hold one.

The meeting sweep of tb_core_regs sends every host access kind against
scheduled step, ramp and map arms and plain writes at leads -12 to +12, 1,101
runs with an aux unit model that answers after 8 cycles or never. The sweep
of commit 575225c was run on core_regs of commit a486335 and on that of commit
29eef2a. The longest host
answers, in cycles at the core ports against the bound of 16:

| Host access | Before | After |
|---|---|---|
| Step or ramp arm | 18 | 16 |
| Map arm | 14 | 12 |
| Read or write | 13 | 11 |
| Aux unit (12 alone) | 20 | 12 |
| Errors | 180 | 0 |

The mutants sched-first, arm-holds, aux-waits and aux-holds of make
core-mutants each bring one part of the old behaviour back, and the sweep
catches all four. tb_sched_clash read 76 drops in 1,040 host writes against
its bound of 117.

The export of commit 29eef2a (build ID 29eef2a8) was placed and routed with the
shell and route locks of section 24 on passthrough seeds 1 to 4, the generator
image on seeds 1 to 4 and the fallback image on seed 1, nine runs side by
side. The generator seeds 2 to 4 ran in their own exports of the same commit,
with the synthesis of the first copied in.

| Image, seed | core_clk | rxa/rxb_sclk | txa/txb_sclk | usb_clk | Time | Result |
|---|---|---|---|---|---|---|
| passthrough 1 | 102.24 | 146.71/128.70 | 170.07/154.27 | 137.67 | 1,263 s | pass |
| passthrough 2 | 118.76 | 152.91/127.45 | 174.40/149.21 | 132.01 | 1,653 s | pass |
| passthrough 3 | 116.25 | 148.54/129.15 | 168.12/158.35 | 137.67 | 1,563 s | pass |
| passthrough 4 | 116.35 | 153.19/128.72 | 173.19/156.01 | 137.67 | 1,794 s | pass |
| generator 1 | 100.54 | 146.61/131.23 | 168.83/158.43 | 135.74 | 1,349 s | pass |
| generator 2 | 116.44 | 152.91/129.89 | 169.61/161.29 | 138.70 | 1,240 s | pass |
| generator 3 | 100.68 | 143.82/127.50 | 168.83/158.15 | 137.38 | 1,257 s | pass |
| generator 4 | 111.21 | 150.11/130.48 | 164.83/153.78 | 138.06 | 1,253 s | pass |
| fallback 1 | 119.60 | 152.28/131.20 | 160.69/156.67 | 137.67 | 149 s | pass |

Every run met every clock, passed the time-base check in both directions and
the crossing check, and packed its bitstream. Two generator seeds keep little
core_clk margin. On seed 1 (0.054 ns) 80 endpoints lie below 0.5 ns, all but
two in gap_ahead of the ring lane controls of direction BA, and on seed 3
(0.068 ns) one endpoint, the reset copy of the core registers into the
synchronous reset of xbar_clear:

    sdf-paths: clock core_clk, 35650 start points, 79384 endpoints, period 10.000 ns
    worst slack 0.054 ns, so 100.54 MHz
        0.054  core.g_direction[1].direction.ring.g_lane[0].control.gap_ahead_TRELLIS_FF_Q_19/DI
    worst slack 0.068 ns, so 100.68 MHz
        0.068  core.registers.xbar_clear_TRELLIS_FF_Q_2/LSR

Neither path changed with this commit. The same logic reached 109.34 and
112.75 MHz on those seeds of commit 5c5187d, so the margin moved with the
placement. The least margin of all clocks is rxb_sclk, 127.45 MHz on
passthrough seed 2, the shell receiver path of K-53. The passthrough image
synthesizes to 53,946 LUT4 positions, 47,844 flip-flops and 113 EBR and packs
to 57,044 TRELLIS_COMB (68 %).

`make flash SEED=1` built the multiboot flash from the bitstreams of
passthrough seed 1, fallback seed 1 and generator seed 1 after their checks,
and its layout check passed on three images. shell_compare put all 31,739
shell and carry feed cells on the same BEL in passthrough seed 1, the fallback
image and each of the four generator seeds, and check_shell_routes found the
locked reference switch routes in passthrough seed 1, the fallback image and
all four generator seeds. Hold was not checked by the tool (K-14).

The simulations ran on the RTL of commit 29eef2a: make tb-full passed 35
passthrough scenarios and the fallback scenario, make fourstate passed on all three images
with its planted faults caught, and make tb-coverage passed all 46 scenarios
with 97.1 % of RTL lines (runs/coverage.md). core_regs alone reached 134.95,
148.21 and 152.42 MHz on seeds 1 to 3 (runs/core-units-ooc.md, section 5).
make tb-netlist on the same commit failed as before: the strict RAM model
stopped each of the 23 tb-smoke scenarios at 2.0 to 2.8 us on a same-row read
and write of the host command buffer (K-59).

## 28 Change status of a ramp armed after an earlier change

ring_control clears its ramp start flag at every arm. With that clear deleted
(the reset clear kept), a ramp armed on a lane that has completed or aborted
any step or ramp reads CHANGE_CTRL bit 2 (running) in place of bit 1 (pending)
until its first change word is built. Every check of `make test` on commit
936d72a passed on that fault, because no scenario read CHANGE_CTRL while a
second change of a lane waited for its marker.

tb_ramp_status (tests/tb/make_ramp_status.py) reads CHANGE_CTRL of all 16
output lanes at ten points, 160 reads with bits 0 to 4 expected, around
sequences of steps, ramps and one abort per lane group. The model predicted
all 160 reads. The runs were as follows.

| Run | RTL | Result |
|---|---|---|
| tb_ramp_status in tb-smoke | unchanged (last RTL commit 29eef2a) | pass, 7 s; tb-smoke 24 and 1 passed |
| tb_ramp_status alone | clear at the arm deleted | fail, 56 failure lines: 28 reads against their expected bits, the same 28 against the model |
| tb_ramp, tb_step_small, tb_sched_step | clear at the arm deleted | pass |
| planted-bugs, rows 1, 2 and 17 | row 17 is the deleted clear | 3 caught; row 17 in 95 s with the check `tb-smoke TB_SMOKE=tb_ramp_status` |

Two of the failure lines:

    tb_ramp_status FAIL read 0x141c (command 180): 0x00000014, expected 0x00000012 under mask 0x0000001f
    tb_ramp_status FAIL read 0x141c (event 179): 0x00000014, model predicts 0x00000012

The failing reads are the pending reads of ramps armed after a step, after a
completed ramp and after an abort. The pending reads of the first ramps after
reset and of every step passed, as they must on this fault. The scenario sets
no refusal and never writes bits 3 and 4 to clear them.
