# Release run on ae5d9f3

`make release BUILD=<empty folder>` was run on commit `ae5d9f3` in a fresh
clone of the repository, from 15:52 UTC on 2026-12-23. `ae5d9f3` is the
final RTL: it adds to `af816b2` the core reset copies, the splitter's
status copy, each side's own lane select, the merger's first-lane search
and request decisions, the packetizer's read terms, the system registers'
counter pick, the responder's port copy, the command serializer's
position copies and the receiver's registered qualify flags
(`runs/pnr-14-final-netlist.md`). Its netlist (synthesis `3dd22728b2a5`)
is that of trial W there. Every simulation, coverage, smoke, four-state
and unit timing step passed. No seed routed: router2 diverged on all
four, each run was stopped at the 80-minute limit, so `pnr-seeds` fails and
no bitstream was packed.

| Step | Result | Minutes |
| --- | --- | --- |
| clean checkout | passed | 0 |
| empty build folder | passed | 0 |
| model | passed | 0 |
| check | passed (68 passed, 0 failed) | 20 |
| sim-top-full | passed | 6 |
| coverage | passed | 11 |
| gate-smoke | passed | 40 |
| xprop-top | passed | 3 |
| ooc-lanecore, ooc-merger, ooc-core-regs, ooc-systx, ooc-sysrx, ooc-cmd, lane-ooc | passed | 0 to 4 each |
| pnr-seeds | FAILED, exit status 2: no seed routed, each stopped at the 80-minute limit | 80 |
| release-bitstream | FAILED, exit status 2: no bitstream from seed 2 | 0 |

The table is the release target's `summary.md`; its minutes are rounded
per step, and the steps ran in four queues side by side. Trials ran on the
same machine at the same time, so the minutes are longer than in earlier
releases.

## Simulations and units

```
68 passed, 0 failed
total rtl/                                 3592   3432   95.5
line coverage 95.5% meets 90%
```

All 26 runs of `make sim-top-full` pass; the planted rate fault fails as
it must (5 failed checks). The sustained run takes in 1.338 Gb/s of hit
data and sends 0.804 and 0.800 Gb/s on the two ports (1.604 together on
the wire) with no busy. At the end of the 500 us bursts the highest lane
holds 1,454, 1,373 and 1,172 words at 2.8, 4 and 14 words an event,
against busy at 1,480, the same as in `release-06.md`. `make xprop-top` sees 85,127 pin
changes in 21,610 system clock cycles with no unknown value, and catches
its planted MDIO flag without reset. `make gate-smoke` runs the sustained
scenario on the netlist (5,883 events, 199 and 198 event datagrams at the
pins) and the short one (385 events compared, 14 and 14 datagrams), with
every timestamped line equal to the RTL run's (73 and 93 lines).

Out of context, four seeds each unless noted (MHz):

| Unit | Target | Achieved |
| --- | --- | --- |
| merger | 107 | 115.8, 116.8, 113.2, 114.8 |
| lane core (a side's splitter engine, buffers, hand-overs, decoders) | 107 | 119.5, 115.4, 112.0, 123.7 |
| decoder pair | 107 | 196.4, 198.5, 196.9, 191.8 |
| counter bank | 107 | 119.9, 122.6, 123.0, 121.1 |
| core registers | 107 | 198.5, 209.7, 208.3, 207.3 |
| command encoder / serializer | 107 / 160 | 153.3 to 168.3 / 287.9 to 316.2 |
| lane receiver / hand-over | 160 / 107 | 182.8 to 208.3 / 222.5 to 231.2 |
| system side whole, three seeds | 167 | 171.4, 178.0, **163.5** |

The system side timed whole passes on two seeds of three (it missed on
all three in `release-06.md`); seed 3 misses by 0.13 ns on the
packetizer's `readout_enable` from the system registers. It is not a
release step's pass condition.

## Place and route

`make pnr-seeds`, seeds 1 to 4 side by side, synthesis `3dd22728b2a5`
(59,551 of 83,640 logic cells, 43,699 flip-flops, 193 of 208 block RAMs).
Every seed placed, and router2's overused wires fell to a few hundred or a
few thousand and then rose until the limit stopped the run (nextpnr exit
status 124):

| Seed | Overused wires at iterations 16 / 26 | Fewest, at iteration | At the stop |
| --- | --- | --- | --- |
| 1 | 2,085 / 957 | 687, 34 | 28,248, iteration 71 |
| 2 (committed) | 2,858 / 2,283 | 2,155, 22 | 35,872, iteration 52 |
| 3 | 2,174 / 983 | 852, 35 | 33,038, iteration 73 |
| 4 | 3,060 / 3,042 | 2,735, 20 | 34,689, iteration 52 |

```
Seeds that meet every check: none. The release needs the committed seed 2 and at least one other, so this set FAILS.
```

The figures at iterations 16 and 26 equal those of trials W seeds 1 to 4
in `pnr-14-final-netlist.md`, made on the same netlist with the same
floorplan, so the trials' findings on the hot spot apply to these runs.
Hold, the forwarded clocks and the crossings have no report, because no
run reached the end of routing.

![Seed 2 placement: placed cells per tile, darker for more](release-07-placed-seed2.png)

## Not checked

No seed routed, so no figure of any clock, hold, the forwarded clocks'
routed skew or the crossings' routed delays exists for this netlist. The
bitstream was not made and not loaded into a device.
