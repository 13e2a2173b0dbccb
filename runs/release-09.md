# Release run on 2d15c11: every step passed, every clock met on seeds 2 and 8

`make release BUILD=<empty folder>` was run on commit `2d15c11` in a fresh
clone of the repository, from 16:08 UTC on 2026-12-24. `2d15c11` differs
from `031ad70` (`release-08.md`) only in the flow's place and route
options, which now include router2's timing-driven rip-up
(`pnr-17-timing-ripup.md`). Its RTL, constraints, floorplan and tests are
those of `031ad70`, and its netlist is the same synthesis `06b90ff65697`.
Every step passed. The committed seed 8 and seed 2 met every clock and
every check of the report; seeds 1 and 3 did not route within the
120-minute limit.

| Step | Result | Minutes |
| --- | --- | --- |
| clean checkout | passed | 0 |
| empty build folder | passed | 0 |
| model | passed | 0 |
| check | passed (69 passed, 0 failed) | 27 |
| sim-top-full | passed | 14 |
| coverage | passed | 14 |
| gate-smoke | passed | 91 |
| xprop-top | passed | 8 |
| ooc-lanecore, ooc-merger, ooc-core-regs, ooc-systx, ooc-sysrx, ooc-cmd, lane-ooc | passed | 1 to 12 each |
| pnr-seeds | passed: seeds 2 and 8 met every check; seeds 1 and 3 stopped at the 120-minute limit, not routed | 121 |
| release-bitstream | passed | 0 |

The table is the release target's `summary.md`; its minutes are rounded
per step, and the steps ran in four queues side by side. Place and route
trials of the same netlist on seeds 5, 7, 9 and 10 ran on the same machine
for the first 100 minutes (below).

## Simulations and units

Every simulation, coverage, smoke, four-state and unit timing figure of
this run is equal to that of `release-08.md`, which ran the same RTL and
tests: the figure and result lines of the check, `sim-top-full`,
coverage, `xprop-top` and `gate-smoke` logs were compared line by line
(those of `gate-smoke` differ only in the build folder's name), and so
were the frequencies of every out-of-context log.

```
69 passed, 0 failed
total rtl/                                 3594   3434   95.5
line coverage 95.5% meets 90%
figures sustained: inflow of hit data 1.338 Gb/s against the specification's 1.344 (1.277 to 1.411)
figures sustained: both ports outflow 1.604 Gb/s on the wire, records 190.3 MB/s
figures burst at the end of the burst: ... highest buffer level 1454 words (lane 17) against busy at 1480 ...
figures burst at the end of the burst: ... highest buffer level 1373 words (lane 3) against busy at 1480 ...
figures burst at the end of the burst: ... highest buffer level 1172 words (lane 23) against busy at 1480 ...
gate-smoke sustained: 2058732 passed, 0 failed; event datagrams at the pins: port 0 199, port 1 198; 73 lines equal to the RTL run's
gate-smoke short: 230869 passed, 0 failed; 14 and 14 datagrams; 93 lines equal to the RTL run's
merger-seed1..4: 115.8, 116.8, 113.2, 114.8 MHz against 107
sys_top seed 3: Max frequency for clock 'sys_clk': 163.51 MHz (FAIL at 167.00 MHz)
```

The out-of-context runs do not use the full design's place and route
options, so they are unchanged by `2d15c11`; the system side timed whole
misses 167 MHz on its seed 3 as in `release-07.md` and `release-08.md`,
which is not a release step's pass condition.

## Place and route

`make pnr-seeds`, seeds 1, 2, 3 and 8 side by side, synthesis
`06b90ff65697` (59,478 of 83,640 logic cells, 43,587 flip-flops, 193 of
208 block RAMs), options `--placer static --router router2 --tmg-ripup`:

| Seed | Wire length after placement | Overused wires at iteration 16 / 26 / 50 | Routing |
| --- | --- | --- | --- |
| 1 | 525,888 | 1,248 / 358 / 69 | fewest 2 at iteration 135, 8,882 at iteration 248 (`tmgfail` 5,282), stopped at the limit |
| 2 | 527,355 | 1,135 / 223 / 35 | 0 at iteration 181, router2 26 minutes |
| 3 | 526,704 | 1,514 / 471 / 559 | fewest 299 at iteration 37, 10,181 at iteration 80 (`tmgfail` 3,367), stopped at the limit |
| 8 (committed) | 536,970 | 1,260 / 314 / 38 | 0 at iteration 133, router2 23 minutes |

| Clock (target MHz) | Seed 2 | Seed 8 (committed) |
| --- | --- | --- |
| lane, left (120) | 129.2 | 125.2 |
| lane, right (120) | 128.6 | 141.9 |
| core (80) | 85.3 | 81.1 |
| system (125) | 142.7 | 130.9 |
| RGMII receive 0 / 1 (125) | 159.6 / 167.7 | 145.9 / 160.3 |
| reference (40) | 839.6 | 741.8 |

Seeds 2 and 8 placed and routed exactly as the trials of
`pnr-17-timing-ripup.md` (the same wire lengths, the same overuse at every
listed iteration and the same clock figures). On both the report finds no
hold violation, the forwarded clocks at 0.250 ns on each side with no
skew, and every clock pair with a bound within it. Seed 8's bitstream is
bit for bit that of `release-08.md`. No arc of seed 8 failed its setup
slack at any router iteration; router2's count of wires at its last
iteration reads 1,277,844 against 1,277,839 without the option, and the
packed configuration is the same.

`flow/endpoint_slack.py`, margin 0.5 ns:

```
seed 2
| core_clk | 12.500 | 61059 | 0 | 0 | 11.72 | 11.72 |
| lane_clk_left | 8.332 | 9665 | 0 | 0 | 7.74 | 7.74 |
| lane_clk_right | 8.332 | 9665 | 0 | 0 | 7.78 | 7.78 |
| sys_clk | 8.000 | 9976 | 0 | 0 | 6.98 | 7.01 |
seed 8
| core_clk | 12.500 | 61059 | 0 | 3 | 12.33 | 12.33 |
| lane_clk_left | 8.332 | 9665 | 0 | 2 | 7.98 | 7.98 |
| lane_clk_right | 8.332 | 9665 | 0 | 0 | 6.98 | 7.05 |
| sys_clk | 8.000 | 9976 | 0 | 1 | 7.64 | 7.64 |
```

```
pnr-seeds record
| 1 | no | none | none | none | none | none | none | none | unknown | none | FAILED |
| 2 | yes | 129.2 | 128.6 | 85.3 | 142.7 | 159.6 | 167.7 | 839.6 | met | 0.000 | met |
| 3 | no | none | none | none | none | none | none | none | unknown | none | FAILED |
| 8 | yes | 125.2 | 141.9 | 81.1 | 130.9 | 145.9 | 160.3 | 741.8 | met | 0.000 | met |
Seeds that meet every check: 2, 8. The release needs the committed seed 8 and at least one other, so this set passes.
```

```
release-bitstream
e696babe28420b5b5fccd19778bc3a797126735105b041425f112159e8d07ba5  daq_top.bit
```

The placement of seed 2 is that of the trial, whose picture is in
`pnr-17-timing-ripup.md` (`pnr-17-placed-seed2.png`; this run's picture is
the same file, byte for byte).

![Seed 2 placement: placed cells per tile, darker for more](pnr-17-placed-seed2.png)

## Seeds 1 and 3

Without the option seed 1 routed and missed three clocks, and seed 3 did
not route (`release-08.md`). With it neither ends: router2 keeps every net
with a failing arc in its queue, and on both seeds the failing arcs and
the overuse rose together until the time limit stopped the run, so these
seeds now give no routed figures.
Seed 1 came down to 2 overused wires at iteration 135 before the
rerouted failing arcs pushed the overuse back up (without the option it
reached 0 at iteration 155 and missed three clocks); seed 3 never came
below 299.

## Other seeds of the same netlist

Trials with the release's options (`pnr-17-timing-ripup.md` for the
method) on seeds 5, 7, 9 and 10, beside this run: none routed. Seeds 5
and 7 turned back up after 273 and 340 overused wires (iterations 32 and
40) and were stopped after 72 and 73 minutes; seeds 9 and 10 came down to
18 and 4 overused wires (iterations 120 and 165), then rose again to
thousands, and were stopped after 99 and 98 minutes. Without the option
the same placements were not tried, so whether they route without it is
not known.
