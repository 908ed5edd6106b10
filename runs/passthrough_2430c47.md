# Run record: passthrough_top, seed 1

This record comes from `make full-pnr SEED=1` on a clean export of commit
2430c47 (build ID 2430c47d), placed with the shell lock and the route lock. It
was the run of record until the runs of commit 5c5187d. Its passthrough logic is
that of commit e6d7153, whose four seeds met every clock in the release run
(passthrough_e6d7153.md, Run Log, sections 19 and 20);
core_regs only declares two wires earlier, which synthesis maps to the same
cell counts with other LUT contents, so the placement and the figures differ
slightly. The core_clk endpoints below 0.5 ns of slack (none) and the worst
paths and the crossing check of this run were in files that the run of
commit 5c5187d has since replaced (every crossing listed and within its bound).

Against the runs of record of commits 324ab04, 9c9d787 and 4b0986e:

| Item | 324ab04 | 9c9d787 | 4b0986e | 2430c47 |
|---|---|---|---|---|
| TRELLIS_COMB | 79,635 (95 %) | 63,950 (76 %) | 56,882 (68 %) | 56,907 (68 %) |
| LUT4 positions in synthesis | 72,989 | 60,488 | 53,784 | 53,809 |
| EBR | 68 | 113 | 113 | 113 |
| core_clk (MHz) | 39.32 | 79.81 | 92.52 | 106.11 |
| rxa_sclk (MHz) | 105.78 | 147.41 | 144.40 | 143.51 |
| rxb_sclk (MHz) | 112.85 | 139.68 | 151.38 | 143.20 |
| txa_sclk (MHz) | 150.65 | 126.82 | 128.25 | 126.63 |
| txb_sclk (MHz) | 147.78 | 158.10 | 159.01 | 154.44 |
| usb_clk (MHz) | 127.67 | 125.14 | 128.25 | 125.27 |
| LUT to CLKI (ns) | 0.818 | 0.613 | 0.613, route locked | 0.613, route locked |
| Bitstream | packed by hand | packed by the flow | packed by the flow | packed by the flow |

The capture units and the statistics unit are in every image since 9c9d787.
Since 4b0986e the crossbar's mid-interval trigger, the ring divider's operand
sum and 66 x P_M in core_regs are registered. The worst core_clk path has
0.58 ns of slack.


## Result

Place and route finished, every clock met its constraint, nextpnr reported no hold violation, the time-base hop kept its margins and the bitstream was packed (1522354 bytes).

## Tools and options

| Item | Value |
|---|---|
| yosys | Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0) |
| nextpnr | "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1) |
| ecppack | Project Trellis ecppack Version 1.4-12-ge821bcb |
| seed | 1 |
| nextpnr options | `--85k --package CABGA554 --speed 8 --json $netlist --lpf constraints/passthrough.lpf ${shell_lock:+--pre-place $shell_lock} ${shell_routes:+--pre-route $shell_routes} --seed $seed --placer static --threads 2 --report $out/report.json --detailed-timing-report --post-route flow/timebase_delays.py --write $out/routed.json --sdf $out/routed.sdf --textcfg $out/image.config --log $out/pnr.log --quiet` |
| place and route time | 2006 s |

## Timing

Achieved frequency of every timed clock against its constraint (MHz).

| Clock | Constraint | Achieved | Status |
|---|---|---|---|
| `core_clk` | 100.00 | 106.11 | met |
| `usb_clk` | 60.00 | 125.27 | met |
| `shell.rxa_sclk` | 125.00 | 143.51 | met |
| `shell.rxb_sclk` | 125.00 | 143.20 | met |
| `shell.txa_sclk` | 125.00 | 126.63 | met |
| `shell.txb_sclk` | 125.00 | 154.44 | met |

## Hold

nextpnr reported no hold/min time violation after routing. nextpnr 0.11.1 prints its hold message only when it finds a violation, and it checks only register pairs on one clock or on clocks derived from one net through LUTs. When every register clock is a global net with no LUT before it, the model has no skew, and its shortest clock-to-output (0.328 ns) exceeds its longest hold time (0.323 ns), so the message cannot appear. Its absence shows nothing about the clock tree, the PLL and divider outputs or any crossing between clocks (Hold Check of nextpnr-ecp5 0.11.1, sections 2 and 4). Hold across the time-base hop is checked separately below.

## Time-base hop

Worst setup and hold margin (ns) of the capture flip-flops per direction and clock edge, against 1.5 ns. Delays that nextpnr does not model are taken as LUT 0.18 to 0.35 ns, ECLKSYNCB 0.00 to 0.50 ns, CLKDIVF 0.00 to 0.50 ns.

| Direction | Edge | Route | Setup | Hold |
|---|---|---|---|---|
| ab | fall | 1.207 | 1.84 | 4.99 |
| ab | rise | 1.250 | 1.80 | 5.03 |
| ba | fall | 1.025 | 2.02 | 4.81 |
| ba | rise | 0.986 | 2.06 | 4.77 |

PLL advance, switch LUT to CLKI route, reference residual and phase sample distance to the nearest tx_sclk edge (ns).

| Direction | Advance | LUT to CLKI | Residual | Phase sample |
|---|---|---|---|---|
| ab | 0.75 | 0.613 | 0.04 to 0.21 | 1.46 |
| ba | 0.75 | 0.613 | 0.04 to 0.21 | 1.47 |

## Utilisation

Synthesis figures of each customer unit beside the customer's estimate (LUT4 positions, EBR). The estimates are not limits. Each module's own cells count to the unit that flow/unit_budget.csv gives it.

| Unit | Count | LUT4 estimate | LUT4 | EBR estimate | EBR | Modules |
|---|---|---|---|---|---|---|
| Lane receiver, block lock, gearbox | 16 | 7200 | 7868 | 0 | 0 | `cdc_async_fifo` x2 `lane_rx` x16 `rx_direction` x2 |
| Skew ring, bit shifter, ramp | 16 | 12800 | 15118 | 64 | 72 | `ring_control` x16 `ring_div66` x2 `ring_engine` x2 `ring_mem` x2 `ring_shifter` x2 |
| Marker lock, rewrite, BIP | 16 | 9600 | 9140 | 16 | 0 | `marker_engine_out` x2 `marker_in` x2 |
| Lane crossbar | 2 | 2400 | 5026 | 0 | 0 | `core_direction` x2 `ring_switch` x16 `xbar_ctrl` x2 |
| Lane transmitter, gearbox | 16 | 5600 | 7002 | 0 | 0 | `idle_gen` x2 `lane_tx` x16 `timebase_link` x2 `tx_direction` x2 `tx_timebase` x2 `tx_word_fifo` x16 |
| Triggered block capture | 2 | 2000 | 2286 | 32 | 32 | `capture_unit` x2 |
| Statistics and impairment scheduler | 1 | 4000 | 3409 | 8 | 5 | `stats_counters` `stats_engine` x2 `stats_sched` |
| Host bridge and registers | 1 | 1800 | 3145 | 4 | 4 | `core_regs` `host_async_fifo` x2 `host_bridge` `host_command` `host_usb_port` `shell_regs` |
| Clock and loss supervisor | 1 | 600 | 765 | 0 | 0 | `shell_clocking` `supervisor` |
| Other, block generator and skew checker | - | - | 0 | - | 0 | none in this image |
| Other, clock-domain synchronizers | - | - | 0 | - | 0 | `cdc_reset_sync` x16 `cdc_sync_bit` x11 |
| Other, image tops and core glue | - | - | 50 | - | 0 | `core_passthrough` `passthrough_top` `reset_copy` x10 `shell` |
| total |  | 46000 | 53809 | 124 | 113 |  |

Synthesis figures of the shell and the core (LUT4 positions, flip-flops, EBR).

| Part | LUT4 | FF | EBR |
|---|---|---|---|
| core | 37200 | 34097 | 110 |
| shell | 16609 | 13688 | 3 |
| total | 53809 | 47785 | 113 |

Modules, each with its count and its figures per instance and in all, with the modules below it.

| Module | Count | LUT4 each | EBR each | LUT4 all | EBR all |
|---|---|---|---|---|---|
| `passthrough_top` | 1 | 53809 | 113 | 53809 | 113 |
| `core_passthrough` | 1 | 37200 | 110 | 37200 | 110 |
| `core_direction` | 2 | 14642 | 36 | 29284 | 72 |
| `ring_engine` | 2 | 9071 | 36 | 18142 | 72 |
| `shell` | 1 | 16609 | 3 | 16609 | 3 |
| `marker_engine_out` | 2 | 4237 | 0 | 8474 | 0 |
| `rx_direction` | 2 | 3934 | 0 | 7868 | 0 |
| `lane_rx` | 16 | 456 | 0 | 7296 | 0 |
| `tx_direction` | 2 | 3373 | 0 | 6746 | 0 |
| `lane_tx` | 16 | 351 | 0 | 5616 | 0 |
| `stats_sched` | 1 | 3409 | 5 | 3409 | 5 |
| `ring_switch` | 16 | 189 | 0 | 3024 | 0 |
| `tx_word_fifo` | 16 | 164 | 0 | 2624 | 0 |
| `stats_counters` | 1 | 2381 | 2 | 2381 | 2 |
| `capture_unit` | 2 | 1143 | 16 | 2286 | 32 |
| `core_regs` | 1 | 2178 | 1 | 2178 | 1 |
| `xbar_ctrl` | 2 | 972 | 0 | 1944 | 0 |
| `ring_shifter` | 2 | 760 | 0 | 1520 | 0 |
| `ring_control` | 16 | 89 | 0 | 1424 | 0 |
| `supervisor` | 1 | 763 | 0 | 763 | 0 |
| `tx_timebase` | 2 | 341 | 0 | 682 | 0 |
| `marker_in` | 2 | 333 | 0 | 666 | 0 |
| `host_bridge` | 1 | 561 | 3 | 561 | 3 |
| `idle_gen` | 2 | 205 | 0 | 410 | 0 |
| `stats_engine` | 2 | 205 | 0 | 410 | 0 |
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
| `reset_copy` | 10 | 0 | 0 | 0 | 0 |

Device resources used after placement.

| Resource | Used | Available |
|---|---|---|
| CLKDIVF | 4 | 4 |
| DCCA | 6 | 56 |
| DP16KD | 113 | 208 |
| ECLKSYNCB | 6 | 10 |
| EHXPLLL | 3 | 4 |
| IOLOGIC | 34 | 224 |
| TRELLIS_COMB | 56907 | 83640 |
| TRELLIS_ECLKBUF | 4 | 8 |
| TRELLIS_FF | 47785 | 83640 |
| TRELLIS_IO | 52 | 365 |
| TRELLIS_RAMW | 884 | 10455 |

## Log excerpt

No errors or warnings in the place and route log.
