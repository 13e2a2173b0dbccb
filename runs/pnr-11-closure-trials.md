# Closure trials: hit requests, slot phase, system paths and placement luck

Trials of the full design on the RTL changes of `836711d` to `06ae539`,
each a netlist synthesized from a snapshot of the tree and placed and
routed with the flow command plus `--timing-allow-fail` and
`--router2-heatmap`, seeds side by side. Figures are post-route, read with
`flow/pnr_report.py` from the trial folders. The release run on the commit
that keeps the netlist of trial v4 is `release-05.md`.

## Causes and fixes

The worst core path of `release-04.md` was the merger's hit request, whose
decision crossed the die into a buffer's `hit_ready` in one cycle. In
`836711d` the request crosses in two registers, and each buffer moves its
hits into an output register without waiting for it, so the request's
latency stays out of the merger's loop (single-hit burst 7.23 cycles an
event, was 7.52). The merger alone then met 111.6 to 115.6 MHz at 107 on
four seeds (108.7 to 115.0 before).

With that path gone, trial v3 showed the next: all 28 hand-overs had
their slot phase logic merged by Yosys into shared LUTs, so one path went
from the phase counter to lane 9's hand-over and on to lane 19's, across
the die twice (14.23 ns, 13.66 ns of routing). In `da1100c` each hand-over
counts its own phase.

```
Info:   clk-to-q  0.40  0.40 Source core.crossings.slot_phase_TRELLIS_FF_Q_1.Q
Info:    routing  7.38  7.78 Net core.slot_phase[3] (115,30) -> (17,39)
Info:    routing  6.28  14.23 Net core.g_lane[9].handover.release_phase_TRELLIS_FF_Q_DI[3] (17,39) -> (97,39)
```

The system clock's paths were the slot descriptor's LUT RAM into the
header byte (9.44 ns, `release-04.md`), and block RAM outputs read in the
system box from RAMs the placer had put in rows 70 and 82: port 0's receive
FIFO (8.95 ns), the responder's frame buffer (9.42 ns on v3) and a MAC's
staging RAM (8.81 ns on v4w). `mac_tx` now copies the descriptor into frame
registers while idle and `rx_fifo` passes its RAM output through a fabric
stage (both in `72e815e`).

On v4 the core clock's worst path moved to the side stages' candidate tree
(`in_tag` through two levels of `lower_of` into `group_q`, 12.71 to 14.51
ns), to a buffer's head into its tag register (15.75 ns, 9.07 ns on one
congested net) and to a splitter's pick (13.75 ns). The lane clocks' worst
paths were the lane reset's one synchronizer flop per side driving 14
receivers (8.32 to 9.20 ns, 4.4 to 4.7 ns on `lane_rst`), the command
serializer's bit pick (8.07 to 11.01 ns) and receiver logic (8.08 to 9.27
ns).

Three more changes were tried and taken out again:

* `e90ffad`: the side stage picks the lowest of four keys from six parallel
  compares, one subtraction deep instead of two, proven equal to the old
  tree for heads within half the tag range. The merger alone met 115.6 to
  124.3 MHz, but no placement of the two netlists that held it routed.
  Reverted in `52e24c7`.
* `06ae539`: each receiver registers the lane reset once more. Of the
  netlists after it none routed on a seed of 1 to 4 (v6b), so it was
  reverted in `946ce02`. Its effect on a routed placement was not
  measured.
* The staging RAM read three cycles ahead through a second flop and the
  packetizer's registered timer restart (in `72e815e`) were taken out with
  it, so that the released netlist is exactly that of trial v4.

## Trials

| Trial | Netlist | Floorplan | Seed | Placement | Router2 | Lane L / R | Core | System |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| v3 | `836711d` | committed | 1 | placed | routed | 110.9 / 125.4 | 70.3 | 106.2 |
| v3 | | committed | 2, 3, 4 | legaliser, stopped at 38 min | | | | |
| v3 | | system RAMs in rows 22 and 46 | 1, 5 | legaliser, stopped at 20 min | | | | |
| release-04 netlist | `e165236` | merger centre in a box | 2, 3, 6 | legaliser, stopped at 22 min | | | | |
| v4 | final RTL | committed | 1 | placed | routed | 123.8 / 107.9 | 68.9 | 114.9 |
| v4 | | committed | 2 | legaliser, stopped | | | | |
| v4 | | committed | 3 | placed | routed | 90.8 / 127.7 | 63.5 | 97.8 |
| v4 | | committed | 4 | placed | routed | 106.5 / 108.7 | 72.7 | 98.7 |
| v4w | final RTL | bands of 13 rows | 1 | placed | routed | 128.4 / 122.3 | **78.7** | 113.5 |
| v4w | | bands of 13 rows | 2 | legaliser, stopped | | | | |
| v4w | | bands of 13 rows | 3, 4 | placed | 8,652 at 70, 4,461 at 383, stopped | | | |
| v4wsr | final RTL | 13 rows, system RAMs | 1 | placed | routed | 123.8 / 111.3 | 75.3 | 116.1 |
| v4wsr | | 13 rows, system RAMs | 3 | legaliser, stopped | | | | |
| v4wsr | | 13 rows, system RAMs | 4 | placed | routed | 118.0 / 120.2 | 71.5 | **118.3** |
| v5 | `72e815e` | system RAMs | 1, 4 | legaliser, stopped | | | | |
| v5 | | system RAMs | 2, 3 | placed | 6,340 at 40, 5,017 at 39, stopped | | | |
| v5 | | 13 rows, system RAMs | 1, 4 | legaliser, stopped | | | | |
| v6 | `06ae539` | committed | 1, 2, 4 | placed | 3,588 at 53, 3,719 at 33, 2,232 at 34, stopped | | | |
| v6 | | committed | 3 | legaliser, stopped | | | | |
| v6 | | system RAMs | 1, 2 | placed | 3,878 at 41, 3,211 at 46, stopped | | | |
| v6b | `06ae539` without the four-way pick, with a registered fetch flag in `rx_fifo` | committed | 1 to 5 | legaliser, stopped at 30 min | | | | |
| v6b | | committed | 6 | placed | 870 at 25, stopped | | | |
| v6b | | system RAMs | 1, 3 | placed | 747 to 1,001 from 30 to 38, 2,102 at 40, stopped | | | |
| v6b | | system RAMs | 2, 4 | legaliser, stopped | | | | |

Targets are 120, 80 and 125 MHz. Router2 is given as overused wires at an
iteration where it did not converge; placements that routed had about 180
overused wires at iteration 30 and 40 to 60 at iteration 50. Every routed
trial shows no hold violation. "Final RTL" is `da1100c` with the descriptor
copy and the receive FIFO stage, the RTL of `release-05.md`.

![Trial v4w seed 1, the best core clock: placed cells per tile](pnr-11-placed-v4w-seed1.png)

## What this shows

The fixes moved each clock's worst path, but which seed places and routes
changes with every netlist. The static placer's strict legaliser stalled on
23 of 42 runs, and router2 did not converge on 12 of the 19 placements. On
the netlists with the four-way pick it converged on none of seven. The best routed figures
are 78.7 MHz on the core clock (v4w seed 1, 12.71 ns against 12.5) and
118.3 MHz on the system clock (v4wsr seed 4), but on different placements.
No trial met every clock. The released netlist is that of v4, because it is
the one that routed on three of the four release seeds with the committed
floorplan.

## Not done

- The cause of the legaliser stalls was not found. nextpnr's strict
  legaliser picks random tiles around a cell's analytic position and rips
  up other cells when it finds none, which can cycle when a region is
  full; which region does so was not measured.
- Bands of 13 rows and the system RAM region gave the best core and system
  figures but routed on fewer seeds, so the committed floorplan is
  unchanged.
- The core clock's remaining paths (candidate tree, buffer head, splitter
  pick) have no fix that routed.
