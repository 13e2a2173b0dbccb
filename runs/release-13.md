# Release run on b9d405b: the committed seed 41 meets every clock, no other seed routes

`b9d405b` has the command pair mend of design review I15 (`72507eb`): a
command serializer ends the frame on the line at a lane reset, the
sequencer's `DRAIN` state keeps the lane clocks running for 512 ns before
a clock restart, a `FAST_CMD` written right after a core reset stands, and
a frame built in the cycle before a core reset goes out. It commits seed 41,
the only seed of 43 that routed in the trials
(`runs/pnr-20-lane-reset-drain.md`), and takes seeds 44, 45 and 46 as the
release's other seeds, before any of them had routed. `make release
BUILD=<empty folder>` ran on it in a fresh clone from 02:22 UTC on
2026-12-26. Every step passed except `pnr-seeds`, which needs a second seed
that meets every clock.

| Step | Result | Minutes |
| --- | --- | --- |
| clean checkout, empty build folder | passed | 0 |
| model | passed | 0 |
| check | passed (75 passed, 0 failed, no known failure) | 11 |
| sim-top-full | passed | 5 |
| coverage | passed (95.5%) | 6 |
| gate-smoke | passed (sustained 5,883 events and 2,058,666 checks, short 413 events; every timestamped line equal to the RTL run's, 76 and 99 lines; planted stuck-at bit caught) | 38 |
| xprop-top | passed (0 unknown pin values) | 3 |
| ooc-lanecore, ooc-merger, ooc-core-regs, ooc-systx, ooc-sysrx, ooc-cmd, lane-ooc | passed | 0 to 5 each |
| pnr-seeds | FAILED: seed 41 meets every check; seeds 44, 45 and 46 stopped by hand, not routed | 27 |
| release-bitstream | passed | 0 |

```
| Seed | Routed | lane_clk_left | lane_clk_right | core_clk | sys_clk | rx_clk0 | rx_clk1 | ref_clk | Hold | Forwarded skew (ns) | Result |
| 44 | no | none | none | none | none | none | none | none | unknown | none | FAILED |
| 45 | no | none | none | none | none | none | none | none | unknown | none | FAILED |
| 46 | no | none | none | none | none | none | none | none | unknown | none | FAILED |
| 41 | yes | 131.4 | 131.3 | 81.7 | 140.5 | 169.5 | 154.4 | 679.4 | met | 0.000 | met |
```

Synthesis `0b35e3c1212d`, the netlist of the trials: 60,038 logic cells
(71.8%), 44,059 flip-flops, 193 of 208 block RAMs. Seed 41 placed and
routed as in its trial: wire length 546,569 after placement, router2
finished at iteration 169, the same clock figures and a placement picture
byte for byte the trial's. It has no hold violation, the forwarded clocks
have 0.250 ns each and no skew, and every bounded crossing is within its
bound (core to lanes 3.14 and 2.66 ns against 16.7, core to system 6.17
ns against 8). One core endpoint lies within 0.5 ns of its period:

```
| core_clk | 12.500 | 61045 | 0 | 1 | 12.24 | 12.24 |
  12.24 ns to core.g_side[0].splitter.s1_head_TRELLIS_FF_Q.DI
     6.55  core.g_lane[1].buffer.head_counted_LUT4_C_Z[1]
```

Seeds 44, 45 and 46 reached their lowest overuse (914, 1,573 and 928
overused wires) at iterations 30 to 40 and rose again, as in the trials of
this netlist, and were stopped by hand 35 minutes into the run, at
iterations 51, 43 and 49. The bitstream of seed 41 packed, SHA-256
`d895da0e600e3a0120b8d25066a61c9dba3d684e4c36092a290102ab3e1e45c9`.

Simulation figures in `sim-top-full`: the sustained run moved 1.782 Gb/s
on the wire over both ports with no busy, the burst at 2.8 words an event
ended with 1,455 words in the fullest lane against busy at 1,480, as in
`release-12.md`. Out of context, the command encoder met 169.4 to 185.2 MHz
against 107 and the serializer 286.3 to 297.2 MHz against 160.

![Placement of seed 41](release-13-placed-seed41.png)

What this release does not show: a second seed of this netlist that meets
every clock. The requirement of the committed seed and one of three others
stays open (README, known issues 1 and 2).
