================================================================================
Lane Impairment Tester Interface Specification
================================================================================

1 Device Ports
================================================================================

Every image has the same ports and the same pins, because the board is the
same. LVDS pairs are declared on their true pin, and the complement pin is
implied. The pins of all ports are listed in the Pin Plan, section 3, which is
generated from the device database. The ports are listed below.

==========  =====  =====  ========  ====  =========================
Port        Dir    Width  Standard  Bank  Function
==========  =====  =====  ========  ====  =========================
rxa_clk     in     1      LVDS      7     forwarded clock from A
rxa_data    in     8      LVDS      7     lanes from A
txa_clk     out    1      LVDS      6     forwarded clock to A
txa_data    out    8      LVDS      6     lanes to A
rxb_clk     in     1      LVDS      2     forwarded clock from B
rxb_data    in     8      LVDS      2     lanes from B
txb_clk     out    1      LVDS      3     forwarded clock to B
txb_data    out    8      LVDS      3     lanes to B
ref_clk     in     1      LVCMOS33  0     25 MHz local reference
usb_clk     in     1      LVCMOS33  0     FIFO clock, 60 MHz
usb_data    inout  8      LVCMOS33  0     FIFO data
usb_rxf_n   in     1      LVCMOS33  0     host data available
usb_txe_n   in     1      LVCMOS33  0     room for device data
usb_rd_n    out    1      LVCMOS33  0     read strobe
usb_wr_n    out    1      LVCMOS33  0     write strobe
usb_oe_n    out    1      LVCMOS33  0     FIFO output enable
usb_siwu_n  out    1      LVCMOS33  0     send immediate, held high
==========  =====  =====  ========  ====  =========================

The input LVDS pairs are terminated in the device (100 ohm). Lane data is sent
bit 0 of each block first.

2 Timing of the External Interfaces
================================================================================

The figures marked as assumed below are not taken from a data sheet or a
measurement and must be confirmed on the board. No input or output delay
constraint is given to nextpnr, so none of these budgets is checked by a place-
and-route run today.

2.1 Lane Inputs
--------------------------------------------------------------------------------

Each lane runs at 500 Mb/s, so a bit lasts 2 ns. The forwarded clock is a DDR
clock at 250 MHz that rises at the centre of even bits and falls at the centre
of odd bits at the connector. An even bit is one with even T (Specification,
section 3.1). The data pins enter their IDDRX2F directly,
without a delay element, and the clock enters through the PCLKT pin of the bank
and an ECLKSYNCB. The sampling point therefore sits at the bit centre plus the
difference between the edge-clock insertion delay and the data input delay. The
budget of each side of the sampling point is listed below.

===========================================  ========  ==========================================
Item                                         Value     Source
===========================================  ========  ==========================================
Half bit each side of the centre             1.000 ns
Clock to data skew at the connector          0.200 ns  assumed, board routing included
IDDRX2F setup at DI before ECLK              0.284 ns  Trellis timing database, speed grade 8
IDDRX2F hold at DI after ECLK                0.098 ns  Trellis timing database, speed grade 8
LVDS input buffer, pad to PADDI              0.437 ns  Trellis timing database, speed grade 8
Edge-clock insertion minus data input delay  unknown   not in the database, no run reports it
Room for an earlier sampling point           0.516 ns  1.000 - 0.200 - 0.284, setup side
Room for a later sampling point              0.702 ns  1.000 - 0.200 - 0.098, hold side
===========================================  ========  ==========================================

The input buffer delay lies in both the clock and the data path and cancels.
The data pins have no delay element, so the edge-clock insertion from the clock
buffer through the ECLKSYNCB to the IDDRX2F, less the route from the data
buffer to DI, moves the sampling point later by its full value. The capture
holds when that difference lies between -0.516 ns and +0.702 ns. No device data
bounds it, so the budget is not closed (Known Issues, K-61).

2.2 Lane Outputs
--------------------------------------------------------------------------------

The output bits change on the edges of the transmit edge clock, which the
transmit PLL places on the boundaries of the received bits (Clock and Reset
Plan, section 2). An even output bit is one with even output position n
(Specification, section 3.2), and it leaves while an even input bit arrives, so
the forwarded clocks of the input and the output rise together. The output
forwarded clock is an ODDRX2F pattern that rises at the start of every even
bit, delayed by 40 DELAYG taps so that its edges sit at the centre of the
output bits. At 25 ps per tap (assumed) this is 1 ns. The skew
between the clock pair and the data pairs at the connector depends on the
board, which is assumed to match the pairs.

2.3 USB FIFO
--------------------------------------------------------------------------------

The FIFO chip drives usb_clk at 60 MHz (16.67 ns). All inputs except usb_txe_n
go straight into a register, and all outputs come straight from a register.
usb_txe_n passes one or two LUT levels before its registers, because the byte
on the pins must change at the edge at which the chip takes it. The budget is
listed below with the assumed chip figures.

=====================================  ====================================  =============================
Path                                   Chip figure                           Time left in the device
=====================================  ====================================  =============================
Data, RXF#, TXE# into the device       valid 7.15 ns after CLKOUT (assumed)  9.52 ns from the pin to the
                                                                             register, less the insertion
                                                                             delay of usb_clk
RD#, WR#, OE#, data out of the device  setup 8 ns, hold 0 ns (assumed)       8.67 ns from usb_clk at the
                                                                             pin to the output pin,
                                                                             including the insertion delay
=====================================  ====================================  =============================

3 Shell and Core Boundary
================================================================================

3.1 Signals
--------------------------------------------------------------------------------

The shell and the core exchange the signals below, all on core_clk, with a
register on each side of the boundary. Directions are prefixed ``ab_`` and
``ba_`` (shown as ``<d>_``).

==================  ===  =====  ================================================
Signal (core view)  Dir  Width  Meaning
==================  ===  =====  ================================================
core_rst            in   1      synchronous reset of the whole core
marker_period       in   16     MARKER_PERIOD register
<d>_run             in   1      direction running, otherwise held in reset
<d>_rec_valid       in   1      one receive record in this cycle
<d>_rec_lane        in   3      source lane
<d>_rec_slot        in   16     slot of the block
<d>_rec_locked      in   1      lane block-locked for this block
<d>_rec_phase       in   7      block phase, last locked phase when unlocked
<d>_rec_block       in   66     block starting at T = 66 x slot + phase
<d>_tx_valid        out  1      one output word in this cycle
<d>_tx_lane         out  3      output lane
<d>_tx_slot         out  16     word index m
<d>_tx_data         out  66     word m, bit 0 sent first
reg_req             in   1      register request, one cycle
reg_we              in   1      write
reg_addr            in   16     byte address, 0x1000 and above
reg_wdata           in   32     write data
reg_ack             out  1      response, one cycle
reg_err             out  1      with reg_ack, unmapped address
reg_rdata           out  32     with reg_ack, read data
image_type          out  8      constant, 0 fallback, 1 passthrough, 2 generator
build_id            out  32     constant, set by the flow
latency             out  16     constant LAT0
==================  ===  =====  ================================================

Every core input is registered once inside the core without a reset, and
core_rst and <d>_run pass through that same register. A request in the first
cycle after a reset ends is therefore served.

3.2 Records
--------------------------------------------------------------------------------

While <d>_run is high the shell delivers exactly one record per lane and slot.
The eight records of a slot come on eight consecutive core cycles, lane 0
first, and the records of slot s + 1 follow those of slot s. The records of
slot s are at the core ports between 202 and 243 bit times after input bit
T = 66s reached the input pins (simulation with the primitive models).

<d>_run rises about three core cycles after the lane receivers of the direction
leave reset, and the first record after it is lane 0 of a complete slot. It
falls as soon as a receive domain reset or a time-base restart is requested,
and no record is valid while it is low. While <d>_run is low or core_rst is
high, the core holds that direction in reset and discards its records.

3.3 Words
--------------------------------------------------------------------------------

The core delivers word m of output lane j exactly once, in increasing m per
lane, at most one word per cycle. The transmitter sends word m in slot m when
its FIFO takes the word no later than the instant input bit T = 66m + 16
reaches the input pins. The FIFO takes a word one core cycle after the shell's
boundary register, so at the core ports the shell must capture word m no later
than the instant of T = 66m + 11, and no earlier than 12 slots before that. The
rules below apply per lane.

* A slot whose word has not arrived sends the idle stream's block and sets the
  lane's underflow flag.
* A word that arrives after its deadline is dropped and sets the flag.
* A word refused by a full FIFO sets the flag.
* These events set the flag only while the transmitter is loaded and not in
  fallback, except a full FIFO, which sets it at any time. A set wins over a
  clear in the same cycle. A core reset does not clear the flag.
* Words are ignored while the write side of the FIFO is held (core reset,
  transmit reset or power-up), and a word in the first cycle after that is
  taken. A core reset discards all words written before it.
* The underflow flags can be set around every transmit gearing restart
  (power-up, clock return and transmit reset).

3.4 Register Port
--------------------------------------------------------------------------------

The shell forwards each aligned access at 0x1000 and above as a one-cycle
reg_req and waits for one access at a time. The core answers with a one-cycle
reg_ack and must answer within 16 cycles. reg_err marks an unmapped address.
The cycles from reg_req to reg_ack at the core ports are listed below.

=================================================  ======
Access                                             Cycles
=================================================  ======
Unmapped address (reg_err)                         4
Capture register or view word                      9
Address 0x4000 to 0x4FFF, statistics unit absent   5 (reg_err)
Read, or write that arms nothing                   5
Write of XBAR_CTRL with bit 0 set (map arm)        6
Write of CHANGE_CTRL with bit 0 or 1 set (arm)     10
Any access in the fallback image (reg_err)         3
=================================================  ======

An arming write to a direction held in reset arms nothing and answers in 5
cycles. An access of the core registers that meets a scheduled write
(Specification, section 13.3.3) is answered up to 6 cycles later than listed,
and within the 16. An access from 0x3000 to 0x4FFF never waits for a
scheduled write. A read returns the register as it is when the access reaches
the core, or after a scheduled write that goes ahead of it, and live status
(delay, offset, locks, flags) is sampled 1 to 3 cycles before reg_ack. The shell answers the host as listed below.

* When core_rst is high at the request, the shell answers status 1 at once and
  does not forward the access.
* When core_rst rises while the shell waits, acknowledges are still taken for 6
  cycles after the shell sees it, and otherwise the answer is status 1.
* An acknowledge is taken when it reaches the core's reg_ack port at most 18
  cycles after the cycle in which reg_req is high there. Otherwise the answer
  is status 3, 20 cycles after the request on the shell's internal bus, and a
  later acknowledge is ignored.

4 Host Bridge
================================================================================

4.1 FIFO Pins
--------------------------------------------------------------------------------

The host bridge connects to a USB FIFO chip in synchronous 245 mode. OE# is
asserted one clock before RD#, and a byte is read on every clock at which RD#,
OE# and RXF# are low. A byte is written on every clock at which WR# and TXE#
are low. Each change of direction passes one clock in which neither side drives
the data pins. When both directions have data, the bridge moves at most 64
bytes before it turns round. The command and the response FIFO hold 2,048 bytes
each, and reading from the chip stops while fewer than 8 bytes are free. SIWU
is held high.

4.2 Command Protocol
--------------------------------------------------------------------------------

The host sends commands as a byte stream, and the device answers each command
in the order received. Addresses and data are little-endian. The commands are
listed below.

==========  ===========================================  ========================================
Command     Host sends                                   Device answers
==========  ===========================================  ========================================
Write       0x57, tag, addr_lo, addr_hi, d0, d1, d2, d3  0x57, tag, status, 0x00
Read        0x52, tag, addr_lo, addr_hi                  0x52, tag, status, 0x00, d0, d1, d2, d3
Burst read  0x42, tag, addr_lo, addr_hi, count           0x42, tag, status, count, then 4 x count
                                                         data bytes
==========  ===========================================  ========================================

A burst reads count words (0 means 256) from incrementing addresses. Its status
is the first status that is not zero, and a word whose access has a status that
is not zero reads 0. The answer echoes the count byte of the command. Read data
is 0 for any status that is not zero. Any other first byte is dropped and
counted in HOST_ERRORS, which saturates at 0xFFFF. The status codes are listed
below.

======  =================================================================
Status  Meaning
======  =================================================================
0       done
1       the domain behind the register is in reset
2       no register at this address, or an address with bits 1:0 not zero
3       the core did not answer in time
======  =================================================================

4.3 Host Domain Reset
--------------------------------------------------------------------------------

A host domain reset is power-up, or a write of 1 to DOMAIN_RESET bit 5. It
halts both sides of the bridge. The write that sets bit 5 takes effect and gets
no response, and the bridge parses nothing after it. The other behaviour is
listed below.

* The USB pins go idle at the next usb_clk edge (RD#, OE# and WR# high, data
  not driven) and stay idle until the reset sequence ends. Bytes in the chip's
  own buffers stay there.
* A partly received command is discarded without a response and is not counted.
  Complete commands not yet executed and response bytes not yet taken by the
  chip are discarded, so responses of earlier commands can be lost if the host
  has not read them before the write.
* A bus access already issued completes (a write takes effect), and its
  response is discarded. The bridge issues nothing new for at least 40 core
  cycles.
* HOST_ERRORS is cleared.
* The bridge runs again about 1 us after the reset, and the first byte read
  from the chip is then parsed as a command. The host must purge the chip's
  buffers, or have sent nothing after the write, before it sends again.

5 Register Map
================================================================================

5.1 Shell Registers
--------------------------------------------------------------------------------

Addresses below 0x1000 belong to the shell and are identical in every image.
Registers are 32 bits wide at byte addresses. Bits not listed read 0. Sticky
flags are cleared by writing 1. The shell registers are listed below.

=====  =================  ======  ==========  ======================================================
Addr   Name               Access  Reset       Content
=====  =================  ======  ==========  ======================================================
0x000  ID                 RO      0x53504C54  identity
0x004  SHELL_VERSION      RO      0x00010000  version of the shell
0x008  BUILD_ID           RO      core        build identity of the image
0x00C  IMAGE_TYPE         RO      core        0 fallback, 1 passthrough, 2 generator
0x010  LATENCY            RO      core        LAT0 in bit times (792)
0x014  SCRATCH            RW      0           no function
0x018  MARKER_PERIOD      RW      16384       [15:0] blocks, below 128 stored as 128
0x01C  DOMAIN_RESET       RW      0           1 holds in reset: bit 0 core, 1 rxa, 2 rxb, 3 txa, 4
                                              txb, 5 host (clears itself after 64 cycles)
0x020  CLOCK_STATUS       RO      \-          bit 0 rxa clock present, 1 rxb present, 2 core PLL
                                              lock, 3 txb PLL lock, 4 txa PLL lock, 5 txb on local
                                              reference, 6 txa on local reference
0x024  SUPERVISOR_AB      RO      \-          [3:0] state, [15:8] lanes not locked at the end of the
                                              lock wait, [31:16] receive restarts
0x028  SUPERVISOR_BA      RO      \-          as SUPERVISOR_AB for direction BA
0x02C  SUPERVISOR_CONFIG  RW      0x00040064  [15:0] clock-return qualify time in us, [31:16] lock
                                              timeout in marker periods
0x030  BLOCK_LOCK         RO      \-          [7:0] rxa lanes locked, [15:8] rxb lanes
0x034  TX_FLAGS           W1C     0           [7:0] txb lane underflow, [15:8] txa lanes
0x038  TX_PHASE           RO      \-          bit 0 txb CLKDIVF phase, bit 1 txa phase, [23:16] txb
                                              restarts, [31:24] txa restarts
0x03C  HOST_ERRORS        RO      0           [15:0] unknown command bytes dropped
=====  =================  ======  ==========  ======================================================

The supervisor states and counts are defined in the Specification, section
11.1. A phase bit of TX_PHASE reads 1 when the transmit CLKDIVF came up in the
other of its two phases.

5.2 Core Registers of the Passthrough Image
--------------------------------------------------------------------------------

Direction AB has its registers at base 0x1000 and direction BA at base 0x2000.
Input lane i (0 to 7) has a block at base + 0x100 + 0x20 x i, and output lane j
a block at base + 0x400 + 0x40 x j. The offsets from the base are listed below,
with + marking the first lane of a block.

======  ==============  ======  ==========  =======================================================
Offset  Name            Access  Reset       Content
======  ==============  ======  ==========  =======================================================
0x000   XBAR_MAP        RO      0x76543210  source of output j in bits [4j+2:4j], changes when the
                                            switch of lane j completes
0x004   XBAR_NEXT       RW      0x76543210  map to arm, bits 4j+3 read 0
0x008   XBAR_CTRL       W, R    0           write bit 0 arms, read bit 0 pending, bit 1 last
                                            accepted, bit 2 last refused, bit 3 busy refusal, [6:4]
                                            refusing lane, [10:8] cause (1 source not marker-locked
                                            or switch given up, 2 below window, 3 above window, 4
                                            step or ramp in progress), bits 1 to 3 W1C
0x00C   LOCK_SUMMARY    RO      0           [7:0] marker-locked inputs, [15:8] block-locked inputs
0x100+  IN_STATUS       RO      0           bit 0 block lock, bit 1 marker lock, [14:8] phase,
                                            [31:16] marker count
0x104+  IN_BIP_ERRORS   RW      0           markers with S_in not zero, a write clears
0x108+  IN_LOCK_LOSSES  RW      0           marker lock losses, a write clears
0x10C+  IN_SYNDROME     RO      0           [7:0] last S_in
0x400+  OUT_DELAY       RO      0           [15:0] current D
0x404+  OUT_OFFSET      RO      0           O_j, signed, changes when the switch of the lane
                                            completes
0x408+  STEP_DELAY      RW      0           [15:0] D after the step
0x40C+  STEP_POS        RW      132         [22:0] position after the marker
0x410+  RAMP_TARGET     RW      0           [15:0] final D
0x414+  RAMP_INTERVAL   RW      66          [15:0] bits per change
0x418+  RAMP_POS        RW      132         [22:0] position of the first change
0x41C+  CHANGE_CTRL     W, R    0           write bit 0 arms a step, bit 1 a ramp, bit 2 aborts,
                                            read bit 0 step pending, bit 1 ramp pending, bit 2 ramp
                                            running, bit 3 last refused, bit 4 last completed, bits
                                            3 and 4 W1C
0x420+  REWRITE         RW      0           bit 8 enable, [7:0] lane number
0x424+  DAMAGE_MASK     RW      0           [7:0] lane, [15:8] complement, [23:16] BIP3, [31:24]
                                            BIP7
0x428+  DAMAGE_CTRL     RW      0           [1:0] sync header mask, bit 8 write 1 arms a one-shot
                                            and reads 1 until it is applied, bit 9 continuous
0x42C+  OUT_FLAGS       W1C     0           bit 0 fill sent, bit 1 step or ramp refused, bit 2 map
                                            refused on this lane
0x430+  FILL_WORDS      RW      0           words with fill bits, a write clears
0x434+  OUT_MARKERS     RO      0           markers started on this output
======  ==============  ======  ==========  =======================================================

The marker count of IN_STATUS wraps at 16 bits, and the other counters are 32
bits wide. The counters and the written registers of both directions are kept
in one block RAM. Events collect in small tallies per counter, and a scan adds
them to the RAM, 80 counters in 128 cycles. A read returns the RAM word plus
the tally not yet added, so it is exact. A write to IN_BIP_ERRORS,
IN_LOCK_LOSSES or FILL_WORDS clears the counter, and an event in the cycle of
the clear is lost. A write to IN_STATUS or OUT_MARKERS is ignored. A reset of
the direction clears every counter, sticky flag and written register of that
direction. The meaning of each value is defined in the Specification: markers
and syndromes in section 5, the crossbar in section 6, steps and ramps in
section 8, rewrite and damage in section 9.

5.3 Capture Registers
--------------------------------------------------------------------------------

The capture unit of direction AB has its registers at base 0x3000 and that of
direction BA at base 0x3800. The behaviour behind them is defined in the
Specification, section 13.2. The offsets from the base are listed below, with +
marking the first word of the 64 entries of the view (stride 0x10).

======  ==============  ======  ==========  =======================================================
Offset  Name            Access  Reset       Content
======  ==============  ======  ==========  =======================================================
0x000   CAP_CTRL        W, R    0           write bit 0 arms, bit 1 triggers by hand, bit 2
                                            aborts, read [1:0] state (0 idle, 1 armed, 2 post, 3
                                            done), bit 4 window ended by a stop or pairing fault,
                                            bit 5 trigger condition while done, bit 6 record
                                            pairing fault, bits 5 and 6 W1C
0x004   CAP_PRE         RW      2048        [12:0] entries before the trigger, above 4,096 stored
                                            as 4,096
0x008   CAP_POST        RW      2048        [12:0] entries from the trigger on, above 4,096 stored
                                            as 4,096
0x00C   CAP_ENABLE      RW      0x0000FF07  bit 0 block lock loss, bit 1 marker lock loss, bit 2
                                            stop of the direction, [15:8] lanes whose losses trigger
0x010   CAP_COUNT       RO      0           [12:0] entries in the window, [28:16] index of the
                                            trigger entry, both 0 until the window is done
0x014   CAP_TRIGGER     RO      0           [2:0] lane, bit 4 block lock loss, bit 5 marker lock
                                            loss, bit 6 stop, bit 7 by hand, 0 until the trigger
0x018   CAP_TRIGGER_T   RO      0           [15:0] slot, [22:16] phase of the trigger record, 0
                                            until the trigger
0x01C   CAP_INDEX       RW      0           [11:0] window entry shown at 0x400
0x400+  CAP_BLOCK_LOW   RO      0           block bits [31:0]
0x404+  CAP_BLOCK_HIGH  RO      0           block bits [63:32]
0x408+  CAP_BLOCK_SYNC  RO      0           [1:0] block bits [65:64]
0x40C+  CAP_INFO        RO      0           [2:0] lane, bit 3 locked, bit 4 marker tag, bit 5
                                            marker locked, bit 7 entry of the window, [14:8]
                                            phase, [31:16] slot
======  ==============  ======  ==========  =======================================================

The view words read 0 while the unit is not done and for entries at or beyond
the window count. An arm sets CAP_COUNT, CAP_TRIGGER, CAP_TRIGGER_T and CAP_CTRL
bits 4 and 5 back to 0. A core reset sets every capture register to its reset
value. A reset or stop of the direction does not touch them, so they answer
status 0 with their values while the direction is held. Addresses from 0x020 to
0x3FC of each block answer status 2.

Addresses 0x4000 to 0x4FFF belong to the statistics and scheduler unit in the
passthrough image (section 5.4) and to the checker in the generator image
(section 5.6).

5.4 Statistics and Scheduler Registers
--------------------------------------------------------------------------------

The statistics and scheduler unit answers the addresses 0x4000 to 0x4FFF. Its
behaviour is defined in the Specification, section 13.3. The counters of
direction AB start at 0x4000 and those of direction BA at 0x4400. Input lane i
has a block at base + 0x40 x i and output lane j a block at base + 0x200 + 0x40
x j. Each counter takes two words, the low word at the offset listed below and
the high word 4 bytes above it.

======  ==============  ===============  ======  =====
Offset  Input lane      Output lane      Access  Reset
======  ==============  ===============  ======  =====
0x00    IN_BLOCKS       OUT_WORDS        RO      0
0x08    IN_IDLE         OUT_FILL         RO      0
0x10    IN_MARKERS      OUT_MARKERS      RO      0
0x18    IN_BIP_ERRORS   OUT_BIP_ERRORS   RO      0
0x20    IN_LOCK_LOSSES  OUT_REFUSED      RO      0
======  ==============  ===============  ======  =====

A low word holds counter bits [31:0] and a high word bits [47:32] in its bits
[15:0]. A read of a high word right after the read of its low word returns the
bits kept at that read. Offsets 0x28 to 0x3C of a lane block answer status 2.

The scheduler registers of direction AB are at base 0x4800 and those of
direction BA at base 0x4900. The offsets from the base are listed below.

======  ===============  ======  =====  ======================================================
Offset  Name             Access  Reset  Content
======  ===============  ======  =====  ======================================================
0x00    SCHED_CTRL       W, R    0      write bit 0 starts the table, bit 1 stops it (the stop
                                        wins), read bit 0 running
0x04    SCHED_STATUS     W1C     0      bit 0 table completed, bit 1 start refused or table
                                        stopped by a reset of the direction, bit 2 entry
                                        overridden, bit 3 write ignored while running
0x08    SCHED_KEY        RW      0      [2:0] key input lane
0x0C    SCHED_LENGTH     RW      0      [8:0] entries to run, above 256 stored as 256
0x10    SCHED_HEAD       RO      0      [8:0] entries fired or dropped since the start
0x14    SCHED_POSITION   RO      0      [15:0] n, records of the key lane since its last
                                        tagged marker, [31:16] m, tagged markers of the key
                                        lane since the start, both saturating, counted only
                                        while the table runs and kept after it stops
0x18    SCHED_OVERRIDES  RW      0      [15:0] entries dropped since the last write, a write
                                        clears
0x20    SCHED_INDEX      RW      0      [7:0] table entry that 0x24 to 0x2C address
0x24    SCHED_AT         RW      \-     [15:0] b, [31:16] c of the entry
0x28    SCHED_REG        RW      \-     [11:2] offset of the core register in the direction,
                                        other bits read 0
0x2C    SCHED_DATA       RW      \-     value the entry writes, a write moves SCHED_INDEX on
                                        by one (255 wraps to 0)
0x30    STATS_CTRL       W       0      write bit 0 clears all counters of the direction,
                                        reads 0
======  ===============  ======  =====  ======================================================

The table entries keep their values through every reset and read 0 after
configuration. SCHED_KEY, SCHED_LENGTH, SCHED_AT, SCHED_REG and SCHED_DATA are
not written while the table runs. Unlike the core registers of section 5.2, the
unit's registers of a direction are served normally while the direction is
held in reset. The counters then hold their values, and a start is refused.
Offset 0x1C, offsets from 0x34 to 0xFC of each scheduler block and the
addresses from 0x4A00 to 0x4FFF answer status 2. An access is answered at most
8 cycles after its request on the aux port.

5.5 Access Rules
--------------------------------------------------------------------------------

The rules below apply to all register accesses.

* Shell registers answer in the cycle after the request. A write to a read-only
  register is ignored and answers status 0.
* An address with bits 1:0 not zero, an address below 0x1000 that is not listed,
  and any core address that is not listed (including holes in a lane block, the
  capture blocks' holes and addresses from 0x5000) answer status 2. Read data is
  0 for writes and for any status that is not zero.
* A write to a read-only core register is acknowledged and ignored.
* While a direction is held in reset (its run is low), its registers other than
  the capture, statistics and scheduler registers read their reset values and writes to them are
  acknowledged and discarded. The reset values apply again after the release,
  so D = 0, O = 0 and the map is the identity.
* In the fallback image every core address answers status 2 while the core
  runs.
* While the core is held in reset, a core access answers status 1 in every
  image, the fallback image included, because the shell answers it without
  forwarding it (section 3.4).

5.6 Core Registers of the Generator Image
--------------------------------------------------------------------------------

The generator image keeps the map of section 5.2 at 0x1000 and 0x2000 with the
differences listed below. The generator and checker are defined in the
Specification, section 13.1.

=====================================  ======================================================
Registers                              Meaning in the generator image
=====================================  ======================================================
IN_STATUS, IN_BIP_ERRORS,              the checker of the direction, on the lanes that the far
IN_LOCK_LOSSES, IN_SYNDROME,           endpoint returns
LOCK_SUMMARY
OUT_*, STEP_*, RAMP_*, CHANGE_CTRL,    the generated lanes, as in the passthrough image
REWRITE, DAMAGE_*, FILL_WORDS
XBAR_MAP                               always 0x76543210
XBAR_NEXT                              read and write, without effect
XBAR_CTRL                              an arm has no effect and all bits read 0
=====================================  ======================================================

The aux window holds the checker registers in place of the capture and
statistics units. Those of direction AB have base 0x4000 and those of direction
BA base 0x4800. Input lane i (0 to 7) has a block at base + 0x100 + 0x10 x i.
All registers are read-only, and a write is acknowledged and ignored. The
offsets from the base are listed below, with + marking the first lane of a
block.

======  ===========  ======  =====  =========================================================
Offset  Name         Access  Reset  Content
======  ===========  ======  =====  =========================================================
0x000   SKEW_VALID   RO      0      [7:0] lanes with a valid skew
0x004   GEN_MARKERS  RO      0      [15:0] marker slots generated since the direction's
                                    reset, wraps
0x100+  SKEW         RO      0      skew of the lane against lane 0 in bits, signed
0x104+  SKEW_COUNT   RO      0      [15:0] skew measurements, wraps
0x108+  MARKER_POS   RO      0      [15:0] slot and [22:16] phase of the last tagged marker
======  ===========  ======  =====  =========================================================

Every other address from 0x3000 to 0x4FFF answers status 2, and so does an
address with bits 1:0 not zero. A read or write of a checker register, and an
access that answers status 2 in this window, takes 5 cycles from reg_req to
reg_ack at the core ports. While a direction is held in reset its checker
registers read their reset values, as in section 5.5. SKEW and SKEW_COUNT of a
lane change together at a measurement, three core cycles after the marker's
record leaves the checker's marker engine.

6 Requests That Meet
================================================================================

Where two requests can meet on one address or resource, the outcome is fixed as
listed below.

=========================================================================  ========================================================
Requests                                                                   Outcome
=========================================================================  ========================================================
Step or ramp armed while one is pending or running on the lane             The new arm is refused, and the running change goes on.
Step or ramp armed while an earlier arm of the lane is being checked       The later arm is refused.
Step and ramp armed in one CHANGE_CTRL write                               The step is taken and the ramp is refused, so the
                                                                           refused bits are set.
Arm and abort in one CHANGE_CTRL write                                     The abort wins. The arm is dropped without a refusal,
                                                                           and a step or ramp already pending or running stops at
                                                                           the next word boundary.
Abort while nothing is pending or running                                  No effect.
STEP_* or RAMP_* written after the arm                                     No effect on the armed change.
Step or ramp armed on a lane held by a map (Specification, section 8.3)    The step or ramp is refused (CHANGE_CTRL bit 3,
                                                                           OUT_FLAGS bit 1).
Map armed while a step or ramp of a lane it changes is pending or checked  The map is refused with cause 4 at its evaluation when
                                                                           the step or ramp is still pending, running or being
                                                                           checked then. Whichever of the two arms is written first
                                                                           takes effect, and both never take effect together.
Map evaluated while a changing lane has a step or ramp pending or running  The map is refused whole. XBAR_CTRL shows cause 4
                                                                           unless a lower lane, or an earlier check of that lane,
                                                                           fails first.
Map armed while a map is pending                                           The new arm is refused as busy (XBAR_CTRL bit 3), and
                                                                           the pending map continues.
Map evaluated while a changing lane still completes the previous switch    The map stays pending until the next mid-interval.
Switch of a lane given up after 65,536 records of its old source           Reported as refused with cause 1 for that lane, which
                                                                           keeps its old source and offset. XBAR_CTRL bit 1 is
                                                                           cleared.
REWRITE or DAMAGE_* written while a marker is sent                         The new value applies from the next marker started.
One-shot damage armed while one is pending                                 One marker is damaged.
Counter cleared in the cycle in which it counts                            The clear wins and that count is lost.
Sticky flag cleared in the cycle in which it is set                        The flag stays set.
Read of a counter while it counts                                          The value before or after, the order is free.
Core reset while a core access waits                                       An acknowledge within 6 cycles is taken, otherwise
                                                                           status 1.
Host write and scheduled write to one output lane block, or both to        The host write takes effect. The scheduled write is
XBAR_NEXT or XBAR_CTRL of one direction, applied in one cycle              dropped, counted in SCHED_OVERRIDES and flagged in
                                                                           SCHED_STATUS bit 2, and the table goes on.
Host write to another core register in the cycle of a scheduled write      Both take effect, the scheduled write first when it
                                                                           arrives before the host access starts, and otherwise
                                                                           when the core registers answer the host access.
Scheduled write with a map, step or ramp rule that refuses it              Refused as the same host write would be, and counted
                                                                           in OUT_REFUSED.
Scheduled entries of both directions ready in one cycle                    The direction not served last goes first.
SCHED_KEY, SCHED_LENGTH or a table entry written while the table runs      Ignored, and SCHED_STATUS bit 3 is set.
Table start while it runs, or while a write of it is outstanding           Ignored.
Table start and stop in one SCHED_CTRL write                               The stop wins.
Table stop while a scheduled write is outstanding                          The write takes effect and counts in SCHED_HEAD. No
                                                                           later entry fires.
Table start while the direction is held in reset                           Refused, and SCHED_STATUS bit 1 is set.
STATS_CTRL clear in the cycle in which a counter of the direction counts   The clear wins and that count is lost.
Scheduled entry dropped in the cycle of a write to SCHED_OVERRIDES         The write wins and the drop is not counted. SCHED_STATUS
                                                                           bit 2 is still set.
Capture window read while the unit is armed or in the post state           Status 0, and CAP_COUNT and every view word read 0.
                                                                           CAP_CTRL shows the state.
Trigger condition while the capture window is held                         The window is kept unchanged, and CAP_CTRL bit 5 is set.
Capture arm while a window is held, armed or in the post state             The old window is discarded and a new fill starts with
                                                                           the next lane 0 record.
Capture arm and abort in one CAP_CTRL write                                The arm wins.
Capture arm and trigger by hand in one CAP_CTRL write, in any state        The unit arms, and the first taken record (lane 0) is
                                                                           the trigger record.
Capture trigger by hand in the same record as a lock loss                  One trigger, with both causes in CAP_TRIGGER.
Capture trigger by hand while not armed, without an arm in the same write  No effect.
Stop of the direction while a capture is in the post state                 The window ends after the last taken record, and
                                                                           CAP_CTRL bit 4 is set.
Stop of the direction while a capture is armed with CAP_ENABLE bit 2 set   The last taken record is the trigger entry and the last
                                                                           entry. CAP_COUNT bits [12:0] read the smaller of the
                                                                           records taken, N_pre + 1 and 4,096, and bits [28:16]
                                                                           one less.
Receive domain reset or clock loss while a capture is armed with           The fill restarts with the first lane 0 record after
CAP_ENABLE bit 2 clear                                                     the return. The lanes count as not locked before it,
                                                                           so their relock is no trigger.
CAP_PRE, CAP_POST or CAP_ENABLE written while armed                        No effect on the armed capture, the values apply at
                                                                           the next arm.
Commands from the host                                                     Executed and answered in the order received.
=========================================================================  ========================================================

7 Flash Image
================================================================================

7.1 Layout
--------------------------------------------------------------------------------

The configuration flash holds every image in its own slot. The flash image is
assembled by ecpmulti of Project Trellis from the bitstreams of the images.
ecpmulti writes each bitstream uncompressed with its next boot address
(BOOTADDR) set, so an image takes about 2.1 MB (2,085,601 bytes for the
passthrough image) and a slot is 4 MiB. A
slot address must be a multiple of 64 KiB below 16 MiB, because BOOTADDR holds
address bits 23 to 16. Every slot begins with 256 bytes of 0xFF ahead of the
bitstream. A flash of 128 Mbit is assumed, because the board's flash part is
not fixed yet. The slots are listed below.

=====  ==========  ===========================  ==========
Slot   Address     Content                      BOOTADDR
=====  ==========  ===========================  ==========
0      0x000000    passthrough image            0x400000
1      0x400000    fallback image (golden)      0x800000
2      0x800000    generator image              0x000000
\-     0xFFFF00    jump to 0x400000             \-
=====  ==========  ===========================  ==========

ecpmulti writes the jump to the golden image only when another image follows
it. Until the generator image is built, the flash holds slots 0 and 1 only,
slot 1 points back to slot 0, and there is no jump.

7.2 Image Selection
--------------------------------------------------------------------------------

At power-up the device loads the image at address 0, which is the passthrough
image. Another image is loaded only by a new configuration, started by a low
pulse on PROGRAMN or by a refresh over JTAG. The device then loads the image
at the BOOTADDR of the image that is running, so the images follow in the
order passthrough, fallback, generator and passthrough again. The chain is the
one ecpmulti writes. That PROGRAMN or a refresh follows it is taken from public
reports on ECP5 multiboot and has not been tried on a board, so it is an
assumption. The tester has no register that starts a new configuration, so
the image is changed from outside the device. The host reads IMAGE_TYPE to
learn which image runs.

7.3 Failed Load
--------------------------------------------------------------------------------

When the image at address 0 does not load (erased slot, wrong IDCODE or CRC
error), the device reads the jump command in the last 256 bytes of the flash
and loads the golden image that it names. This is the layout that ecpmulti
writes for a golden image. It has not been verified on a board, so it is an
assumption. The behaviour after a failed load of an image that was reached
through BOOTADDR is not described in the sources used, and nothing here relies
on it.

The golden image is the fallback image. It sends idle blocks with markers
toward both endpoints, answers every core address with status 2 (status 1 while
the core is held in reset, section 5.5) and reads IMAGE_TYPE 0, so the host can
see that the product image did not load and write the flash again. It passes no
traffic, yet LATENCY reads 792 as in the other images. Without the jump (two
images, section 7.1) a failed load of slot 0 leaves the device unconfigured.

7.4 Checks
--------------------------------------------------------------------------------

The layout check reads the flash image back and requires, for every slot, 256
bytes of 0xFF, a bitstream preamble, IDCODE 0x41113043, the configuration and
USERCODE of the source bitstream apart from BOOTADDR, and a BOOTADDR equal to
the next slot address (0 after the last). With a golden image the jump must
name its slot.
