# Four-state start-up run

## 1 Run

Each device image was run in Icarus Verilog 13.0 (stable) with four-state
values from power-up, on the RTL of commit 4c6aaa7 and the testbench in
tests/fourstate. The testbench sets no initial value inside the design and
forces nothing. The power-up values that the RTL and the primitive models
declare themselves (initial blocks of the word FIFOs, the underflow flags, the
scheduler table and the primitive models) are kept, because they stand for the
configuration values of the device.

    make fourstate BUILD=<build folder>

The pins are driven as listed below.

| Pin | Drive |
|---|---|
| ref_clk | 25 MHz, nominal |
| rxa_clk, rxa_data | 500 Mb/s, +60 ppm, clock edges at bit centres |
| rxb_clk, rxb_data | 500 Mb/s, -40 ppm, clock edges at bit centres |
| usb_clk | 60 MHz, nominal |
| usb_rxf_n, usb_txe_n | held high (FIFO chip idle) |
| usb_data | driven with 0x00 by the chip model 1 ns after OE# falls, otherwise released |

Every lane carries a valid 64b/66b stream of scrambled idle blocks (x^58 +
x^39 + 1) without alignment markers. Each lane starts at its own block offset
and scrambler state. Markers every 16,384 blocks would first arrive after
2.16 ms, far beyond the run.

Reset ends at the first instant when power_rst, usb_rst, core_rst, host_rst,
txa_rst and txb_rst are all low, which is when both transmitters leave reset
in supervisor state 3 and start the idle stream. The run fails when that has
not happened within 50 us. The checked window runs from the end of reset to
20 us after both supervisors have reached state 9 (run), and the run fails
when they have not reached it within 400 us. Inside the window every output
pin and the output enable of the USB data bus (shell.usb_data_oe) must be 0
or 1 whenever it has held for 1 ps. Z is accepted only on usb_data while
usb_data_oe is low.

## 2 Results

The three images gave the same reset and supervisor timing. The results are
listed below. Run time is the wall time of vvp, with two images side by side
on two cores.

| Image | Reset end | Both in run | Window checked | Core words on lane 0 (txb, txa) | Unknown outputs | Run time |
|---|---|---|---|---|---|---|
| passthrough_top | 4.219 us | 133.180 us | 4.219 to 153.180 us | 152, 149 | 0 | 210 s |
| generator_top | 4.219 us | 133.180 us | 4.219 to 153.180 us | 153, 149 | 0 | 189 s |
| fallback_top | 4.219 us | 133.180 us | 4.219 to 153.180 us | 0, 0 | 0 | 38 s |

The make target took 4 min 40 s of wall time (8 min 12 s of CPU), which is over
the 3 minutes allowed for a CI check, so fourstate is listed in FULL.

The time at which each output first became known was the same in every image,
as shown below. Values are taken 1 ps after each change, so 0.001 ns is the
start of the run.

| Output | First known | Last unknown |
|---|---|---|
| txa_data, txb_data, usb_siwu_n | 0.001 ns | never |
| txa_clk, txb_clk | 1.001 ns | 0.001 ns |
| usb_data, usb_data_oe, usb_rd_n, usb_wr_n, usb_oe_n | 8.334 ns | 0.001 ns |

These times are early because the ODDRX2F model starts at 0 (the forwarded
clocks then pass the DELAYG model), and because usb_rst is asserted
asynchronously by pll_unlocked and resets the USB pins at the first usb_clk
edge. The check therefore rests on the window, not on the
first known times.

## 3 Planted faults

fourstate-selftest runs the fallback image twice on bad inputs, and both runs
must fail. In a copy of rtl/shell/idle_gen.v in the build folder the line
`history <= SEED;` is removed from the reset branch, so the idle scrambler
starts unknown. The run fails as soon as the first idle block reaches the pins:

    ERROR fourstate: txb_data = xxxxxxxx at 4.519 us
    ERROR fourstate: txa_data = xxxxxxxx at 4.519 us
    FAIL fourstate fallback_top: 2206 errors

With the reset limit set to 1 us the run stops with:

    FAIL fourstate: reset has not ended after 1.0 us

The first attempt of the target also failed for a reason worth keeping. The
testbench was given after the source list, so Icarus compiled the RTL files
without a timescale at its default of 1 s. The 0.75 ns delay of the transmit
reference switch became 0.75 s, and both passthrough_top and generator_top
reported that reset had not ended after 50 us. The testbench now comes first
in the source list, and any timescale warning fails the run.

## 4 Findings

No register without a reset drives an output as unknown after reset in any
image.

Icarus rejected rtl/core/core_regs.v at first, because status_word was used
two lines above its declaration, which Verilator and yosys accept. The first
runs compiled a copy with the declaration moved. The RTL now declares
status_word and damage_word before answer, and the run compiles the RTL files
as they are. The figures above come from those first runs, on the RTL of
commit 4c6aaa7; the make target was run again after the move and its result
is given in the Run Log, section 20. It passed again on the RTL of commits
5c5187d and 29eef2a, on all three images with its planted faults caught (Run
Log, sections 26 and 27).

## 5 Not checked

* Verilog treats an unknown if or case condition as false or as no match, so
  an unknown control can pick a known branch and stay hidden from this run.
* Only the pins and usb_data_oe are watched. An unknown inside the design that
  does not reach a pin within the window is not reported.
* The inputs carry no markers, so the marker engines never lock and the
  passthrough outputs in state 9 are fill. Steps, ramps, map changes, BIP and
  captures are not exercised.
* The USB chip stays idle, so no register access is made.
* The RTL and primitive models declare power-up values for the word FIFO
  pointers, the underflow flags and the scheduler table. Whether the bitstream
  gives the same values is not checked here.
* Clock loss, domain resets and a second start-up are not run.
