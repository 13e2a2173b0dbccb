# Release run on 65bcf45

`make release BUILD=<empty folder>` was run on commit `65bcf45` in a fresh
clone of the repository, from 05:32 UTC on 2026-12-23. `65bcf45` has the
lane reset copies for each box and each receiver (`3d11c5f`, `4636952`),
the command serializer's bit picked a cycle ahead (`7e3de04`), the
merger's registered pair compares (`a5507ec`), the block RAM output
register step (`7a728a8`), the system path fixes (`8f89856`, `d2950c9`,
`35c9e4e`, `9eac1ee`), the buffer's own head decode and the counter bank's
registered flush (`4281d01`, `75f77de`), lane boxes 35 columns deep
(`68c479e`) and seed 2 as the committed seed. Its netlist (synthesis
`85a81b00e764`) is that of trial O in `pnr-12-boxes-and-ram-registers.md`,
and every seed's figures match the trial's. All four seeds placed and
routed, the first release in which they all do, with no hold violation.
Every seed misses the core and system clocks, so `pnr-seeds` fails and no
bitstream was packed. Every other step passed.

| Step | Result | Minutes |
| --- | --- | --- |
| clean checkout | passed | 0 |
| empty build folder | passed | 0 |
| model | passed | 0 |
| check | passed (63 passed, 0 failed) | 8 |
| sim-top-full | passed | 4 |
| coverage | passed | 7 |
| gate-smoke | passed | 31 |
| xprop-top | passed | 3 |
| ooc-lanecore, ooc-merger, ooc-core-regs, ooc-systx, ooc-sysrx, ooc-cmd, lane-ooc | passed | 0 to 4 each |
| pnr-seeds | FAILED, exit status 2: all four seeds routed and missed the core and system clocks | 23 |
| release-bitstream | FAILED, exit status 2: no bitstream from seed 2 | 0 |

The table is the release target's `summary.md`; its minutes are rounded
per step, and the steps ran in four queues side by side.

## Simulations and units

```
63 passed, 0 failed
total rtl/                                 3363   3202   95.2
line coverage 95.2% meets 90%
```

All 26 runs of `make sim-top-full` pass. The sustained run takes in 1.338
Gb/s of hit data and sends 0.804 and 0.800 Gb/s on the two ports (1.604
together on the wire) with no busy. At the end of the 500 us bursts the
highest lane holds 1,454, 1,373 and 1,172 words at 2.8, 4 and 14 words an
event, against busy at 1,480. The stall run times lane 9 out 1,006.2 us
after its stall, the relock run marks lane 9 missing from 1,227 events,
and in the four reset runs every lane locks again within 14.3 to 22.8 us
of a lane reset's release, with every lane-event pair of an outage
marked. The planted rate fault fails as it must. `make xprop-top` sees
85,132 pin changes in 21,610 system clock cycles with no unknown value,
and its planted MDIO flag without reset is caught. `make gate-smoke` runs
the sustained scenario on the netlist (5,883 events, 2,058,821 checks,
199 and 198 event datagrams at the pins) and the short one (394 events,
14 and 13 datagrams), with every timestamped line equal to the RTL run's
(73 and 92 lines), and catches its planted stuck-at bit. Its netlist did
not yet pass through the block RAM output register step; see below.

Out of context, four seeds each unless noted (MHz):

| Unit | Target | Achieved |
| --- | --- | --- |
| merger | 107 | 116.2, 115.2, 115.5, 113.1 |
| lane core (a side's splitter engine, buffers, hand-overs, decoders) | 107 | 122.7, 122.9, 119.6, 115.3 |
| decoder pair | 107 | 196.4, 198.5, 196.9, 191.8 |
| counter bank | 107 | 119.9, 122.6, 123.0, 121.1 |
| core registers | 107 | 207.7, 206.4, 203.2, 201.7 |
| command encoder / serializer | 107 / 160 | 153.3 to 168.3 / 247.8 to 262.1 |
| lane receiver / hand-over | 160 / 107 | 206.8 to 222.3 / 222.5 to 231.2 |
| system units, three seeds | 167 | 170.2 to 226.0 |
| system side whole, three seeds | 167 | **142.2, 155.9, 144.9** |

The system side timed whole misses 167 MHz, as in `release-05.md`; it is
not a release step's pass condition.

## Place and route

`make pnr-seeds`, seeds 1 to 4 side by side, synthesis `85a81b00e764`
(40 block RAM read ports with the output register, 193 of 208 block RAMs).

| Seed | Routed | Lane left | Lane right | Core | System | RGMII rx 0 / 1 | Reference | Hold | Forwarded skew (ns) |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| target | | 120 | 120 | 80 | 125 | 125 / 125 | 40 | | 0.5 |
| 1 | yes | 130.1 | 135.3 | **71.9** | **113.5** | 148.4 / 134.7 | 707.2 | no violation | 0.000 |
| 2 (committed) | yes | 130.9 | 131.8 | **76.6** | **120.0** | 163.0 / 156.2 | 654.0 | no violation | 0.000 |
| 3 | yes | **117.3** | 123.2 | **70.9** | **112.8** | 147.5 / 155.4 | 707.2 | no violation | 0.000 |
| 4 | yes | 120.6 | 136.0 | **73.8** | **110.5** | 166.6 / 158.1 | 707.2 | no violation | 0.000 |

```
Seeds that meet every check: none. The release needs the committed seed 2 and at least one other, so this set FAILS.
```

Forwarded clocks on every seed: 0.150 ns from the PLL to the output
register and 0.100 ns on to the pad on each side, no skew between the
sides, against 0.5 ns for the routed share. Every clock pair with a bound
in the clock and reset plan is within it; the closest is `core_clk` to
`sys_clk` at 6.39 to 6.53 ns against 8.0. The right lane clock to
`sys_clk` pair reaches 7.36 ns on the LED synchronizer `all_locked_sync`,
which has no bound.

Worst paths (routed logs, the nets of 1 ns and more):

```
seed 1 core  13.91 ns  splitter s4_bundle -> s4_fits_gap -> (4.26 ns) next_watermark -> s5_watermark
seed 2 core  13.05 ns  merger side_valid -> asked_current -> (3.54 ns) count_known -> moving -> ahead_taken.LSR
seed 3 core  14.11 ns  splitter grant -> (3.00, 3.82 ns) chosen carry chain -> pick.LSR
seed 4 core  13.54 ns  buffer release_word -> (6.63 ns) head_gap_end -> merger gap_end_pick -> gap_end_top
seed 1 sys    8.81 ns  mac frame_bytes -> (3.57 ns) byte_in_crc carry -> count
seed 2 sys    8.34 ns  mac header_hot (4.41 ns) -> header_pick -> header_byte
seed 3 sys    8.86 ns  receive read_rst -> fifo output_valid -> (3.87 ns) stage_take -> memory.OCEB
seed 4 sys    9.05 ns  receive read_rst -> fifo output_valid -> (2.64 ns) rd_fetch -> memory.CEB
seed 3 lane left 8.52 ns  receiver remainder (3.11 ns) -> half_failed -> probe_fail.CE
```

![Seed 2 placement: placed cells per tile, darker for more](pnr-12-placed-O-seed2.png)

## Netlist smoke test with the output registers

The release's `gate-smoke` synthesized its own netlist, which keeps the
nets the testbench probes, and did not run the block RAM output register
step, so its RAMs were all without the output register. The smoke test's
synthesis now runs the step too, and its netlist passes through JSON for
it. `make gate-smoke` on the files of `65bcf45` with that flow converted
the same 40 read ports and passed: the sustained scenario with 5,883
events, 2,058,821 checks and 199 and 198 datagrams, the short one with 394
events and 14 and 13 datagrams, every timestamped line equal to the RTL
run's (73 and 92 lines), and the planted stuck-at bit caught. Through JSON
the MAC's transmit data net keeps the top level's name, so the planted
fault now forces `tx_data0[0]`.

## Not checked

The bitstream was not made and not loaded into a device. Pin timing rests on
the budgets of `doc/clocks_resets.rst`.
