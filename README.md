# sibuyan-pcs lane impairment tester

FPGA design of an inline impairment tester for an 8-lane-per-direction 64b/66b
LVDS link at 500 Mb/s with alignment markers every 16,384 blocks. The unit sits
between endpoint A and endpoint B, delays each lane to the bit through a
block-RAM ring of up to 64 kbit, reorders lanes at a marker boundary, damages
chosen marker fields with BIP-8 recomputed, and is driven over a USB FIFO
bridge. The device is an LFE5U-85F-8 in the CABGA554 package, built with
yosys, nextpnr-ecp5 and Trellis.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | Lane format, time base and latency, rings, steps, crossbar, marker engine, resets |
| doc/interface.rst | Ports, boundary timing, host protocol, register map, requests that meet |
| doc/clock_reset_plan.rst | Clocks, PLL phases, crossings with their bounds, resets |
| doc/pin_plan.rst | Pins and banks, generated from the device database |
| doc/design_review.rst | Review findings with the test or run that covers each |
| doc/known_issues.rst | Missed targets, failing tests, parts not yet built, assumptions |
| tests/tb/README.md | Top-level testbench and its scenario files |
| runs/ | Records of the runs that decided something |

## Layout

| Folder | Content |
|---|---|
| rtl/shell, rtl/core, rtl/top, rtl/common | RTL of the shell, the cores, the three device tops and shared cells |
| model/ | Bit-exact reference model of the passthrough and generator images (Python, standard library) |
| tests/ | Unit testbenches, the top-level testbench, primitive models, cases, planted bugs and listed misses |
| constraints/, flow/, scripts/ | Constraint file, generated shell lock, synthesis and place-and-route scripts, checks |
| mk/ | Make fragments, one per area |

## Build and test

The test command is

    make test

It runs every check of the repository in parallel (6 at a time, `CHECK_JOBS`
to change it) and ends with one line `N passed, N failed`. The checks are lint,
the reference model's own tests, the unit testbenches with their planted
faults (ring engine, output marker engine, capture, statistics and scheduler,
generator, shell, transmitter, host bridge), the open-case tests of
mk/verif.mk, the top-level testbench on short frames against the model,
synthesis of the passthrough, generator and fallback images with the unit
table and the device fit check, nextpnr packing of the passthrough image, the
constraint check, the shell lock against the current shell, the route lock
and its check on a small placed design, the shell register
map of all images, the flash layout check, the self-tests of the routed path
listing, the crossing check, the coverage report and the check runner, and
the planted-bug table. A check listed in tests/known_misses.txt is given
there with its reason and the lines of its failure. It is reported as a known
miss and does not fail the run only when it fails with exactly those lines
and no other failure line. Any other failure, a check that runs longer than
`CHECK_TIMEOUT` (3600 s), and a listed check that starts to pass fail the
run, so that the list is kept true. Logs are in build/logs/. CI runs
`.ci/run`, which installs the Debian packages it needs, checks that yosys,
nextpnr-ecp5, ecppack, Verilator and Icarus are installed, and then calls
`make test`.

The full-size runs are one target, outside CI:

    make full

It places and routes the passthrough image on the real device with its pins
on four seeds, two at a time (`make full-pnr SEED=N` for one), packs each
bitstream even when timing fails (the run is then marked failed), checks the
routed time-base margins, lists every core_clk endpoint below 0.5 ns of
slack from the routed SDF (scripts/sdf_paths.py, which must reproduce
nextpnr's worst path), writes the run records and placement pictures under
runs/, places and routes the fallback and generator images on seed 1 with the shell
lock and the same checks and records (`make images-pnr-generator_top`,
`make images-pnr-fallback_top`) and builds the multiboot flash only when
the checks of all three images pass, and runs the long scenarios of the
top-level testbench, the generator's loopback scenarios, the long host
bridge seed sweep, line coverage of the testbench (`make tb-coverage`), the
four-state run in Icarus (`make fourstate`) and the testbench on the
synthesized netlist (`make tb-netlist`). The crossing check
(scripts/check_crossings.py) compares the routed delay of every clock-domain
crossing of each routed image with the Clock and Reset Plan. Records are
named by image and seed (runs/generator_seed1.md). After a change of the
shell, `make full-pnr SHELL_LOCK=` followed by `make shell-lock` and
`make shell-routes` writes new placement and route locks from the routed
passthrough image.

Tools used: yosys 0.69, nextpnr-ecp5 0.11.1, ecppack, Verilator 5.046,
Icarus Verilog 13 and Python 3.11 (standard library only).

## Status

Test figures below come from `.ci/run` on commit 67b8755 (49 checks passed, 0 failed, one listed miss) unless a row
names another run. Place-and-route figures come from the release run of commit 29eef2a (build ID 29eef2a8, runs/run_log.md,
section 27) and name their run record. Commits after 29eef2a change only tests, test scripts, records and documents.

### Met

| Item | Evidence |
|---|---|
| Bit-exact reference model of the passthrough and generator images | `make model-test`: 80 unit tests and four hand-worked cases in tests/cases/ |
| Top-level testbench compares every output bit with the model | `make tb-smoke`: 24 scenarios of the passthrough image and one of the fallback image, among them CHANGE_CTRL of all 16 lanes while steps and ramps wait, run and complete after earlier changes (tb_ramp_status); `make tb-full` adds 12 long ones (36 and 1 passed on commit 67b8755, whose RTL is that of commit 29eef2a); `verif-tb` 8 more (relock at D = 60,000, steps across relocks, all lanes in one word, ramps on all lanes, repeated maps, MARKER_PERIOD change, core reset in mid-traffic) |
| Latency equal on all lanes, identical across resets and relocks | 792 bit times at the pins on all 16 lanes in every scenario, both TX divider phases, and after each of 100 transmit restarts with restarts in the other CLKDIVF phase whose first strobe meets the phase search (tb_tx_restart); 60,792 after a relock at D = 60,000; every bit of the first block after relocks at new phases at LAT0 + D for D = 0, 1,234 and 60,000 (tb_relock_fill, tb_relock_fill_step, tb_relock_fill_dmax, tb_lane_outage); LATENCY reads 792 |
| BIP-8 recomputed so that only intended errors appear | Every output marker compared with the model, including a switch whose second read follows its first read at once (tb_switch_bip, core case switch_bip7) |
| Maps and scheduled writes as the Specification states | A map pending while a lane completes its switch leaves no give-up (tb_xbar_pending_switch, tb_xbar_pending_same, core cases map_pending and map_pending_mapped); a host write drops a scheduled write only when it is applied in the cycle of the arrival (tb_core_regs sweep, tb_sched_clash: 76 drops in 1,040 open-loop host writes against a bound of 117) |
| Register port answers within 16 cycles | Every host access kind (step, ramp and map arm, read, write, aux unit) against scheduled step, ramp and map arms and writes at leads -12 to +12: longest answer 16 cycles at the core ports, for a host arm behind a scheduled arm (tb_core_regs meeting sweep; on core_regs of commit a486335 it measured 18, and 20 for an aux access, runs/run_log.md, section 27) |
| At most 70 % of the logic cells (58,500 TRELLIS_COMB) with both capture units and the statistics unit | 57,044 TRELLIS_COMB of 83,640 (68 %) on the run of record, 53,946 LUT4 positions and 113 EBR in synthesis (runs/passthrough_seed1.md) |
| Setup of every clock met with real I/O: core_clk 100, rx and tx sclk 125, usb_clk 60 MHz | Run of record, passthrough seed 1 with the shell and route locks and the flow's own bitstream: core_clk 102.24, rxa/rxb_sclk 146.71/128.70, txa/txb_sclk 170.07/154.27, usb_clk 137.67 MHz (runs/passthrough_seed1.md). Seeds 2 to 4 also met every clock, core_clk 118.76, 116.25 and 116.35 MHz (runs/passthrough_seed2.md to seed4.md). Generator seeds 1 to 4 met every clock, core_clk 100.54, 116.44, 100.68 and 111.21 MHz, and the fallback image 119.60 MHz (runs/generator_seed1.md to seed4.md, runs/fallback_seed1.md). Least margin: rxb_sclk, 127.45 MHz on passthrough seed 2, a receiver path of the shell; core_clk keeps 0.054 ns of slack on generator seed 1 (K-75). Hold is not checked by the tool (see Open) |
| Core units alone at 133 MHz | core_regs 134.95 to 152.42 MHz on seeds 1 to 3 at commit 29eef2a; ring engine 135.10 to 146.52 MHz and crossbar control 158.93 to 167.50 at commit 5c5187d; capture 153.0 to 159.1, statistics 141.9 to 143.9, output marker engine 153.7 to 157.6 at commit ca09b38 (runs/core-units-ooc.md; marker_in is not timed alone); pipeline at most 43 of 48 cycles with eight second reads in one tick |
| Triggered block capture, statistics and scheduler, generator image | Unit tests and top-level scenarios against the model (capture window, readout and re-arm; scheduled step and map; counters; generator loopback with known skew and BIP errors, clock stop and resets) |
| Step and map arms never both take effect | verif-arm-window sweeps the arm over every cycle around the map's arm and evaluation |
| Time-base hop checked in every image | check_timebase passed on all nine runs of the release of commit 29eef2a, both directions and both capture sets; the route lock (constraints/shell_routes.py) holds both switch routes at 0.613 ns, reference residual 0.04 to 0.21 ns; time-base link alone 319 to 333 MHz (runs/timebase-ooc.md) |
| Bitstream packed when timing fails | The flow packs and marks the run failed (flow-selftest, every run record since) |
| Shell on identical sites in every image | constraints/shell_lock.py, written by scripts/shell_lock.py from the unlocked passthrough build of commit 782470d seed 1 (runs/run_log.md, section 24); all 31,739 shell and carry feed cells on the same BEL in passthrough seed 1, the fallback image and generator seeds 1 to 4 of commit 29eef2a (scripts/shell_compare.py) |
| Every clock-domain crossing listed and bounded in the routed delays | scripts/check_crossings.py, run on every routed image: every register path between two clocks is covered by a row of the Clock and Reset Plan, section 6.2, and every bounded row is within its bound, on all nine runs of the release (runs/*_crossings.txt); each clock pair's worst path equals nextpnr's |
| Line coverage of the top-level testbench at least 90 % | 97.1 % of RTL lines over 46 scenarios on commit 29eef2a (`make tb-coverage`, runs/coverage.md) |
| No unknown output after reset in a four-state run | `make fourstate`, passed again on the RTL of commit 29eef2a: all three images in Icarus from power-up through their own PLL lock, no unknown pin or enable from reset end to 20 us after both directions run (runs/fourstate.md) |
| Multiboot flash | `make flash SEED=1` built the flash from the checked bitstreams of passthrough seed 1, fallback seed 1 and generator seed 1 of commit 29eef2a with ecpmulti, and its layout check passed (runs/run_log.md, section 27); the check runs in CI on stand-in bitstreams (flash-check) |
| Block RAM within 124 | 113 in the passthrough image, 76 in the generator image (fit check in `make synth`) |
| Review findings covered | doc/design_review.rst: R-1 to R-22, R-23 to R-32 (shared ring), R-33 to R-45 (capture, statistics, generator, flash), with the test or run of each, proposed ones listed in the known issues |
| CI | `.ci/run` on a clean clone with an empty HOME: 49 passed, 0 failed, 691 s on commit 67b8755 (one listed miss); core-mutants, which runs the meeting sweep of tb_core_regs once per mutant, takes 688 s of it and planted-bugs 463 s |
| Planted bugs caught | `make planted-bugs`: 17 rows of tests/planted_bugs.csv, one in the constraints and one in the flow options, with rows for the capture, statistics, generator, output engine and ring engine RTL; the ring control row is caught at the pins by tb_ramp_status (runs/run_log.md, section 28) |
| Listed misses fail only in their stated way | scripts/run_checks.py counts a listed check as its known miss only when every stated log line appears and no other failure line does (self-test in flow-selftest) |

### Open

| Item | State |
|---|---|
| LUT estimate of about 46,000 | 53,946 LUT4 positions in synthesis of the passthrough image (Known Issues, K-1) |
| Hold of every clock | Not checked by the tool: nextpnr 0.11.1 cannot report a hold violation when every register clock is a global net, as in these images (Known Issues, K-14). Only the time-base hop has a hold check of its own |
| Timing budget of the lane inputs | Not closed: the IDDRX2F setup and hold are taken from the Trellis timing database, but no figure bounds the edge-clock insertion minus the data input delay (Interface Specification, section 2.1, Known Issues, K-61) |
| Record stalls beyond the interface bound | Listed miss verif-deadline (K-11) |
| Smoke test on the synthesized netlist | `make tb-netlist` does not pass: inferred block RAMs read a row in the cycle the other port writes it. On commit 29eef2a the strict RAM model stopped all 23 tb-smoke scenarios at that collision in the host command buffer (runs/run_log.md, section 27); with a model that inverts such reads, 14 of 15 scenarios passed on the RTL of commit 4c6aaa7 and tb_step_large returned one wrong response byte (runs/netlist-smoke.md, Known Issues, K-59) |
| Release from a clean checkout in one `make full` | `make full` places the generator image on one seed; seeds 2 to 4 of the release ran in their own exports (runs/run_log.md, section 27) |

Every open item, weakness and unconfirmed assumption is in doc/known_issues.rst.
