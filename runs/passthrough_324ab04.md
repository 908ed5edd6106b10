# Run record: passthrough_top, seed 1

This record comes from `make full-pnr SEED=1` on a clean export of commit
324ab04. Later commits of this round changed only documents and run records.

## Result

The run did not pass. The problems found are listed below.

- place and route exited with status 1
- no bitstream was packed by the flow, because nextpnr exits with status 1
  on the timing failures listed here and the flow stops there (ecppack run by hand
  on the written configuration packed it in 6.6 s)
- clock core_clk reaches 39.32 MHz of 100.00 MHz
- clock shell.rxa_sclk reaches 105.78 MHz of 125.00 MHz
- clock shell.rxb_sclk reaches 112.85 MHz of 125.00 MHz
- time-base hop ab: reference residual 0.25 to 0.42 ns leaves +-0.25 ns (LUT to CLKI 0.818 ns, advance 0.75 ns)

## Tools and options

| Item | Value |
|---|---|
| yosys | Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0) |
| nextpnr | "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1) |
| ecppack | Project Trellis ecppack Version 1.4-12-ge821bcb |
| seed | 1 |
| nextpnr options | `--85k --package CABGA554 --speed 8 --json $netlist --lpf constraints/passthrough.lpf --seed $seed --placer static --threads 2 --report $out/report.json --detailed-timing-report --post-route flow/timebase_delays.py --write $out/routed.json --textcfg $out/image.config --log $out/pnr.log --quiet` |
| place and route time | 117 minutes (synthesis end to routed netlist) |

## Timing

Achieved frequency of every timed clock against its constraint (MHz).

| Clock | Constraint | Achieved | Status |
|---|---|---|---|
| `core_clk` | 100.00 | 39.32 | FAILED |
| `usb_clk` | 60.00 | 127.67 | met |
| `shell.rxa_sclk` | 125.00 | 105.78 | FAILED |
| `shell.rxb_sclk` | 125.00 | 112.85 | FAILED |
| `shell.txa_sclk` | 125.00 | 150.65 | met |
| `shell.txb_sclk` | 125.00 | 147.78 | met |

nextpnr 0.11.1 reports no hold analysis. Its model has no global clock skew and no flip-flop hold time, so hold is checked only on the time-base hop below.

## Time-base hop

Worst setup and hold margin (ns) of the capture flip-flops per direction and clock edge, against 1.5 ns. Delays that nextpnr does not model are taken as LUT 0.18 to 0.35 ns, ECLKSYNCB 0.00 to 0.50 ns, CLKDIVF 0.00 to 0.50 ns.

| Direction | Edge | Route | Setup | Hold |
|---|---|---|---|---|
| ab | fall | 0.981 | 2.27 | 4.56 |
| ab | rise | 1.027 | 2.23 | 4.60 |
| ba | fall | 1.026 | 2.02 | 4.81 |
| ba | rise | 0.948 | 2.10 | 4.73 |

PLL advance, switch LUT to CLKI route, reference residual and phase sample distance to the nearest tx_sclk edge (ns).

| Direction | Advance | LUT to CLKI | Residual | Phase sample |
|---|---|---|---|---|
| ab | 0.75 | 0.818 | 0.25 to 0.42 | 1.23 |
| ba | 0.75 | 0.613 | 0.04 to 0.21 | 1.47 |

## Utilisation

Synthesis figures of the shell and the core (LUT4 positions, flip-flops, EBR).

| Part | LUT4 | FF | EBR |
|---|---|---|---|
| core | 56524 | 40394 | 65 |
| shell | 16465 | 13532 | 3 |
| total | 72989 | 53926 | 68 |

Units, each with its count and its figures per instance and in all.

| Unit | Count | LUT4 each | EBR each | LUT4 all | EBR all |
|---|---|---|---|---|---|
| `passthrough_top` | 1 | 72989 | 68 | 72989 | 68 |
| `core_passthrough` | 1 | 56524 | 65 | 56524 | 65 |
| `core_direction` | 2 | 26665 | 32 | 53330 | 64 |
| `ring_lane` | 16 | 2074 | 4 | 33184 | 64 |
| `shell` | 1 | 16465 | 3 | 16465 | 3 |
| `marker_out` | 16 | 972 | 0 | 15552 | 0 |
| `rx_direction` | 2 | 3934 | 0 | 7868 | 0 |
| `lane_rx` | 16 | 456 | 0 | 7296 | 0 |
| `tx_direction` | 2 | 3371 | 0 | 6742 | 0 |
| `ring_shift` | 16 | 406 | 0 | 6496 | 0 |
| `lane_tx` | 16 | 351 | 0 | 5616 | 0 |
| `core_regs` | 1 | 3192 | 1 | 3192 | 1 |
| `tx_word_fifo` | 16 | 164 | 0 | 2624 | 0 |
| `xbar_ctrl` | 2 | 1203 | 0 | 2406 | 0 |
| `ring_div66` | 16 | 55 | 0 | 880 | 0 |
| `marker_in` | 2 | 403 | 0 | 806 | 0 |
| `supervisor` | 1 | 763 | 0 | 763 | 0 |
| `tx_timebase` | 2 | 339 | 0 | 678 | 0 |
| `host_bridge` | 1 | 561 | 3 | 561 | 3 |
| `idle_gen` | 2 | 205 | 0 | 410 | 0 |
| `shell_regs` | 1 | 406 | 0 | 406 | 0 |
| `cdc_async_fifo` | 2 | 194 | 0 | 388 | 0 |
| `host_command` | 1 | 301 | 1 | 301 | 1 |
| `host_async_fifo` | 2 | 87 | 1 | 174 | 2 |
| `timebase_link` | 2 | 58 | 0 | 116 | 0 |
| `ring_ram` | 16 | 6 | 4 | 96 | 64 |
| `host_usb_port` | 1 | 47 | 0 | 47 | 0 |
| `shell_clocking` | 1 | 2 | 0 | 2 | 0 |
| `cdc_sync_bit` | 11 | 0 | 0 | 0 | 0 |
| `cdc_reset_sync` | 16 | 0 | 0 | 0 | 0 |

Device resources used after placement.

| Resource | Used | Available |
|---|---|---|
| CLKDIVF | 4 | 4 |
| DCCA | 6 | 56 |
| DP16KD | 68 | 208 |
| ECLKSYNCB | 6 | 10 |
| EHXPLLL | 3 | 4 |
| IOLOGIC | 34 | 224 |
| MULT18X18D | 2 | 156 |
| TRELLIS_COMB | 79635 | 83640 |
| TRELLIS_ECLKBUF | 4 | 8 |
| TRELLIS_FF | 53926 | 83640 |
| TRELLIS_IO | 52 | 365 |
| TRELLIS_RAMW | 498 | 10455 |

## Log excerpt

```
ERROR: Max frequency for clock                'shell.rxb_sclk': 112.85 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock                'shell.rxa_sclk': 105.78 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock              '$glbnet$core_clk': 39.32 MHz (FAIL at 100.00 MHz)
```
