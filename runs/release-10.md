# Release runs on c44e713 and e5220f8: every simulation passes, no placement meets every clock

`c44e713` mends four faults of the RTL of `9624ee3`: the probe's shifted
half in `lane_rx`, the command frame sent at a core reset, the head left out
of `WORDS_HELD`, and the power-on reset after an oscillator stop (findings
I10 to I13 of the design review). `make release BUILD=<empty folder>` was
run on it in a fresh clone from 07:34 UTC on 2026-12-25. Every step passed
but place and route: no seed of 1, 2, 3 and 8 routed. Trials of the same
netlist on fourteen seeds, with and without router2's timing-driven
rip-up, routed none either. `b554585` then sends one word count and a head
bit from each buffer to its splitter engine instead of two counts, and the
release run on `e5220f8` (`b554585` with one line of the design review) is
below. Its seed 2 routes and misses the core clock by 0.16 ns.

## Release run on c44e713

| Step | Result | Minutes |
| --- | --- | --- |
| clean checkout, empty build folder | passed | 0 |
| model | passed | 0 |
| check | passed (73 passed, 0 failed) | 9 |
| sim-top-full | passed | 5 |
| coverage | passed | 6 |
| gate-smoke | passed | 29 |
| xprop-top | passed | 4 |
| ooc-lanecore, ooc-merger, ooc-core-regs, ooc-systx, ooc-sysrx, ooc-cmd, lane-ooc | passed | 0 to 4 each |
| pnr-seeds | FAILED: no seed routed; the four runs were stopped by hand after 64 minutes | 65 |
| release-bitstream | FAILED, no bitstream | 0 |

Synthesis `89de6e27368c`: 60,556 of 83,640 logic cells (72%), 44,063
flip-flops, 193 of 208 block RAMs, against 59,478 and 43,587 on `2d15c11`
(`release-09.md`). Each run had passed its lowest overuse and was rising
by thousands of wires an iteration with thousands of failing arcs when it
was stopped; no run of this netlist came back from such a rise in the
trials below.

The burst figures moved by one word, because `WORDS_HELD` and the busy
level now count the buffer's head: 1,455, 1,374 and 1,173 words at the end
of the bursts at 2.8, 4 and 14 words an event, against 1,454, 1,373 and
1,172 (`release-09.md`). The whole 2.8-word burst run, after the burst, had
26 busy assertions and 1,502 words at most on both `9624ee3` and
`c44e713` (the burst scenario was run on `9624ee3` for this comparison).

## Why it does not route

Overused wires at router2's iterations 16, 26 and 50, the lowest count
(iteration) and the count when the run was stopped. The placer does not
read `--tmg-ripup`, so both option sets route the same placement.

| Netlist, options | Seed | Wire length | Overuse at 16 / 26 / 50 | Lowest | At the stop |
| --- | --- | --- | --- | --- | --- |
| `2d15c11` (`release-09.md`) | 2 / 8 | 527,355 / 536,970 | 1,135 / 223 / 35, 1,260 / 314 / 38 | 0 / 0 | routed |
| `c44e713`, release | 1 | 534,481 | 2,038 / 1,180 / 6,674 | 1,043 (29) | 17,396 (61) |
| `c44e713`, release | 2 | 532,666 | 1,760 / 716 / 1,283 | 545 (34) | 18,326 (77) |
| `c44e713`, release | 3 | 543,448 | 1,945 / 575 / 213 | 164 (54) | 21,533 (125) |
| `c44e713`, release | 8 | 543,223 | 1,957 / 787 / 847 | 549 (37) | 17,509 (72) |
| `c44e713`, no rip-up | 1 to 8 | as above | | 71 (72, seed 4) to 857 (25, seed 1) | 1,633 to 5,674 |
| `c44e713`, rip-up | 4 to 7, 9 to 14 | 533,377 to 548,616 | | 43 (81, seed 4) to 1,647 (23, seed 9) | 1,590 to 10,898 |

Without the rip-up every seed of 1 to 8 turned back up too, so the option
is not the cause. The new logic is small (+1,078 logic cells), and most of
it is spread over the 28 receivers and 28 buffers, but the second count of
each buffer, `words_queued`, doubled the 11-bit counts that run from the
buffers in the bands to the two splitter engines, whose port logic was
already the densest spot of the die (`pnr-09-router-and-floorplan.md`).
Netlists with one fix reverted were placed on seeds 1, 2, 3 and 8 to
compare:

| Variant | Reverted | Wire length, seeds 1 / 2 / 3 / 8 | Routing |
| --- | --- | --- | --- |
| probe | `lane_rx.sv` of `9624ee3` | 535,784 / 536,319 / 534,693 / 532,704 | stopped after placement |
| buffer | `frag_buffer.sv`, `lane_splitter.sv`, `core_top.sv` of `9624ee3` | 544,440 / 535,587 / 529,374 / 535,627 | seeds 1 to 3 turned up after 719, 596 and 326; seed 8 came down to 18 at iteration 124 and was stopped at 22 |

The command encoder variant was stopped in synthesis to free cores. The
placements move by up to 10,000 wire units with any change, so these
figures do not single out one fix; the buffer variant's seed 8 was the
only run of the variants heading for a route.

## One count and a head bit (b554585)

The buffer now sends `words_held` and `head_counted`, a loaded head that is
still counted, and the engine compares `words_held` with a bound one
higher while the bit is set. The splitter takes exactly the words it took
before (`held - head_counted` equals the old `words_queued` in every
cycle). `check-lanecore-core`, `check-core_words_held`,
`check-unit-frag-buffer`, `check-core_merger`, `check-core_top_read`,
`check-lanecore-copies`, `check-lanecore-bram` and the lint checks passed
on it before the release run.

Trials of `b554585` (synthesis `c6f886860e6c`), release options:

| Seed | Wire length | Overuse at 16 / 26 / 50 | Lowest | Routing |
| --- | --- | --- | --- | --- |
| 1 | 537,314 | 1,498 / 484 / 293 | 251 (44) | stopped at 2,800 (88) |
| 2 | 534,674 | 1,404 / 366 / 93 | 0 (155) | routed, core 79.0 MHz |
| 3 | 543,159 | 2,065 / 1,238 / 5,365 | 1,214 (30) | stopped at 6,167 (52) |
| 8 | 538,756 | 1,435 / 443 / 98 | 27 (107) | stopped at 766 (194) |

Seed 2 routed and missed three checks, with no hold violation:

```
| core_clk | `$glbnet$core_clk` | 80.0 | 79.0 (missed) | -0.16 |
| lane_clk_left | `$glbnet$lane_clk_left` | 120.0 | 123.2 | 0.22 |
| lane_clk_right | `$glbnet$lane_clk_right` | 120.0 | 119.2 (missed) | -0.05 |
| sys_clk | `$glbnet$sys_clk` | 125.0 | 133.5 | 0.51 |
| core_clk | sys_clk | 9.41 | 8.30 | 3.00 on `g_lane[18].receiver.locked_LUT4_C_Z[3]` | `g_lane[20].receiver.enable_TRELLIS_FF_Q` | `all_locked_sync_TRELLIS_FF_Q` |
Result: FAILED, nextpnr exited with status 1; core_clk at 79.0 MHz against 80.0; lane_clk_right at 119.2 MHz against 120.0; core_clk to sys_clk at 9.41 ns above its 8.0 ns bound
```

The core clock's one failing endpoint is the merger's drop search
(12.67 ns into `drop_hits`), and 22 endpoints within 0.5 ns are the
buffers' `words_held` (12.40 ns), which now counts down on the merger's
pop. The lane clock misses inside lane 25's receiver (`sweep_qualified`
into `sweep_offset`'s reset, 8.28 ns, 5.12 of it on one net). The
core-to-system pair's largest delay is the lock LED's synchronizer, whose
AND of 28 lock flops from three clock domains has no bound in the clock
and reset plan but sets the pair's maximum, which the report compares
with the pair's 8 ns bound (known issue 29).

![Seed 2 of b554585: placed cells per tile, darker for more](release-10-placed-seed2.png)

## Release run on e5220f8

`make release BUILD=<empty folder>` on `e5220f8` in a fresh clone, from
09:07 UTC. Every step passed but place and route.

| Step | Result | Minutes |
| --- | --- | --- |
| clean checkout, empty build folder | passed | 0 |
| model | passed | 0 |
| check | passed (73 passed, 0 failed) | 11 |
| sim-top-full | passed | 5 |
| coverage | passed (95.5%, 3,461 of 3,624 lines) | 7 |
| gate-smoke | passed | 32 |
| xprop-top | passed | 3 |
| ooc-lanecore, ooc-merger, ooc-core-regs, ooc-systx, ooc-sysrx, ooc-cmd, lane-ooc | passed | 0 to 5 each |
| pnr-seeds | FAILED: seed 2 routed and missed; seeds 1, 3 and 8 stopped by hand after about 30 minutes | 33 |
| release-bitstream | FAILED, no bitstream | 0 |

Seeds 1, 2, 3 and 8 placed and routed exactly as the trials above (the
same wire lengths and the same overuse at every iteration compared), so
seeds 1, 3 and 8 were stopped at iterations 91, 55 and 199, past their
lowest overuse (251 at iteration 44, 1,214 at 30 and 27 at 107) and rising
as in their trials. Seed 2 gave the trial's figures:

```
pnr-seeds record
| 1 | no | none | none | none | none | none | none | none | unknown | none | FAILED |
| 2 | yes | 123.2 | 119.2 (missed) | 79.0 (missed) | 133.5 | 141.6 | 177.0 | 707.2 | met | 0.000 | FAILED |
| 3 | no | none | none | none | none | none | none | none | unknown | none | FAILED |
| 8 | no | none | none | none | none | none | none | none | unknown | none | FAILED |
```

Synthesis `c6f886860e6c`: 59,852 logic cells (71.6%), 43,785 flip-flops,
193 block RAMs, 704 logic cells fewer than `c44e713`. The simulations give
the figures of the run on `c44e713`:

```
73 passed, 0 failed
total rtl/                                 3624   3461   95.5
figures sustained: inflow of hit data 1.338 Gb/s against the specification's 1.344 (1.277 to 1.411)
figures sustained: both ports outflow 1.604 Gb/s on the wire, records 190.3 MB/s
figures burst at the end of the burst: ... highest buffer level 1455 words (lane 17) against busy at 1480 ...
figures burst at the end of the burst: ... highest buffer level 1374 words (lane 3) against busy at 1480 ...
figures burst at the end of the burst: ... highest buffer level 1173 words (lane 23) against busy at 1480 ...
figures overload: busy 5715 us after the first fragment
gate-smoke sustained: 2058663 passed, 0 failed; event datagrams at the pins: port 0 199, port 1 198; 73 lines equal to the RTL run's
gate-smoke short: 231540 passed, 0 failed; 13 and 13 datagrams; 91 lines equal to the RTL run's
xprop-top: 21610 system clock cycles, 85127 pin changes, 0 unknown pin values
lane_rx seeds 1 to 4: 205.7, 217.6, 200.8, 209.5 MHz against 160
lane_core seeds 1 to 4: 124.5, 126.8, 126.5, 116.1 MHz against 107
sys_top seed 3: Max frequency for clock 'sys_clk': 163.51 MHz (FAIL at 167.00 MHz)
```

## Other seeds of b554585

Trials beside the release run, release options: seeds 4, 5, 6, 7, 9 and 11
turned up after 691 (iteration 34), 166, 671, 883, 801 and 974 overused
wires and were stopped. Seeds 10 and 12 came down to 166 and 117
(iterations 57 and 49), turned up to 1,275 and 1,934 and were stopped.

## The lock LED flop and the late-counted release (9669bfb, reverted)

`9669bfb` registered the lock LED's AND of the lanes' synchronized lock
bits in the core clock, so that the system side's synchronizer takes one
core flop, and counted a buffer's release a cycle late, off the merger's
pop. `check-lanecore-core`, `check-core_words_held`,
`check-unit-frag-buffer`, `check-core_merger`, `check-core_top_read`,
`check-top-short`, `check-xprop-top-short` and the lint checks passed on
it. Its netlist (synthesis `6bf94cd9c1a8`, 64,644 cells to legalise
against 64,638 on `b554585`) left the static placer's strict legaliser
without progress on all fourteen seeds tried, ten trials and the four
seeds of a release run started on the merge: each log ended in
`Strict legalising 64644 cells...` for 20 to 30 minutes, where the
netlists above passed that step within minutes. The runs were stopped and
the change reverted, so the RTL is again that of `e5220f8`.

The lock LED flop alone, without the late-counted release (synthesis
`040cb44e5b4d`, 64,613 cells to legalise), stalled the same way: seeds 1,
2, 3, 4, 5, 8, 9, 10 and 12 sat in the strict legaliser for 19 minutes on
an otherwise idle machine and were stopped. That change was never on
main.

## What was not done

No placement of the mended RTL met every clock, so there is no bitstream
of it. Why the legaliser stalls with the lock LED flop was not found, and no other
change for the lock LED's synchronizer, the buffers' `words_held` on the
merger's pop or the receiver's sweep reset was tried.
