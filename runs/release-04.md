# Release run on e165236

`make release BUILD=<empty folder>` was run on commit `e165236` in a fresh
worktree of the repository, from 19:25 UTC on 2026-12-22. `e165236` has the
RTL of `22aa27f` (`release-03.md`) and the floorplan whose buffer bands take
the block RAM rows in lane order, with seed 3 as the committed seed
(`pnr-10-routed.md`). Seeds 2 and 3 routed; both miss the core and system
clocks, so `pnr-seeds` fails and no bitstream was packed. Every other step
passed.

| Step | Result | Minutes |
| --- | --- | --- |
| clean checkout | passed | 0 |
| empty build folder | passed | 0 |
| model | passed | 0 |
| check | passed (62 passed, 0 failed) | 7 |
| sim-top-full | passed | 3 |
| coverage | passed | 6 |
| gate-smoke | passed | 28 |
| xprop-top | passed | 2 |
| ooc-lanecore, ooc-merger, ooc-core-regs, ooc-systx, ooc-sysrx, ooc-cmd, lane-ooc | passed | 0 to 4 each |
| pnr-seeds | FAILED, exit status 2: seeds 2 and 3 routed and missed timing, seeds 1 and 4 not placed in 80 minutes | 80 |
| release-bitstream | FAILED, exit status 2: no bitstream from seed 3 | 0 |

The table is the release target's `summary.md`; its minutes are rounded
per step, and the steps ran in four queues side by side.

## Simulations and units

The RTL is that of `22aa27f`, and every simulation and unit figure equals
`release-03.md`: the 26 runs of `make sim-top-full` give the same
`exit` lines (compared line by line), line coverage is 95.0% (3,089 of
3,250 lines), `make gate-smoke` compares 5,882 and 404 events with 199 /
198 and 14 / 14 event datagrams at the pins, `make xprop-top` sees 85,127
pin changes and no unknown value, and the out-of-context units give the
same figures seed for seed, the whole system side still missing 167 MHz at
147.7, 149.5 and 147.2 MHz.

```
62 passed, 0 failed
total rtl/                                 3250   3089   95.0
line coverage 95.0% meets 90%
```

## Place and route

`make pnr-seeds`, seeds 1 to 4 side by side, synthesis `aa8c0bdc9589`
(58,754 logic cells, 40,739 flip-flops, 1,073 LUT RAMs, 193 of 208 block
RAMs). The routed figures of seeds 2 and 3 equal the trial's in
`pnr-10-routed.md`, and seed 3's placement picture is the same file.

| Seed | Routed | Lane left | Lane right | Core | System | RGMII rx 0 / 1 | Reference | Hold | Forwarded skew (ns) |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| target | | 120 | 120 | 80 | 125 | 125 / 125 | 40 | | 0.5 |
| 1 | no, strict legaliser at the limit | | | | | | | unknown | |
| 2 | yes, router2 iteration 85 | 122.7 | **116.4** | **67.6** | **111.8** | 134.9 / 143.9 | 634.9 | no violation | 0.000 |
| 3 (committed) | yes, router2 iteration 107 | 123.0 | 125.0 | **64.9** | **106.0** | 142.6 / 139.3 | 707.2 | no violation | 0.000 |
| 4 | no, strict legaliser at the limit | | | | | | | unknown | |

```
| 3 | yes | 123.0 | 125.0 | 64.9 (missed) | 106.0 (missed) | 142.6 | 139.3 | 707.2 | met | 0.000 | FAILED |
Result: FAILED, nextpnr exited with status 1; core_clk at 64.9 MHz against 80.0; sys_clk at 106.0 MHz against 125.0
```

Forwarded clocks on both routed seeds: 0.150 ns from the PLL to the output
register and 0.100 ns on to the pad on each side, no skew between the
sides. RGMII: 0.250 ns from RXC to every capture cell and 0.150 ns to every
transmit cell and to TXC, on both ports. nextpnr counts the global and edge
clock trees as zero delay, so these are the routed shares only.

Crossings: on seed 3 every clock pair with a bound in the clock and reset
plan is within it, the closest `core_clk` to `sys_clk` at 7.98 ns against
8.0. On seed 2 the report flags that pair at 8.02 ns: its largest path is
lane 21's `enable` (core clock) through the all-lanes-locked AND into the
first flop of the LED synchronizer `all_locked_sync` (system clock), a
crossing the plan lists with no bound ("LED sources"). nextpnr gives only
the largest delay of a pair, so whether the pair's holding-register paths
(event FIFO commit, register bridge answer) stay within 8 ns on seed 2 was
not read from this run.

Worst paths (`pnr-10-routed.md` has the detail): the core clock on the
merger's hit requester into a buffer's `hit_ready` (15.40 ns on seed 3,
13.62 ns of it routing), the system clock in port 0's transmit MAC (seed 3)
and port 0's receive FIFO read (seed 2), the right lane clock of seed 2
inside lane 26's receiver.

![Seed 3 placement: placed cells per tile, darker for more](pnr-10-placed-seed3.png)

## Not checked

The bitstream was not made and not loaded into a device. Pin timing rests on
the budgets of `doc/clocks_resets.rst`.
