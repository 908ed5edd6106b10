================================================================================
Lane Impairment Tester Clock and Reset Plan
================================================================================

1 Clocks
================================================================================

The tester has three kinds of clock. Each direction receives a forwarded clock
that is geared down to the 125 MHz receive system clock, and each direction
transmits on a clock that a PLL locks to that receive clock. The core, the
supervisor and the register bus run on core_clk from the 25 MHz local
reference, and the USB side of the host bridge runs on the clock of the USB
FIFO chip. All clock primitives are in the shell, and their placement is fixed
by BEL attributes where nextpnr would otherwise choose.

The clocks of the design are listed below. Direction AB (rxa to txb) is shown,
and direction BA uses rxb, txa and the mirrored sites. Net names are those of
the routed netlist, and the constraint is the FREQUENCY entry of the constraint
file (passthrough.lpf). Every clock has its own entry, including those whose
frequency nextpnr could derive from the PLL and divider settings.

================  ===  =================================  ==================================  ==============================
Clock             MHz  Source primitive                   Constraint                          Drives
================  ===  =================================  ==================================  ==============================
ref_clk           25   pin A2 (ULC_GPLL1T_IN)             PORT ref_clk                        CLKI of the core PLL
core_clk          100  core PLL CLKOP                     NET core_clk                        core, supervisor, shell
                                                                                              registers, host bridge core
                                                                                              side, read side of the record
                                                                                              FIFO, write side of the word
                                                                                              FIFOs, boundary registers
local_clk         125  core PLL CLKOS                     NET shell.local_clk                 local input of both transmit
                                                                                              PLL reference switches
rxa_clk           250  pin K4 (PCLKT7_1)                  PORT rxa_clk                        both ECLKSYNCB of bank 7
rxa_eclk          250  ECLKSYNCB clocks.rxa_sync          NET shell.rxa_eclk                  ECLK of the eight lane IDDRX2F
rxa_divider_eclk  250  ECLKSYNCB clocks.rxa_divider_sync  NET shell.clocks.rxa_divider_eclk   CLKDIVF clocks.rxa_div only
rxa_sclk          125  CLKDIVF clocks.rxa_div, then DCCA  NET shell.rxa_sclk                  SCLK of the IDDRX2F, lane
                       clocks.rxa_global                                                      receivers, time base, time-
                                                                                              base link, write side of the
                                                                                              record FIFO, receive input of
                                                                                              the txb reference switch
txb_ref           125  LUT clocks.txb_switch              NET shell.clocks.txb_ref            CLKI of the txb PLL
txb_pll_clkop     250  txb PLL CLKOP                      NET shell.clocks.txb_pll_clkop      ECLKSYNCB clocks.txb_sync only
txb_eclk          250  ECLKSYNCB clocks.txb_sync          NET shell.txb_eclk                  ECLK of the nine ODDRX2F of
                                                                                              bank 3
txb_sclk          125  CLKDIVF clocks.txb_div, then DCCA  NET shell.txb_sclk                  SCLK of the ODDRX2F, lane
                       clocks.txb_global                                                      transmitters, transmit time
                                                                                              base, idle generator, read
                                                                                              side of the word FIFOs
txb_clkos         125  txb PLL CLKOS                      NET shell.txb_clkos                 the phase sample register
                                                                                              txb.timebase.phase_sample_reg
                                                                                              only
host_clk          60   pin E11 (PCLKT0_1)                 PORT usb_clk                        USB pins and the USB side of
                                                                                              the host bridge
================  ===  =================================  ==================================  ==============================

host_clk is the usb_clk port under its internal name. The nets between each
CLKDIVF and its DCCA (shell.clocks.rxa_divided, txb_divided and their mirrors)
carry no timing endpoint and have no entry. The DCCA on each divided clock is
instantiated in the shell rather than left to nextpnr, because nextpnr 0.11.1
puts only clock pins on a global buffer that it inserts itself. The receive
input of the reference switch was then routed from the divider output across
the die (7.23 ns for txb and 7.42 ns for txa in a trial). With the explicit
DCCA it is on the same global tree as the time-base launch registers. core_clk
and usb_clk take a global buffer inserted by nextpnr.

2 PLLs
================================================================================

2.1 Settings
--------------------------------------------------------------------------------

Three of the four PLLs are used, and the upper-right one is spare. Their
settings are listed below. The VCO runs at 500 MHz in all three PLLs, so a
CPHASE step moves an output by 2 ns and an FPHASE step by 0.25 ns. The loop
filter attributes are ICP_CURRENT 12, LPF_RESISTOR 8, MFG_ENABLE_FILTEROPAMP 1
and MFG_GMCREF_SEL 2 in all three.

===================  ==================================  ============================  ============================
Setting              Core PLL                            txb PLL                       txa PLL
===================  ==================================  ============================  ============================
Site                 X1/Y4/EHXPLL_UL                     X124/Y94/EHXPLL_LR            X2/Y94/EHXPLL_LL
Reference            ref_clk, 25 MHz                     txb_ref, 125 MHz              txa_ref, 125 MHz
Feedback             CLKOP through core_clk              CLKOS2, internal              CLKOS2, internal
CLKI_DIV, CLKFB_DIV  1, 4                                1, 1                          1, 1
CLKOP                DIV 5, 100 MHz, 0 deg               DIV 2, 250 MHz, 2.25 ns late  DIV 2, 250 MHz, 2.25 ns late
CLKOS                DIV 4, 125 MHz, 0 deg               DIV 4, 125 MHz, 0.75 ns late  DIV 4, 125 MHz, 1.0 ns late
CLKOS2               off                                 DIV 4, 125 MHz, 0 deg         DIV 4, 125 MHz, 0 deg
Lock                 power-up reset, CLOCK_STATUS bit 2  supervisor, bit 3             supervisor, bit 4
===================  ==================================  ============================  ============================

An output is shifted from the fed-back output by CPHASE - (DIV - 1) + FPHASE/8
VCO periods. The phase settings of the transmit PLLs are listed below.

======  ======  ================  ======================  ======================
Output  CPHASE  FPHASE            Shift, txb              Shift, txa
======  ======  ================  ======================  ======================
CLKOS2  3       0                 0                       0
CLKOP   2       1                 1.125 periods, 2.25 ns  1.125 periods, 2.25 ns
CLKOS   3       3 (txb), 4 (txa)  0.375 periods, 0.75 ns  0.5 periods, 1.0 ns
======  ======  ================  ======================  ======================

The transmit PLLs feed back CLKOS2 internally, so that a transmit gearing
restart (ECLKSYNCB stop and CLKDIVF reset) does not open their loop, and so
that nextpnr derives their output frequencies. Internal feedback cancels no
delay in front of CLKI, so CLKOP is set 0.75 ns (three FPHASE steps) earlier
than the 3 ns that the output timing needs. This advance cancels the nominal
delay of the reference switch LUT and its route to CLKI (section 3). CLKOS is
placed to centre the phase sample (section 5.4), which is why the two PLLs
differ there.

2.2 Transmit Phases
--------------------------------------------------------------------------------

The PLL aligns CLKOS2 to the reference at its CLKI pin. Let E be a rising edge
of the receive system clock on its global tree, where it clocks the time-base
launch registers and enters the reference switch. The reference reaches CLKI
nominally 0.75 ns after E. With the clock insertion delays of the transmit
side taken as zero, the transmit clocks then have the phases below. Section 5
states what happens when the delays differ from these.

=====================  =======================================  ===================================
Clock                  Edges relative to E                      Purpose
=====================  =======================================  ===================================
txb_eclk               rising at E + 3 ns, every 4 ns           output bits change on the input bit
                                                                boundaries
txb_sclk, usual phase  rising at E - 1 ns, falling at E + 3 ns  time-base strobe captured on the
                                                                falling edge, 3 ns after its launch
txb_sclk, other phase  rising at E + 3 ns, falling at E - 1 ns  time-base strobe captured on the
                                                                rising edge, also 3 ns after its
                                                                launch
txb_clkos              rising at E + 1.5 ns (txa_clkos at E +   samples txb_sclk high in the usual
                       1.75 ns)                                 phase and low in the other
=====================  =======================================  ===================================

3 Transmit PLL Reference Switch
================================================================================

The reference of each transmit PLL is chosen between the receive system clock
of its direction and local_clk by one LUT4 (INIT 0xCACA, txb_ref = ref_local ?
local_clk : rxa_sclk). The LUT is fixed by a BEL attribute beside the PLL's
CLKI, clocks.txb_switch on X124/Y92/SLICEA.K0 and clocks.txa_switch on
X2/Y92/SLICEA.K0, and its receive input comes from the DCCA of the divided
receive clock (section 1). Its output net (shell.clocks.txb_ref) drives CLKI
through general routing. The select comes from a core_clk register of the
supervisor (section 7).

The transmit PLLs feed back internally and so do not cancel the LUT and its
route. Their delay therefore shifts every transmit clock, and with it the bit
timing at the pins. A trial place and route of the clocking (nextpnr 0.11.1,
static placer, seed 1) gave 0.613 ns from the LUT to CLKI on both PLLs, and
nextpnr takes 0.18 ns for the LUT, so the nominal delay is 0.79 ns. The PLL
advance of 0.75 ns (section 2.1) cancels it to within +0.04 to +0.21 ns over
an assumed LUT delay of 0.18 to 0.35 ns. The sites next to the chosen ones
measured 0.60 to 0.83 ns. The simulation delays its behavioural switch by the
same 0.75 ns, so that the simulated transmit clocks have the nominal device
phase.

A DCSC is not used, because the output of a DCSC could not be routed to an
EHXPLLL CLKI in nextpnr-ecp5 0.11.1. A trial build stopped with an assertion in
router1 and with an unroutable arc from the DCSC output to CLKI_PLL in router2.

The LUT switch is not glitch-free. A runt pulse at a switch is harmless,
because the supervisor changes the select only in states 1 and 6, in the same
cycle in which it asserts the transmit reset, and holds that reset until the
PLL reports lock and at least 256 core cycles have passed. A switch away from a
stopped receive clock produces at most one short pulse. The switch output has
its own 125 MHz constraint, so that it is a timed clock net.

4 Edge Clocks and Dividers
================================================================================

Each LVDS bank has its own edge clocks and a divider. The arrangement is listed
below, with the sites that nextpnr 0.11.1 chose in place-and-route runs of the
shell with a stand-in core.

====  =========  =================================================================  ===========================  ===================
Bank  Interface  Edge clocks                                                        Divider                      Gearing
====  =========  =================================================================  ===========================  ===================
7     from A     rxa_sync (ECLKSYNC0_BK7), rxa_divider_sync (ECLKSYNC1_BK7, fixed)  rxa_div on X0/Y46/CLKDIV1    8 IDDRX2F
6     to A       txa_sync (ECLKSYNC0_BK6)                                           txa_div on X0/Y46/CLKDIV0    9 ODDRX2F, 1 DELAYG
2     from B     rxb_sync (ECLKSYNC0_BK2), rxb_divider_sync (ECLKSYNC1_BK2, fixed)  rxb_div on X126/Y46/CLKDIV1  8 IDDRX2F
3     to B       txb_sync (ECLKSYNC0_BK3)                                           txb_div on X126/Y46/CLKDIV0  9 ODDRX2F, 1 DELAYG
====  =========  =================================================================  ===========================  ===================

Each side of the device has two CLKDIVF, and all four are used. With one
ECLKSYNCB per bank, nextpnr 0.11.1 put each on ECLK0 of its bank, and CLKDIV0
of a side can take only ECLK0 of either bank of that side, so the receive and
the transmit divider of one side both needed CLKDIV0 and packing failed (failed
to route bank 2 ECLK0 to X126/Y46/CLKDIV0.CLKI). The receive side therefore
drives its divider from a second ECLKSYNCB on the same clock pin, fixed on
ECLKSYNC1 of its bank, whose divider then lands on CLKDIV1. nextpnr overwrites
BEL attributes on CLKDIVF, so the divider site follows from the edge-clock
site. Both ECLKSYNCB of a receive bank share one STOP signal.

The IDDRX2F of a receive lane is therefore clocked by two edge clocks, ECLK
from rxa_sync and SCLK derived from rxa_divider_sync. Their insertion delays
are assumed to match, and no run checks that assumption (Known Issues, K-62).

5 Time-Base Link and Strobe Capture
================================================================================

5.1 Link
--------------------------------------------------------------------------------

The transmit time base is loaded from the receive time base T across the one
crossing whose latency must be fixed. The link (ab_link, module timebase_link)
runs entirely in rxa_sclk. Every 64 cycles it raises a one-cycle strobe and
changes its value (slot and offset) only once, so the value is constant from 32
cycles before to 31 cycles after the strobe cycle. Strobe and value pass six
pipeline registers (stage_strobe, stage_slot, stage_offset) that carry them
across the die as a 125 MHz same-clock path. The value is the T of the input
bit whose centre is on the input pins at the rx_sclk edge that launches the
strobe from the last stage (stage_strobe[5]).

Two parameters set the constant IO of the latency rule. PIN_LEAD = 8 bits of the
shell covers the IDDRX2F gearing and one fabric register, and TB_TRIM = (9 +
phi)/2 - 66 = -60 bits of the transmitter covers its own pipeline, with phi = 3
ns from the launch edge to the capture edge. Both rest on primitive latencies
that are assumptions of the simulation models (IDDRX2F 8 ns, ODDRX2F one SCLK
cycle, DELAYG 25 ps per tap). A wrong assumption shifts IO by the same whole
number of bits in every build and after every restart, and is corrected by these
two parameters.

5.2 Capture
--------------------------------------------------------------------------------

The last hop beside the transmit bank crosses into txb_sclk without a
synchronizer, because txb_sclk is locked to rxa_sclk at a fixed phase. Two sets
of capture registers take strobe and value, and the set in use follows the
CLKDIVF phase found after the restart (section 5.4). The strobe is taken 3 ns
after its launch, on whichever edge of txb_sclk falls there, so that a capture
clock that arrives late still leaves about 5 ns of hold. The capture paths are
listed below.

=====  ===================================  ================================================  ========================
Phase  Launch                               Capture                                           Edge
=====  ===================================  ================================================  ========================
usual  ab_link.stage_*[5], rxa_sclk rising  txb.timebase.capture_fall_strobe, _slot, _offset  txb_sclk falling, 3 ns
                                                                                              after launch
other  ab_link.stage_*[5], rxa_sclk rising  txb.timebase.capture_rise_strobe, _slot, _offset  txb_sclk rising, 3 ns
                                                                                              after launch
=====  ===================================  ================================================  ========================

The set in use is passed on to strobe_seen, seen_slot and seen_offset on the
next rising edge of txb_sclk. For the falling-edge set this is a 4 ns
same-clock path, which nextpnr times. The load value differs by two bits
between the sets (tx_timebase LOAD_FALL = LOAD_RISE - 2), so the transmit time
base is the same in both phases.

5.3 Margin
--------------------------------------------------------------------------------

Every build must show at least 1.5 ns of setup and of hold margin on both
capture sets, computed from routed delays. Let d be the clock-to-output plus
route delay of a launch register to its capture register, and delta the arrival
of txb_sclk at the capture register minus the arrival of rxa_sclk at the launch
register, both taken from the output of the receive CLKDIVF. delta contains the
switch LUT, its route to CLKI and the PLL offset less the 0.75 ns advance, and
the edge-clock, divider and clock-tree delay of txb_sclk, less the clock-tree
delay of rxa_sclk to the launch register. With t_su and t_h of the capture
register, the margins are:

* setup = 3 ns + delta - d - t_su,
* hold = 5 ns - delta + d - t_h.

Both are at least 1.5 ns when d_max + t_su - 1.5 ns <= delta <= d_min - t_h +
3.5 ns, where d_max and d_min are the longest and the shortest of these paths.
The nominal delta is zero, and the residual of the reference path is +0.04 to
+0.21 ns (section 3). The ECLKSYNCB and CLKDIVF delays, which nextpnr does not
model, are taken as 0 to 0.5 ns each and only make delta larger. Hold therefore
has ample room, and setup is the side that limits the route from the last link
stage to the capture registers, so that stage must be placed beside them. The
value registers are held for 31 cycles on either side of the strobe and need no
margin of their own, but they are checked with the same rule.

The margins from routed delays are listed below. All three runs used nextpnr
0.11.1 with the static placer.

==============================================  ====  ===========  ==========  ==================
Design                                          Seed  Least setup  Least hold  Reference residual
==============================================  ====  ===========  ==========  ==================
Trial of the transmit clocking alone            1     2.26 ns      4.50 ns     +0.04 to +0.21 ns
Shell with a stand-in core                      2     2.06 ns      4.52 ns     +0.04 to +0.21 ns
Trial with the switch LUT fed from the divider  1     \-           -3.06 ns    \-
==============================================  ====  ===========  ==========  ==================

The last line shows the fault that the explicit DCCA removes (section 1), and
the check of section 8 fails on it.

5.4 Phase Detection
--------------------------------------------------------------------------------

After each transmit gearing restart, txb_clkos samples txb_sclk as data in
txb.timebase.phase_sample_reg, an FD1S3AX fixed beside the PLL on
X123/Y92/SLICEA.FF0 (txa on X3/Y92/SLICEA.FF0). It takes txb_sclk from its
global tree. At the PLL outputs CLKOS rises 2.5 ns (txa 2.75 ns) after a
rising edge of txb_sclk in the usual phase, and the same time after a falling
edge in the other phase. The later CLKOS allows for its route to the flop and
for the ECLKSYNCB and CLKDIVF delay u of txb_sclk. In the trial of the
transmit clocking, the sample came 2.46 - u ns (txa 2.53 - u ns) after the
rising edge at the flop, so it is at least 1.46 ns from either edge for u of
0 to 1.0 ns. The sample is static once the divider runs and is taken 16
txb_sclk cycles after the transmit reset ends, through two txb_sclk registers.
The path from the txb_sclk net to the flop is untimed by nextpnr and is bounded
by the routed check of section 8.

6 Clock-Domain Crossings
================================================================================

6.1 Synchronizers and Bounds
--------------------------------------------------------------------------------

Each crossing uses one of the synchronizer types below. Register paths in
section 6.2 are relative to the shell instance (shell), and the nextpnr cell
names add a suffix to each register name.

=======  ==============  ===========================================================================
Type     Bound           Rule
=======  ==============  ===========================================================================
Gray     shorter period  Pointer in Gray code through two or three destination registers
                         (cdc_async_fifo, tx_word_fifo, host_async_fifo). RAM is read only after the
                         pointer has passed them. The bound applies to pointer and LUT RAM data
                         paths.
level    none            Level held for many cycles, two destination registers (cdc_sync_bit). One
                         destination period keeps the latency at two or three cycles but is not
                         needed.
bus      one period      Quasi-static bus taken after two equal samples in the destination.
reset    none            Asserted asynchronously, released after three destination edges
                         (cdc_reset_sync). The release is timed as a same-clock path.
related  1.5 ns margin   Clocks locked by a PLL at a fixed phase, setup and hold margin from routed
                         delays (section 5.3).
control  none            Asynchronous control input of a clock primitive or of the reference switch,
                         held for 8 core cycles per step.
=======  ==============  ===========================================================================

A Gray pointer moves by one code at most once per source cycle. When all its
bits arrive within the shorter of the two periods, a destination register sees
either the old or the new code, never a mixture. The shorter period is 8 ns
between core_clk and the receive or transmit clocks and 10 ns between core_clk
and host_clk. The record FIFO pointer moves on eight consecutive rx_sclk cycles
in every slot, so its 8 ns bound is the one that matters most.

6.2 List
--------------------------------------------------------------------------------

The crossings of direction AB and of the host bridge are listed below, grouped
by clock pair. Direction BA has the same crossings with rxb, ba_link and txa in
place of rxa, ab_link and txb. The index i runs over the eight receive lanes
and j over the eight transmit lanes.

rxa_sclk to core_clk:

================================  ========================================================  =========  =====
Source register                   Destination register                                      Type       Bound
================================  ========================================================  =========  =====
rxa.crossing.wr_gray              rxa.crossing.wr_gray_meta                                 Gray       8 ns
rxa.crossing.mem                  rxa.rec_slot, rec_lane, rec_locked, rec_phase, rec_block  Gray data  8 ns
rxa.crossing.mem                  rxa.busy, remaining                                       Gray data  8 ns
rxa.lanes[i].receiver.block_lock  rxa.lock_sync.stage                                       level      none
rxa.lane_reset.chain              rxa.live_sync.stage                                       level      none
rxa.monitor_count[3]              supervisor.toggle_cdc.stage                               level      none
================================  ========================================================  =========  =====

core_clk to rxa_sclk:

=====================================  ===========================  =====  =====
Source register                        Destination register         Type   Bound
=====================================  ===========================  =====  =====
rxa.crossing.rd_gray                   rxa.crossing.rd_gray_meta    Gray   8 ns
supervisor.base_rst_req                rxa.base_reset.chain         reset  none
supervisor.base_rst_req, lane_rst_req  rxa.lane_reset.chain         reset  none
supervisor.base_rst_req, lane_rst_req  rxa.crossing.wr_reset.chain  reset  none
=====================================  ===========================  =====  =====

rxa_sclk to txb_sclk:

=================================================  ==============================================  =======  =====================
Source register                                    Destination register                            Type     Bound
=================================================  ==============================================  =======  =====================
ab_link.stage_strobe[5], stage_slot, stage_offset  txb.timebase.capture_rise_* and capture_fall_*  related  1.5 ns setup and hold
=================================================  ==============================================  =======  =====================

txb_sclk and txb_clkos:

==============================  =========================================  =======  =========================
Source register                 Destination register                       Type     Bound
==============================  =========================================  =======  =========================
txb_sclk net (as data)          txb.timebase.phase_sample_reg (txb_clkos)  related  1.0 ns from either
                                                                                    txb_sclk edge (section
                                                                                    5.4)
txb.timebase.phase_sample_reg   txb.timebase.phase_meta (txb_sclk)         level    none
==============================  =========================================  =======  =========================

txb_sclk to core_clk:

========================================  =============================================  =====  =====
Source register                           Destination register                           Type   Bound
========================================  =============================================  =====  =====
txb.lanes[j].transmitter.words.read_gray  txb.lanes[j].transmitter.words.read_gray_meta  Gray   8 ns
txb.lanes[j].transmitter.event_gray       txb.lanes[j].transmitter.event_meta            Gray   8 ns
txb.timebase.tb_loaded                    supervisor.loaded_cdc.stage                    level  none
txb.timebase.phase_alt                    phase_sync.stage                               level  none
========================================  =============================================  =====  =====

core_clk to txb_sclk:

=========================================  ==============================================  =========  ============================
Source register                            Destination register                            Type       Bound
=========================================  ==============================================  =========  ============================
txb.lanes[j].transmitter.words.write_gray  txb.lanes[j].transmitter.words.write_gray_meta  Gray       8 ns
txb.lanes[j].transmitter.words.mem         txb.lanes[j].transmitter.words.head_data        Gray data  8 ns
txb.lanes[j].transmitter.words.mem         txb.lanes[j].transmitter.words.head_epoch       Gray data  8 ns
txb.lanes[j].transmitter.words.epoch       txb.lanes[j].transmitter.words.epoch_meta       level      8 ns, so that a new epoch is
                                                                                                      seen before the first word
                                                                                                      written under it
registers.marker_period                    txb.period_meta                                 bus        8 ns
supervisor.fallback[0]                     txb_fallback_sync.stage                         level      none
supervisor.tx_rst_req[0]                   txb_reset.chain                                 reset      none
=========================================  ==============================================  =========  ============================

The write pointer of the word FIFO passes three txb_sclk registers and the
epoch two, which keeps the order of the two when both meet the 8 ns bound.

core_clk to clock primitives:

==========================  ============================================  =======  ================
Source register             Destination                                   Type     Bound
==========================  ============================================  =======  ================
supervisor.rx_eclk_stop[0]  STOP of clocks.rxa_sync and rxa_divider_sync  control  none
supervisor.rx_div_rst[0]    RST of clocks.rxa_div                         control  none
supervisor.tx_eclk_stop[0]  STOP of clocks.txb_sync                       control  none
supervisor.tx_div_rst[0]    RST of clocks.txb_div                         control  none
supervisor.ref_local[0]     select of clocks.txb_switch                   control  none (section 3)
==========================  ============================================  =======  ================

PLL lock outputs to core_clk and host_clk:

========================  ============================================================  =====  =====
Source                    Destination register                                          Type   Bound
========================  ============================================================  =====  =====
txb PLL LOCK              supervisor.lock_cdc.stage                                     level  none
core PLL LOCK             supervisor.core_cdc.stage                                     level  none
core PLL LOCK (inverted)  power_reset.chain, usb_reset.chain                            reset  none
core PLL LOCK (inverted)  rxa.base_reset, lane_reset, monitor_reset, core_reset chains  reset  none
core PLL LOCK (inverted)  txb_reset.chain                                               reset  none
========================  ============================================================  =====  =====

host_clk and core_clk:

=======================================  =================================  =====  =====
Source register                          Destination register               Type   Bound
=======================================  =================================  =====  =====
bridge.command_fifo.wr_gray (host_clk)   bridge.command_fifo.wr_gray_meta   Gray   10 ns
bridge.command_fifo.rd_gray (core_clk)   bridge.command_fifo.rd_gray_meta   Gray   10 ns
bridge.response_fifo.wr_gray (core_clk)  bridge.response_fifo.wr_gray_meta  Gray   10 ns
bridge.response_fifo.rd_gray (host_clk)  bridge.response_fifo.rd_gray_meta  Gray   10 ns
bridge.usb_request (host_clk)            bridge.usb_request_meta            level  none
bridge.halt_core (core_clk)              bridge.halt_meta                   level  none
bridge.halt_usb (host_clk)               bridge.ack_meta                    level  none
=======================================  =================================  =====  =====

The host FIFOs keep their data in EBR with one port on each clock, so their
data needs no bound of its own. The core has no crossing.

7 Resets
================================================================================

7.1 Reset Tree
--------------------------------------------------------------------------------

All resets start from the lock of the core PLL, the DOMAIN_RESET register and
the supervisor. All resets are active high. The resets are listed below for
direction AB, and direction BA has the mirrored set.

=============  ====================================================  =================================  ==============================
Reset          Source                                                Synchronized by                    Resets
=============  ====================================================  =================================  ==============================
pll_unlocked   core PLL LOCK low                                     none                               drives only asynchronous-
                                                                                                        assert synchronizers
power_rst      pll_unlocked                                          power_reset (core_clk)             supervisor, shell registers,
                                                                                                        phase_sync, and through the
                                                                                                        supervisor core_rst and
                                                                                                        host_rst
usb_rst        pll_unlocked                                          usb_reset (host_clk)               USB side of the host bridge
core_rst       power_rst or DOMAIN_RESET bit 0                       supervisor register (core_clk)     the whole core, synchronously,
                                                                                                        and the forwarding of core
                                                                                                        accesses (status 1)
host_rst       power_rst or DOMAIN_RESET bit 5                       supervisor register (core_clk)     core side of the host bridge,
                                                                                                        which halts the USB side by a
                                                                                                        handshake
base_rst       supervisor states 0 to 4 or pll_unlocked              rxa.base_reset (rxa_sclk)          receive time base T and
                                                                                                        ab_link
lane_rst       base_rst request, DOMAIN_RESET bit 1 or pll_unlocked  rxa.lane_reset (rxa_sclk)          lane receivers, including the
                                                                                                        IDDRX2F
record FIFO    same as lane_rst                                      wr_reset and rd_reset in the FIFO  both sides of the record FIFO
rxa core side  same as lane_rst                                      rxa.core_reset (core_clk)          record serializer, BLOCK_LOCK
                                                                                                        synchronizer, ab_run
monitor_rst    pll_unlocked                                          rxa.monitor_reset (rxa_sclk)       clock presence counter
txb_rst        supervisor tx_rst_req or pll_unlocked                 txb_reset (txb_sclk)               transmit time base, gearboxes,
                                                                                                        ODDRX2F, idle generator, read
                                                                                                        side of the word FIFOs,
                                                                                                        fallback synchronizer
txb_core_rst   power_rst, core_rst or tx_rst_req                     register (core_clk)                write side of the word FIFOs
=============  ====================================================  =================================  ==============================

The supervisor asserts tx_rst_req in states 0, 1, 2, 6 and 7 and while
DOMAIN_RESET bit 4 is set, and it drives the edge-clock STOP and CLKDIVF RST
inputs during gearing restarts. The asynchronous assertion of cdc_reset_sync
holds its domain in reset even while that domain's clock is stopped. The
pointers of the word FIFOs are never reset. A core reset toggles an epoch bit,
and the read side discards all words of an older epoch, so the two sides of
that FIFO cannot disagree. The underflow flags of the transmitters have no
reset and start at zero at configuration. The core's input registers have no
reset, so that core_rst and run reach the core through the same register as the
data.

7.2 One Domain in Reset
--------------------------------------------------------------------------------

The logic held by each domain reset alone, and what keeps running, is listed
below. The effect at the pins and registers is stated in the Specification,
section 11.3.

======  =================================================================  =============================
Domain  Held                                                               Keeps running
======  =================================================================  =============================
core    core logic, write side of both word FIFOs                          shell, receive and transmit
                                                                           time bases, records into the
                                                                           shell, idle stream
rxa     lane receivers, record FIFO, direction AB of the core              receive time base T, ab_link,
                                                                           transmitter txb (loaded),
                                                                           clock presence monitor,
                                                                           supervisor, direction BA
txb     transmitter txb, its word FIFO write side, then a gearing restart  receive side, core, direction
                                                                           BA
host    both sides of the host bridge                                      everything else
======  =================================================================  =============================

8 Timing Checks on Routed Delays
================================================================================

nextpnr checks setup on all same-clock paths of the constrained clocks in each
place-and-route run, including the half-cycle path of the falling-edge capture
set (section 5.2). nextpnr 0.11.1 has no hold analysis. The pack check fails
when the source net of any clock pin has no FREQUENCY entry. In the run of the
shell with a stand-in core (section 5.3), every clock was met.

After routing of each image, the flow reads the routed delays of the
time-base hop of both directions and runs the checks below.

==================  ======================================================================
Check               Fails unless
==================  ======================================================================
Reference switch    LUT on its BEL (section 3), receive input driven by the DCCA of the
                    divided receive clock
Reference residual  LUT + routed LUT to CLKI - advance within -0.25 to +0.25 ns over the
                    LUT range, that is a routed LUT to CLKI of 0.32 to 0.65 ns. The
                    advance is read from the routed PLL parameters.
Strobe capture      setup and hold at least 1.5 ns on every capture register of both sets
                    (section 5.3)
Phase sample        sample instant at least 1.0 ns from either txb_sclk edge (section 5.4)
==================  ======================================================================

Delays that nextpnr does not model are taken as the ranges below, and each
margin is taken at the worst end.

=============================  ==============================
Delay                          Value taken
=============================  ==============================
LUT of the reference switch    0.18 to 0.35 ns
ECLKSYNCB                      0 to 0.5 ns
CLKDIVF                        0 to 0.5 ns
Clock to output of a register  0.395 ns (nextpnr, grade 8)
Setup and hold of a register   0 ns (nextpnr, grade 8)
DCCA and global tree           0 ns, as nextpnr reports them
=============================  ==============================

The global trees of the receive clock (to the switch LUT and to the launch
registers) and of the transmit clock are therefore taken as equal in delay.
That assumption is not checked, and neither is the alignment of CLKOS2 to CLKI
inside the PLL.

The flow also times every register path between two
clocks from the routed SDF, as clock to output, routing, logic and setup at the
slow corner. Every such path must be covered by a row of section 6.2, and every
row with a bound in ns must find at least one path and stay within it. The
worst path of each pair of clocks must equal the cross-domain path that
nextpnr reports within 10 ps. The SDF has no write-clock-to-output arc for
distributed RAM, so the Gray data rows are timed from the RAM output and leave
out the clock to output of the RAM itself. Rows whose source or destination has
no timing arc in the SDF (the PLL lock outputs and the inputs of clock
primitives) are listed without a path.

The bounds below are not checked on routed delays.

* the matching of the two edge clocks of a receive bank (section 4), and their
  common STOP;
* the I/O budgets of the Interface Specification, section 2.
