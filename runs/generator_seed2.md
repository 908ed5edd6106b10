# Run record: generator_top, seed 2

This record comes from `make images-pnr-generator_top SEED=2` on a clean
export of commit 29eef2a (build ID 29eef2a8), placed with the shell and route
locks written from the unlocked build of commit 782470d (Run Log, section 24),
one of nine runs of the release run of that commit (Run Log, section 27).
It ran in its own export, because the generator image keeps its routed files
in one folder whatever the seed.

## Result

Place and route finished, every clock met its constraint, nextpnr reported no hold violation, the time-base hop kept its margins, every clock-domain crossing was within its bound and the bitstream was packed (1397322 bytes).

## Tools and options

| Item | Value |
|---|---|
| yosys | Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0) |
| nextpnr | "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1) |
| ecppack | Project Trellis ecppack Version 1.4-12-ge821bcb |
| seed | 2 |
| nextpnr options | `--85k --package CABGA554 --speed 8 --json $netlist --lpf constraints/passthrough.lpf ${shell_lock:+--pre-place $shell_lock} ${shell_routes:+--pre-route $shell_routes} --seed $seed --placer static --threads 2 --report $out/report.json --detailed-timing-report --post-route flow/timebase_delays.py --write $out/routed.json --sdf $out/routed.sdf --textcfg $out/image.config --log $out/pnr.log --quiet` |
| place and route time | 1240 s |

## Timing

Achieved frequency of every timed clock against its constraint (MHz).

| Clock | Constraint | Achieved | Status |
|---|---|---|---|
| `core_clk` | 100.00 | 116.44 | met |
| `usb_clk` | 60.00 | 138.70 | met |
| `shell.rxa_sclk` | 125.00 | 152.91 | met |
| `shell.rxb_sclk` | 125.00 | 129.89 | met |
| `shell.txa_sclk` | 125.00 | 169.61 | met |
| `shell.txb_sclk` | 125.00 | 161.29 | met |

## Hold

nextpnr reported no hold/min time violation after routing. nextpnr 0.11.1 prints its hold message only when it finds a violation, and it checks only register pairs on one clock or on clocks derived from one net through LUTs. When every register clock is a global net with no LUT before it, the model has no skew, and its shortest clock-to-output (0.328 ns) exceeds its longest hold time (0.323 ns), so the message cannot appear. Its absence shows nothing about the clock tree, the PLL and divider outputs or any crossing between clocks (Hold Check of nextpnr-ecp5 0.11.1, sections 2 and 4). Hold across the time-base hop is checked separately below.

## Time-base hop

Worst setup and hold margin (ns) of the capture flip-flops per direction and clock edge, against 1.5 ns. Delays that nextpnr does not model are taken as LUT 0.18 to 0.35 ns, ECLKSYNCB 0.00 to 0.50 ns, CLKDIVF 0.00 to 0.50 ns.

| Direction | Edge | Route | Setup | Hold |
|---|---|---|---|---|
| ab | fall | 0.826 | 2.22 | 4.61 |
| ab | rise | 0.731 | 2.32 | 4.51 |
| ba | fall | 1.217 | 1.83 | 5.00 |
| ba | rise | 0.754 | 2.29 | 4.54 |

PLL advance, switch LUT to CLKI route, reference residual and phase sample distance to the nearest tx_sclk edge (ns).

| Direction | Advance | LUT to CLKI | Residual | Phase sample |
|---|---|---|---|---|
| ab | 0.75 | 0.613 | 0.04 to 0.21 | 1.46 |
| ba | 0.75 | 0.613 | 0.04 to 0.21 | 1.47 |

## Clock-domain crossings and core_clk paths

Result of the crossing check against the Clock and Reset Plan, section 6.2, and of the list of core_clk endpoints from the routed SDF.

| Check | Result | Output |
|---|---|---|
| Clock-domain crossings | PASS | runs/generator_seed2_crossings.txt |
| core_clk endpoints | 0 endpoints below slack 0.500 ns, worst slack 1.412 ns, so 116.44 MHz | runs/generator_seed2_core_paths.txt |

## Utilisation

Synthesis figures of each customer unit beside the customer's estimate (LUT4 positions, EBR). The estimates are not limits. Each module's own cells count to the unit that flow/unit_budget.csv gives it.

| Unit | Count | LUT4 estimate | LUT4 | EBR estimate | EBR | Modules |
|---|---|---|---|---|---|---|
| Lane receiver, block lock, gearbox | 16 | 7200 | 7868 | 0 | 0 | `cdc_async_fifo` x2 `lane_rx` x16 `rx_direction` x2 |
| Skew ring, bit shifter, ramp | 16 | 12800 | 15262 | 64 | 72 | `ring_control` x16 `ring_div66` x2 `ring_engine` x2 `ring_mem` x2 `ring_shifter` x2 |
| Marker lock, rewrite, BIP | 16 | 9600 | 9806 | 16 | 0 | `marker_engine_out` x2 `marker_in` x4 |
| Lane crossbar | 2 | 2400 | 5034 | 0 | 0 | `core_direction` x2 `ring_switch` x16 `xbar_ctrl` x2 |
| Lane transmitter, gearbox | 16 | 5600 | 6996 | 0 | 0 | `idle_gen` x2 `lane_tx` x16 `timebase_link` x2 `tx_direction` x2 `tx_timebase` x2 `tx_word_fifo` x16 |
| Triggered block capture | 2 | 2000 | 0 | 32 | 0 | none in this image |
| Statistics and impairment scheduler | 1 | 4000 | 0 | 8 | 0 | none in this image |
| Host bridge and registers | 1 | 1800 | 3144 | 4 | 4 | `core_regs` `host_async_fifo` x2 `host_bridge` `host_command` `host_usb_port` `shell_regs` |
| Clock and loss supervisor | 1 | 600 | 765 | 0 | 0 | `shell_clocking` `supervisor` |
| Other, block generator and skew checker | - | - | 3000 | - | 0 | `gen_skew` x2 `gen_source` x2 |
| Other, clock-domain synchronizers | - | - | 0 | - | 0 | `cdc_reset_sync` x16 `cdc_sync_bit` x11 |
| Other, image tops and core glue | - | - | 52 | - | 0 | `core_generator` `generator_top` `reset_copy` x5 `shell` |
| total |  | 46000 | 51927 | 124 | 76 |  |

Synthesis figures of the shell and the core (LUT4 positions, flip-flops, EBR).

| Part | LUT4 | FF | EBR |
|---|---|---|---|
| core | 35324 | 33444 | 73 |
| shell | 16603 | 13694 | 3 |
| total | 51927 | 47138 | 76 |

Modules, each with its count and its figures per instance and in all, with the modules below it.

| Module | Count | LUT4 each | EBR each | LUT4 all | EBR all |
|---|---|---|---|---|---|
| `generator_top` | 1 | 51927 | 76 | 51927 | 76 |
| `core_generator` | 1 | 35324 | 73 | 35324 | 73 |
| `core_direction` | 2 | 14718 | 36 | 29436 | 72 |
| `ring_engine` | 2 | 9143 | 36 | 18286 | 72 |
| `shell` | 1 | 16603 | 3 | 16603 | 3 |
| `marker_engine_out` | 2 | 4237 | 0 | 8474 | 0 |
| `rx_direction` | 2 | 3934 | 0 | 7868 | 0 |
| `lane_rx` | 16 | 456 | 0 | 7296 | 0 |
| `tx_direction` | 2 | 3370 | 0 | 6740 | 0 |
| `lane_tx` | 16 | 351 | 0 | 5616 | 0 |
| `ring_switch` | 16 | 189 | 0 | 3024 | 0 |
| `tx_word_fifo` | 16 | 164 | 0 | 2624 | 0 |
| `core_regs` | 1 | 2177 | 1 | 2177 | 1 |
| `gen_skew` | 2 | 1040 | 0 | 2080 | 0 |
| `xbar_ctrl` | 2 | 976 | 0 | 1952 | 0 |
| `ring_shifter` | 2 | 760 | 0 | 1520 | 0 |
| `ring_control` | 16 | 89 | 0 | 1424 | 0 |
| `marker_in` | 4 | 333 | 0 | 1332 | 0 |
| `gen_source` | 2 | 460 | 0 | 920 | 0 |
| `supervisor` | 1 | 763 | 0 | 763 | 0 |
| `tx_timebase` | 2 | 338 | 0 | 676 | 0 |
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
| `reset_copy` | 5 | 0 | 0 | 0 | 0 |

Device resources used after placement.

| Resource | Used | Available |
|---|---|---|
| CLKDIVF | 4 | 4 |
| DCCA | 6 | 56 |
| DP16KD | 76 | 208 |
| ECLKSYNCB | 6 | 10 |
| EHXPLLL | 3 | 4 |
| IOLOGIC | 34 | 224 |
| TRELLIS_COMB | 54625 | 83640 |
| TRELLIS_ECLKBUF | 4 | 8 |
| TRELLIS_FF | 47138 | 83640 |
| TRELLIS_IO | 52 | 365 |
| TRELLIS_RAMW | 836 | 10455 |

## Log excerpt

No errors or warnings in the place and route log.
