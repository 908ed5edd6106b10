# Run record: generator_top, seed 1

This record comes from the generator image's place and route with the shell
lock (`make BUILD/images/pnr/generator_top/image.bit SEED=1`) on a clean
export of commit 9c9d787 (Run Log, section 11). The generator image's
current record is generator_seed1.md (commit 0e941d7). The core_clk path runs
through the crossbar evaluation of direction AB, from the lane index through
the offset and window arithmetic into switch_offset (12.64 ns, 4.85 ns of
logic), and the BA reference residual fails because the lock places the
switch LUT but not its route.

## Result

The run did not pass. The problems found are listed below.

- place and route exited with status 1 (nextpnr exited with status 1 on 1 timing error alone)
- the bitstream was packed from the configuration of this failed run and must not be released
- clock core_clk reaches 79.11 MHz of 100.00 MHz
- time-base hop ba: reference residual 0.47 to 0.64 ns leaves +-0.25 ns (LUT to CLKI 1.045 ns, advance 0.75 ns)

## Tools and options

| Item | Value |
|---|---|
| yosys | Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0) |
| nextpnr | "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1) |
| ecppack | Project Trellis ecppack Version 1.4-12-ge821bcb |
| seed | 1 |
| nextpnr options | `--85k --package CABGA554 --speed 8 --json $netlist --lpf constraints/passthrough.lpf ${shell_lock:+--pre-place $shell_lock} --seed $seed --placer static --threads 2 --report $out/report.json --detailed-timing-report --post-route flow/timebase_delays.py --write $out/routed.json --textcfg $out/image.config --log $out/pnr.log --quiet` |
| place and route time | not measured |

## Timing

Achieved frequency of every timed clock against its constraint (MHz).

| Clock | Constraint | Achieved | Status |
|---|---|---|---|
| `core_clk` | 100.00 | 79.11 | FAILED |
| `usb_clk` | 60.00 | 129.58 | met |
| `shell.rxa_sclk` | 125.00 | 143.51 | met |
| `shell.rxb_sclk` | 125.00 | 140.59 | met |
| `shell.txa_sclk` | 125.00 | 126.25 | met |
| `shell.txb_sclk` | 125.00 | 164.88 | met |

## Hold

nextpnr reported no hold/min time violation after routing. nextpnr 0.11.1 prints its hold message only when it finds a violation, and it checks only register pairs on one clock or on clocks derived from one net through LUTs. When every register clock is a global net with no LUT before it, the model has no skew, and its shortest clock-to-output (0.328 ns) exceeds its longest hold time (0.323 ns), so the message cannot appear. Its absence shows nothing about the clock tree, the PLL and divider outputs or any crossing between clocks (Hold Check of nextpnr-ecp5 0.11.1, sections 2 and 4). Hold across the time-base hop is checked separately below.

## Time-base hop

Worst setup and hold margin (ns) of the capture flip-flops per direction and clock edge, against 1.5 ns. Delays that nextpnr does not model are taken as LUT 0.18 to 0.35 ns, ECLKSYNCB 0.00 to 0.50 ns, CLKDIVF 0.00 to 0.50 ns.

| Direction | Edge | Route | Setup | Hold |
|---|---|---|---|---|
| ab | fall | 1.188 | 1.86 | 4.97 |
| ab | rise | 1.250 | 1.80 | 5.03 |
| ba | fall | 1.161 | 2.32 | 4.51 |
| ba | rise | 0.995 | 2.48 | 4.35 |

PLL advance, switch LUT to CLKI route, reference residual and phase sample distance to the nearest tx_sclk edge (ns).

| Direction | Advance | LUT to CLKI | Residual | Phase sample |
|---|---|---|---|---|
| ab | 0.75 | 0.613 | 0.04 to 0.21 | 1.23 |
| ba | 0.75 | 1.045 | 0.47 to 0.64 | 1.47 |

## Utilisation

Synthesis figures of each customer unit beside the customer's estimate (LUT4 positions, EBR). The estimates are not limits. Each module's own cells count to the unit that flow/unit_budget.csv gives it.

| Unit | Count | LUT4 estimate | LUT4 | EBR estimate | EBR | Modules |
|---|---|---|---|---|---|---|
| Lane receiver, block lock, gearbox | 16 | 7200 | 7868 | 0 | 0 | `cdc_async_fifo` x2 `lane_rx` x16 `rx_direction` x2 |
| Skew ring, bit shifter, ramp | 16 | 12800 | 18878 | 64 | 72 | `ring_control` x16 `ring_div66` x2 `ring_engine` x2 `ring_mem` x2 `ring_shifter` x2 |
| Marker lock, rewrite, BIP | 16 | 9600 | 10154 | 16 | 0 | `marker_engine_out` x2 `marker_in` x4 |
| Lane crossbar | 2 | 2400 | 5504 | 0 | 0 | `core_direction` x2 `ring_switch` x16 `xbar_ctrl` x2 |
| Lane transmitter, gearbox | 16 | 5600 | 7002 | 0 | 0 | `idle_gen` x2 `lane_tx` x16 `timebase_link` x2 `tx_direction` x2 `tx_timebase` x2 `tx_word_fifo` x16 |
| Triggered block capture | 2 | 2000 | 0 | 32 | 0 | none in this image |
| Statistics and impairment scheduler | 1 | 4000 | 0 | 8 | 0 | none in this image |
| Host bridge and registers | 1 | 1800 | 4480 | 4 | 4 | `core_regs` `host_async_fifo` x2 `host_bridge` `host_command` `host_usb_port` `shell_regs` |
| Clock and loss supervisor | 1 | 600 | 765 | 0 | 0 | `shell_clocking` `supervisor` |
| Other, block generator and skew checker | - | - | 2958 | - | 0 | `gen_skew` x2 `gen_source` x2 |
| Other, clock-domain synchronizers | - | - | 0 | - | 0 | `cdc_reset_sync` x16 `cdc_sync_bit` x11 |
| Other, image tops and core glue | - | - | 52 | - | 0 | `core_generator` `generator_top` `shell` |
| total |  | 46000 | 57661 | 124 | 76 |  |

Synthesis figures of the shell and the core (LUT4 positions, flip-flops, EBR).

| Part | LUT4 | FF | EBR |
|---|---|---|---|
| core | 41052 | 31403 | 73 |
| shell | 16609 | 13688 | 3 |
| total | 57661 | 45091 | 76 |

Modules, each with its count and its figures per instance and in all, with the modules below it.

| Module | Count | LUT4 each | EBR each | LUT4 all | EBR all |
|---|---|---|---|---|---|
| `generator_top` | 1 | 57661 | 76 | 57661 | 76 |
| `core_generator` | 1 | 41052 | 73 | 41052 | 73 |
| `core_direction` | 2 | 16848 | 36 | 33696 | 72 |
| `ring_engine` | 2 | 10951 | 36 | 21902 | 72 |
| `shell` | 1 | 16609 | 3 | 16609 | 3 |
| `marker_engine_out` | 2 | 4237 | 0 | 8474 | 0 |
| `rx_direction` | 2 | 3934 | 0 | 7868 | 0 |
| `lane_rx` | 16 | 456 | 0 | 7296 | 0 |
| `tx_direction` | 2 | 3373 | 0 | 6746 | 0 |
| `lane_tx` | 16 | 351 | 0 | 5616 | 0 |
| `ring_control` | 16 | 319 | 0 | 5104 | 0 |
| `core_regs` | 1 | 3513 | 1 | 3513 | 1 |
| `ring_switch` | 16 | 189 | 0 | 3024 | 0 |
| `tx_word_fifo` | 16 | 164 | 0 | 2624 | 0 |
| `xbar_ctrl` | 2 | 1212 | 0 | 2424 | 0 |
| `gen_skew` | 2 | 1019 | 0 | 2038 | 0 |
| `marker_in` | 4 | 420 | 0 | 1680 | 0 |
| `ring_shifter` | 2 | 760 | 0 | 1520 | 0 |
| `gen_source` | 2 | 460 | 0 | 920 | 0 |
| `supervisor` | 1 | 763 | 0 | 763 | 0 |
| `tx_timebase` | 2 | 341 | 0 | 682 | 0 |
| `host_bridge` | 1 | 561 | 3 | 561 | 3 |
| `idle_gen` | 2 | 205 | 0 | 410 | 0 |
| `shell_regs` | 1 | 406 | 0 | 406 | 0 |
| `cdc_async_fifo` | 2 | 194 | 0 | 388 | 0 |
| `host_command` | 1 | 301 | 1 | 301 | 1 |
| `timebase_link` | 2 | 128 | 0 | 256 | 0 |
| `host_async_fifo` | 2 | 87 | 1 | 174 | 2 |
| `ring_div66` | 2 | 55 | 0 | 110 | 0 |
| `host_usb_port` | 1 | 47 | 0 | 47 | 0 |
| `ring_mem` | 2 | 2 | 36 | 4 | 72 |
| `shell_clocking` | 1 | 2 | 0 | 2 | 0 |
| `cdc_sync_bit` | 11 | 0 | 0 | 0 | 0 |
| `cdc_reset_sync` | 16 | 0 | 0 | 0 | 0 |

Device resources used after placement.

| Resource | Used | Available |
|---|---|---|
| CLKDIVF | 4 | 4 |
| DCCA | 6 | 56 |
| DP16KD | 76 | 208 |
| ECLKSYNCB | 6 | 10 |
| EHXPLLL | 3 | 4 |
| IOLOGIC | 34 | 224 |
| MULT18X18D | 2 | 156 |
| TRELLIS_COMB | 60691 | 83640 |
| TRELLIS_ECLKBUF | 4 | 8 |
| TRELLIS_FF | 45091 | 83640 |
| TRELLIS_IO | 52 | 365 |
| TRELLIS_RAMW | 782 | 10455 |

## Log excerpt

```
ERROR: Max frequency for clock              '$glbnet$core_clk': 79.11 MHz (FAIL at 100.00 MHz)
```
