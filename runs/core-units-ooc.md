# Core units, out-of-context place and route

## 1 Runs

Every core unit that this round changed, and the output marker engine, was
placed and routed alone from a clean export of commit ca09b38 on three seeds
side by side. Each unit must reach 133 MHz alone, a third above the 100 MHz
core clock, because the full device takes that back. The targets are
`make ring-engine-ooc`, `core-regs-ooc`, `xbar-ooc`, `capture-ooc`,
`stats-ooc` and `mout-ooc`, each with synth_ecp5 -nowidelut and nextpnr-ecp5
0.11.1 --out-of-context --placer static --freq 133. Ports are left
unconstrained, so paths from and to the ports are not timed. Commit 79ca2be
later changed only the fill flag at the ring engine's output, which this run
does not time.

## 2 Results

The table gives the achieved frequency of each unit on seeds 1 to 3 and its
packed size.

| Unit | Seed 1 | Seed 2 | Seed 3 | TRELLIS_COMB | FF | Result |
|------|--------|--------|--------|--------------|----|--------|
| ring_engine (one direction) | 146.33 | 142.35 | 144.38 | 9,661 | 7,729 | met |
| core_regs | 155.06 | 156.27 | 155.64 | 2,204 | 2,942 | met |
| xbar_ctrl | 154.56 | 157.90 | 158.70 | 1,013 | 418 | met, area limit of the target missed |
| capture_unit | 157.48 | 153.00 | 159.06 | 1,201 | 964 | met, area limit of the target missed |
| stats_sched with its counters and engines | 142.15 | 141.92 | 143.91 | 3,787 | 1,796 | met |
| marker_engine_out | 153.73 | 157.58 | 155.62 | 4,249 | 2,287 | met |

Lines from the summaries:

    ring-ooc: clk 142.35 MHz (constraint 133.0 MHz)
    seed_1          155.06     0   2204   2942  access_addr_TRELLIS_FF_Q_4 -> file.0.0
    xbar-ooc: LUT4 671  CCU2C 97  DPR16X4 17  positions 899  FF 418  MULT18X18D 0
    xbar-ooc: FAIL, 899 LUT4 positions above 700
    capture-ooc: LUT4 747  CCU2C 88  DPR16X4 36  positions 995  FF 964  MULT18X18D 0

xbar-ooc and capture-ooc also check an area limit set for this round (700
and 950 LUT4 positions). Both limits were missed by the smaller units (899
and 995, from 1,148 and 1,188), so those two targets exit with a failure
although every seed meets 133 MHz.

## 3 Before this round

The ring engine reached 134.7 to 137.2 MHz on the first shared engine and
133.65, 129.75 and 129.63 MHz after the per-lane arithmetic was shared, before
the count of second reads became a register and the search and follow lanes
were registered a cycle ahead. core_regs reached 102.9 to 106.0 MHz at commit
7149b7b and 118.4 to 123.1 MHz after its decode moved a cycle ahead, limited
by the counter RAM output through the scan adder back into the RAM. The
crossbar control had no run of its own, and its full-image path was 12.5 ns.

## 4 Units changed by the mends of commit 5c5187d

The ring engine (index move forwarded to a second read right behind its first
read, adoption at the word's last input position, per-lane phase compare in
the writer), core_regs (scheduled writes ahead of a host write not yet
applied) and xbar_ctrl (give-up detector on the source taken at the arm) were
placed and routed alone again from the build of commit 5c5187d with the same
targets and settings, three seeds side by side.

| Unit | Seed 1 | Seed 2 | Seed 3 | TRELLIS_COMB | FF | Result |
|------|--------|--------|--------|--------------|----|--------|
| ring_engine (one direction) | 146.52 | 140.77 | 135.10 | 9,797 | 7,781 | met |
| core_regs | 153.80 | 152.81 | 150.11 | 2,225 | 2,970 | met |
| xbar_ctrl | 166.11 | 167.50 | 158.93 | 1,020 | 443 | met, area limit of the target missed (906 positions against 700) |

Seed 3 of the ring engine clears 133 MHz by 2.1 MHz. Its limiting paths are
the reader's P3 to P4 step, the lane control's gap_ahead and P6 to
second_region. With the two mends alone and the writer unchanged, seed 1 had
reached 131.30 MHz, limited by the held-phase compare into its enable, which
the per-lane compare removes.

## 5 core_regs after the meeting mend

core_regs of commit 29eef2a (a host request ahead of a scheduled write of the
same cycle, a scheduled arm that frees the sequencer in S_ARM, and aux
accesses outside the sequencer) was placed and routed alone with
`make core-regs-ooc`, same target and settings, three seeds side by side.

| Unit | Seed 1 | Seed 2 | Seed 3 | TRELLIS_COMB | FF | Result |
|------|--------|--------|--------|--------------|----|--------|
| core_regs | 134.95 | 148.21 | 152.42 | 2,237 | 2,967 | met |

    seed_1          134.95     0   2237   2967  access_addr_TRELLIS_FF_Q_2 -> file.0.0
    seed_2          148.21     0   2237   2967  access_addr_TRELLIS_FF_Q_5 -> sched_pending_TRELLIS_FF_Q
    ooc: PASS, 3 runs at 133.0 MHz or more

Seed 1 clears 133 MHz by 1.95 MHz. Its path is the step and ramp arm's read
address (access address decode, the add of the read count and the RAM
address mux, 5.18 ns of its 7.41 ns in routing), which the mend does not
change. On commit 5c5187d the same unit reached 150.11 MHz or more.
