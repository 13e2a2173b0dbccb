# Release run on 7331b3b

`make release BUILD=<empty folder>` was run on commit `7331b3b` in a fresh
clone of the repository, from 00:35 UTC on 2026-12-23. `7331b3b` has the
hit request in two registers with the buffers' hit output registers
(`836711d`), each hand-over's own slot phase (`da1100c`), the MAC's
descriptor copy and the receive FIFO's read stage (`72e815e`), the
floorplan of `e165236` and seed 1 as the committed seed. Its netlist
(synthesis `6070ea22f702`) is byte for byte that of trial v4 in
`pnr-11-closure-trials.md`, and the placements of seeds 1, 3 and 4 match
the trial's log line for line. Seeds 1, 3 and 4 routed; all miss the core
and system clocks, so `pnr-seeds` fails and no bitstream was packed. The
lane core alone missed 107 MHz on one seed, so `ooc-lanecore` failed too.
Every other step passed.

| Step | Result | Minutes |
| --- | --- | --- |
| clean checkout | passed | 0 |
| empty build folder | passed | 0 |
| model | passed | 0 |
| check | passed (62 passed, 0 failed) | 9 |
| sim-top-full | passed | 4 |
| coverage | passed | 7 |
| gate-smoke | passed | 30 |
| xprop-top | passed | 3 |
| ooc-lanecore | FAILED, exit status 2: the lane core at 106.1 MHz on seed 1 | 3 |
| ooc-merger, ooc-core-regs, ooc-systx, ooc-sysrx, ooc-cmd, lane-ooc | passed | 0 to 5 each |
| pnr-seeds | FAILED, exit status 2: seeds 1, 3 and 4 routed and missed timing, seed 2 not placed in 80 minutes (exit status 124) | 80 |
| release-bitstream | FAILED, exit status 2: no bitstream from seed 1 | 0 |

The table is the release target's `summary.md`; its minutes are rounded
per step, and the steps ran in four queues side by side.

## Simulations and units

```
62 passed, 0 failed
total rtl/                                 3291   3131   95.1
line coverage 95.1% meets 90%
```

All 26 runs of `make sim-top-full` pass. The sustained run takes in 1.338
Gb/s of hit data and sends 0.804 and 0.800 Gb/s on the two ports (1.604
together on the wire) with no busy. At the end of the 500 us bursts the
highest lane holds 1,456, 1,374 and 1,172 words at 2.8, 4 and 14 words an
event, against busy at 1,480 (1,458, 1,377 and 1,175 in `release-04.md`).
The stall run times lane 9 out 1,007.2 us after its stall, the relock run
marks lane 9 missing from 1,409 events, and in the four reset runs every
lane locks again within 14.5 to 24.8 us of a lane reset's release, with
every lane-event pair of an outage marked. The planted rate fault fails
as it must. `make xprop-top` sees 85,131 pin changes in 21,610 system clock
cycles with no unknown value, and its planted MDIO flag without reset is
caught. `make gate-smoke` runs the sustained scenario on the netlist
(5,883 events, 2,058,699 checks, 199 and 198 event datagrams at the pins)
and the short one (400 events, 13 and 13 datagrams), with every
timestamped line equal to the RTL run's (73 and 91 lines), and catches its
planted stuck-at bit.

Out of context, four seeds each unless noted (MHz):

| Unit | Target | Achieved |
| --- | --- | --- |
| merger | 107 | 115.4, 111.6, 115.6, 115.0 |
| lane core (a side's splitter engine, buffers, hand-overs, decoders) | 107 | **106.1**, 125.9, 115.8, 111.5 |
| decoder pair | 107 | 196.4, 198.5, 196.9, 191.8 |
| counter bank | 107 | 120.2 to 125.0 |
| core registers | 107 | 207.7, 206.4, 203.2, 201.7 |
| command encoder / serializer | 107 / 160 | 153.3 to 168.3 / 227.9 to 266.3 |
| lane receiver / hand-over | 160 / 107 | 201.6 to 205.6 / 222.5 to 231.2 |
| system units, three seeds | 167 | 169.0 to 226.0 |
| system side whole, three seeds | 167 | **150.8, 139.0, 139.8** |

The lane core's miss on seed 1 is the splitter's arrival pick into
`s1_reference` (9.43 ns, 7.01 ns of routing); the splitter is unchanged,
and the unit met 113.1 to 123.0 MHz before the buffers' output registers.
The system side whole misses on `sys_regs`' counter serve path, as in
`release-04.md` (147.2 to 149.5 MHz there).

## Place and route

`make pnr-seeds`, seeds 1 to 4 side by side, synthesis `6070ea22f702`
(58,718 logic cells, 42,389 flip-flops, 1,080 LUT RAMs, 193 of 208 block
RAMs).

| Seed | Routed | Lane left | Lane right | Core | System | RGMII rx 0 / 1 | Reference | Hold | Forwarded skew (ns) |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| target | | 120 | 120 | 80 | 125 | 125 / 125 | 40 | | 0.5 |
| 1 (committed) | yes, router2 iteration 107 | 123.8 | **107.9** | **68.9** | **114.9** | 159.1 / 156.3 | 711.2 | no violation | 0.000 |
| 2 | no, strict legaliser at the limit | | | | | | | unknown | |
| 3 | yes, router2 iteration 144 | **90.8** | 127.7 | **63.5** | **97.8** | 162.1 / 143.0 | 702.7 | no violation | 0.000 |
| 4 | yes, router2 iteration 108 | **106.5** | **108.7** | **72.7** | **98.7** | 166.3 / 166.5 | 682.1 | no violation | 0.000 |

```
Result: FAILED, nextpnr exited with status 1; core_clk at 68.9 MHz against 80.0; lane_clk_right at 107.9 MHz against 120.0; sys_clk at 114.9 MHz against 125.0
```

Forwarded clocks on every routed seed: 0.150 ns from the PLL to the output
register and 0.100 ns on to the pad on each side, no skew between the
sides, against 0.5 ns for the routed share. nextpnr counts the global and
edge clock trees as zero delay, so these are the routed shares only. Every
clock pair with a bound in the clock and reset plan is within it; the
closest is `core_clk` to `sys_clk` at 6.22, 7.06 and 7.10 ns against 8.0,
the last two on the LED synchronizer `all_locked_sync`, which has no bound.

Worst paths (`pnr-11-closure-trials.md` has the detail, trial v4): the core
clock on the side stages' candidate tree (seed 1, 14.51 ns), a buffer's
head into its tag register (seed 3, 15.75 ns, 9.07 ns on one net) and a
splitter's pick (seed 4, 13.75 ns); the system clock on the packetizer's
close into its flush timer's reset (seed 1, 8.70 ns) and the responder's
frame buffer in row 70 (seeds 3 and 4, 10.23 and 10.13 ns); the lane
clocks inside lane 18's receiver (seed 1 right, 9.27 ns), in a command
serializer's bit pick (seed 3 left, 11.01 ns; seed 4 left, 9.39 ns) and on
the lane reset's spread (seed 4 right, 9.20 ns).

![Seed 1 placement: placed cells per tile, darker for more](release-05-placed-seed1.png)

## Not checked

The bitstream was not made and not loaded into a device. Pin timing rests on
the budgets of `doc/clocks_resets.rst`.
