# Release run on 031ad70

`make release BUILD=<empty folder>` was run on commit `031ad70` in a fresh
clone of the repository, from 07:22 UTC on 2026-12-24. `031ad70` has the
final RTL of `3d2b150` (the narrower lane register read, one core reset
flop), router2's margin of 8 tiles, the committed seed 8 and a place and
route time limit of 120 minutes (`runs/pnr-16-router-margin.md`). Its
netlist is synthesis `06b90ff65697`, that of trial AN there. Every
simulation, coverage, smoke, four-state and unit timing step passed, and
the committed seed 8 met every clock and packed the bitstream. Seeds 1 and
2 routed and missed the core clock, and seed 3 did not route, so
`pnr-seeds` fails: the release needs the committed seed and at least one
of seeds 1 to 3.

| Step | Result | Minutes |
| --- | --- | --- |
| clean checkout | passed | 0 |
| empty build folder | passed | 0 |
| model | passed | 0 |
| check | passed (69 passed, 0 failed) | 26 |
| sim-top-full | passed | 11 |
| coverage | passed | 15 |
| gate-smoke | passed | 83 |
| xprop-top | passed | 8 |
| ooc-lanecore, ooc-merger, ooc-core-regs, ooc-systx, ooc-sysrx, ooc-cmd, lane-ooc | passed | 1 to 13 each |
| pnr-seeds | FAILED, exit status 2: seed 8 met every check; seeds 1 and 2 missed the core clock; seed 3 stopped at the 120-minute limit, not routed | 120 |
| release-bitstream | passed | 0 |

The table is the release target's `summary.md`; its minutes are rounded
per step, and the steps ran in four queues side by side. Place and route
trials of other netlists ran on the same machine at the same time.

## Simulations and units

```
69 passed, 0 failed
total rtl/                                 3594   3434   95.5
line coverage 95.5% meets 90%
```

All 26 runs of `make sim-top-full` pass; the planted rate fault fails as
it must (5 failed checks). The sustained run takes in 1.338 Gb/s of hit
data against the specification's 1.344 (band 1.277 to 1.411) and sends
0.804 and 0.800 Gb/s on the two ports, 1.604 Gb/s together on the wire
with event headers and UDP framing (band 1.542 to 1.715), with no busy.
At the end of the 500 us bursts the highest lane holds 1,454, 1,373 and
1,172 words at 2.8, 4 and 14 words an event, against busy at 1,480.
`make xprop-top` sees 85,127 pin changes in 21,610 system clock cycles
with no unknown value, and catches its planted MDIO flag without reset.
`make gate-smoke` runs the sustained scenario on the netlist (5,883 events,
2,058,732 checks, 199 and 198 event datagrams at the pins) and the short
one (385 events compared, 14 and 14 datagrams), with every timestamped
line equal to the RTL run's (73 and 93 lines).

Out of context (MHz), four seeds each, three for the system units:

| Unit | Target | Achieved |
| --- | --- | --- |
| merger | 107 | 115.8, 116.8, 113.2, 114.8 |
| lane core (a side's splitter engine, buffers, hand-overs, decoders) | 107 | 119.5, 115.4, 112.0, 123.7 |
| decoder pair | 107 | 196.4, 198.5, 196.9, 191.8 |
| counter bank | 107 | 119.9, 122.6, 123.0, 121.1 |
| core registers | 107 | 199.5, 209.3, 213.9, 213.9 |
| command encoder / serializer | 107 / 160 | 153.3 to 168.3 / 287.9 to 316.2 |
| lane receiver / hand-over | 160 / 107 | 182.8 to 208.3 / 222.5 to 231.2 |
| event FIFO read / write side | 167 / 107 | 182.4 to 195.2 / 134.8 to 141.2 |
| MAC receive / transmit, receive FIFO, responder, packetizer, system registers | 167 | 175.5 to 240.6 |
| register bridge, system / core side | 167 / 107 | 195.6 to 221.9 / 222.5 to 279.3 |
| system side whole | 167 | 171.4, 178.0, **163.5** |

The system side timed whole misses on its seed 3 by 0.13 ns on the
packetizer's `readout_enable` from the system registers, as in
`release-07.md`; it is not a release step's pass condition.

## Place and route

`make pnr-seeds`, seeds 1, 2, 3 and 8 side by side, synthesis
`06b90ff65697` (59,478 of 83,640 logic cells, 43,587 flip-flops, 193 of
208 block RAMs):

| Seed | Wire length after placement | Overused wires at iteration 16 / 26 / 50 | Routing |
| --- | --- | --- | --- |
| 1 | 525,888 | 1,139 / 287 / 54 | 0 at iteration 155, router2 23 minutes |
| 2 | 527,355 | 903 / 164 / 26 | 0 at iteration 88, router2 19 minutes |
| 3 | 526,704 | 1,328 / 453 / 793 | fewest 311 at iteration 35, 13,664 at iteration 79, stopped at the limit |
| 8 (committed) | 536,970 | 1,260 / 314 / 38 | 0 at iteration 133, router2 22 minutes |

| Clock (target MHz) | Seed 1 | Seed 2 | Seed 8 |
| --- | --- | --- | --- |
| lane, left (120) | 133.8 | 126.4 | 125.2 |
| lane, right (120) | **109.6** | 138.3 | 141.9 |
| core (80) | **66.6** | **74.3** | 81.1 |
| system (125) | **124.5** | 134.6 | 130.9 |
| RGMII receive 0 / 1 (125) | 182.2 / 168.4 | 160.3 / 161.2 | 145.9 / 160.3 |
| reference (40) | 543.2 | 839.6 | 741.8 |

Seeds 1, 2 and 8 placed and routed exactly as the trials of
`pnr-16-router-margin.md` (the same wire lengths and the same clock
figures), and seed 3 as the trial of the same seed made beside this run;
the failing endpoints of seeds 1 and 2 are listed there. On every routed
seed the report finds no hold violation, the forwarded clocks at 0.250 ns
on each side with no skew, and every clock pair with a bound within it
(core to system 6.03, 7.04 and 6.70 ns against 8). The edge clocks have
no register of their own to time (known issue 9 of the README).

```
pnr-seeds record, seed 8
| core_clk | `$glbnet$core_clk` | 80.0 | 81.1 | 0.17 |
| lane_clk_left | `$glbnet$lane_clk_left` | 120.0 | 125.2 | 0.35 |
| lane_clk_right | `$glbnet$lane_clk_right` | 120.0 | 141.9 | 1.28 |
| rx_clk0 | `$glbnet$rgmii0_rxc$TRELLIS_IO_IN` | 125.0 | 145.9 | 1.14 |
| rx_clk1 | `$glbnet$rgmii1_rxc$TRELLIS_IO_IN` | 125.0 | 160.3 | 1.76 |
| sys_clk | `$glbnet$sys_clk` | 125.0 | 130.9 | 0.36 |
Hold: no violation in the report after routing.
Forwarded clock skew, right minus left: 0.000 ns against 0.5 ns for the routed share.
Bitstream `daq_top.bit` packed, 1777062 bytes.
Result: every check met

Seeds that meet every check: 8. The release needs the committed seed 8 and at least one other, so this set FAILS.
```

```
release-bitstream
e696babe28420b5b5fccd19778bc3a797126735105b041425f112159e8d07ba5  daq_top.bit
```

![Seed 8 placement: placed cells per tile, darker for more](release-08-placed-seed8.png)

## Core reset copies without floorplan rules (trial)

On seeds 1 and 2 the worst core clock paths start on the single core reset
net: its farthest load is 12.11 ns (seed 1) and 10.21 ns (seed 2) from the
synchronizer (10.57 ns on seed 8), and 9.18 to 12.11 ns of it lie on the
worst paths into the hand-overs' phase enables and the splitters' port
owners. The 76 copies of `release-07.md`, 29 of them held by floorplan
rules, routed on no seed. A trial netlist kept the synchronizer's last flop
twelve times instead, without any floorplan rule: one copy each for the
fragment buffers, hand-overs, decoder pairs and splitter of each side, the
merger, the command encoders, the rest of the core, and the system side.
`check-synth` found all twelve copies in its netlist (50,119 LUT4s, 43,599
flip-flops), and `check-core_top_read`, `check-reset_seq` (which compares
three copies on every core clock edge) and `check-core_lint` passed on it. Placed and routed with the flow's command line on
seeds 1, 2, 3, 4 and 8 beside this release:

| Seed | Wire length after placement | Overused wires at iteration 16 / 26 | At the stop |
| --- | --- | --- | --- |
| 1 | 546,115 | 3,161 / 4,482 | 6,130 at iteration 30 |
| 2 | 554,850 | 3,270 / 4,098 | 6,357 at iteration 31 |
| 3 | 549,786 | 2,583 / 2,220 | 7,407 at iteration 40 |
| 4 | 547,231 | 3,575 / 5,392 | 6,748 at iteration 29 |
| 8 | 554,002 | 4,320 / - | 6,685 at iteration 25 |

Every placement came out 15k to 28k longer than the same seed without the
copies, router2's overuse at iteration 16 was 1.9 to 3.6 times higher,
and it rose on every seed, so the runs were stopped and the copies were
not kept. With the 76 copies the placements were 12k to 25k longer as
well (`pnr-15-routability.md`). Why twelve flops lengthen the placement
this much was not found: the static placer weighs every net but those of
global buffers, so each copy's net pulls its loads together, but whether
that or the slices' shared reset inputs cause the loss was not measured.

## The core reset off the hand-overs' enables (trial)

On seeds 1 and 2 the core reset reaches the hand-overs' slot decision
registers through their enables, because `lane_handover` gates each
arrival with the reset (`arrival = !rst && ...`). A trial netlist took the
reset out of that gate: `pending` and `due`, which must not start during a
reset, are reset with priority, and a decision taken during a reset, at
the held phase 0, is a stale decision like one kept from before the reset,
which the window check replaces at the first arrival outside it. The
hand-over, lane core and top-level checks passed on it
(`check-lanecore-handover`, `check-lanecore-core`, `check-top-short`,
`check-top-resets`, `check-top-lane-reset`, `check-top-lanes`). Placed and
routed with the flow's command line on seeds 1 to 10 beside this release,
it routed on seeds 1 and 5; seeds 2, 3, 4 and 6 to 10 diverged (seed 8's
overuse was 1,900 / 1,437 at iterations 16 / 26, against 1,260 / 314
without the change):

| Clock (target MHz) | Seed 1 | Seed 5 |
| --- | --- | --- |
| lane, left (120) | **110.1**, `g_cmd[1]` serializer, 5.95 ns on one net | 135.4 |
| lane, right (120) | **118.9**, right lane reset copy into `g_cmd[3]` | **106.4** |
| core (80) | **73.8**, one failing endpoint: a buffer's RAM address, 7.81 ns on one net | **79.0**, five failing endpoints, buffers' `words_held` from the merger's close (12.65 ns) |
| system (125) | 126.9 | 146.4 |
| RGMII receive 0 / 1 (125) | 160.7 / 166.6 | 143.7 / 178.3 |

The core reset no longer starts a failing core clock path on either seed,
and the core clock fails on one and five endpoints instead of 87 and 24,
but the lane clocks now miss on long single nets of the command
serializers, and the committed seed 8 no longer routes. The change was not
kept.
