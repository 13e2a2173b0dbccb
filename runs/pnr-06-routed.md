# First routed full design, seed 4

`make pnr` on `24afe4d` placed, routed and packed the full design (28 lanes,
both Ethernet ports, every pin) on the committed seed 4. nextpnr finished
normally and `ecppack` wrote a 1,692,768-byte bitstream. Four fabric clocks
miss their targets, so the make target reports a failure, as it is meant
to. The run took 17 minutes: 6.7 of them in the placer's refinement and 6.5
in router2, which needed 194 iterations.

This follows `pnr-05-floorplan.md`, where router2 turned back up at 14,009
overused wires at best. Three changes made the difference.

1. The fragment buffer runs its four block RAMs as 2048 x 9 true dual-port
   RAMs, so a lane has 108 RAM data pins instead of 288 and reads 36 bits
   for a 48-bit word instead of 144.
2. The merger's per-lane work sits in a side stage for each die side, and
   inside it in one block for each tree group of up to four lanes. Each
   group's share of the header and hit word selects is kept as its own
   cells.
3. The floorplan puts each group of lanes' fragment buffers and its merger
   group in a band around one block RAM row of its half, and the event FIFO
   in one box under the system side (`doc/floorplan.rst`).

## Result

| Clock | Target (MHz) | Achieved (MHz) | Slack (ns) |
| --- | --- | --- | --- |
| `lane_clk_left` | 120.0 | 115.4 (missed) | -0.33 |
| `lane_clk_right` | 120.0 | 118.0 (missed) | -0.14 |
| `core_clk` | 80.0 | 71.0 (missed) | -1.59 |
| `sys_clk` | 125.0 | 79.7 (missed) | -4.55 |
| RGMII receive, port 0 | 125.0 | 165.9 | 1.97 |
| RGMII receive, port 1 | 125.0 | 172.6 | 2.20 |
| reference input | 40.0 | 790.5 | 23.74 |

| Resource | Used | Available |
| --- | --- | --- |
| Logic cells (`TRELLIS_COMB`) | 62,070 | 83,640 |
| Flip-flops | 38,585 | 83,640 |
| Distributed RAM (`TRELLIS_RAMW`) | 1,297 | 10,455 |
| Block RAMs (`DP16KD`) | 165 | 208 |
| PLLs (`EHXPLLL`) | 2 | 4 |
| I/O pins | 70 | 365 |
| `IOLOGIC` / `SIOLOGIC` | 34 / 22 | 224 / 141 |
| Edge clock syncs, dividers, bridge | 2, 2, 1 | 10, 4, 2 |

![Seed 4 placement, with router2's overuse after iteration 5 in blue](pnr-06-placed-seed4.png)

## Worst paths

| Clock | Delay (ns) | Logic / routing (ns) | From | To |
| --- | --- | --- | --- | --- |
| `sys_clk` | 12.55 | 1.55 / 11.00 | `system.responder.operation` | `system.registers.dest_ip` (clock enable) |
| `core_clk` | 14.09 | 2.13 / 11.96 | `core.merge.rejoin_check` | `core.merge.g_side[1].lanes.g_group[3].watermark_reached` |
| `lane_clk_left` | 8.67 | 1.60 / 7.07 | `g_lane[4].receiver.bits_last` | `g_lane[4].receiver.sweep_rivals` (reset) |
| `lane_clk_right` | 8.48 | 1.53 / 6.95 | `g_lane[23].receiver.sweep_rivals` | the same register |

The system clock path is the responder's register write: the write strobe
and the address decode travel from column 79 to column 52 in five hops,
4.79 ns of it in the last one to the clock enables of the destination IP
register. Apart from the event FIFO the system side has no region.

The core clock path starts at the central `rejoin_check` register, which
picks the watermark operand (the candidate or the last closed tag plus
one). It runs 5.30 ns to a cell of group 2's compare at row 75 and 5.82 ns
from there to the 32-bit watermark compare of group 3 at row 26. The
operand is formed once a side and shared by its groups, which now sit in
four bands, so it crosses between bands in the same cycle.

```
Info:   clk-to-q  0.40  0.40 Source core.merge.rejoin_check_TRELLIS_FF_Q.Q
Info:    routing  5.30  5.69 Net core.merge.rejoin_check (66,28) -> (65,75)
Info:    routing  5.82 11.69 Net core.merge.g_side[1].lanes.g_group[2].watermark_above_..._B0 (65,75) -> (89,26)
Info:      setup  0.00 14.09 Source core.merge.g_side[1].lanes.g_group[3].watermark_reached_TRELLIS_FF_Q_1.DI
Info: 2.13 ns logic, 11.96 ns routing
```

Both lane clock paths stay inside one receiver, in its pad box, and end on
the synchronous reset of `sweep_rivals` after 7 ns of routing. The worst
lane misses by 0.33 ns.

## Crossings

nextpnr reports the largest routed delay of each clock pair, which
`flow/pnr_report.py` sets against the smallest bound of the pair's crossings
in the clock and reset plan. Every pair is below it, so every crossing it
carries is bounded, the lane frame store (100 ns) and the command frame
(58 ns) included. The table lists the pairs with a bound.

| From | To | Largest delay (ns) | Bound (ns) |
| --- | --- | --- | --- |
| `core_clk` | `lane_clk_left` / `right` | 4.97 / 6.91 | 16.7 |
| `core_clk` | `sys_clk` | 6.84 | 8.0 |
| `lane_clk_left` / `right` | `core_clk` | 4.98 / 4.88 | 20.0 |
| `sys_clk` | `core_clk` | 2.42 | 12.5 |
| RGMII receive 0 / 1 | `sys_clk` | 1.69 / 1.84 | 8.0 |
| `sys_clk` | RGMII receive 0 / 1 | 4.99 / 4.43 | 8.0 |

## Trials that led here

All trials used the same nextpnr options as the flow (`--placer static
--router router2 --timing-allow-fail`) with `--router2-heatmap`, on the
netlist of `95ba3ea` (without the group blocks) unless the table says
otherwise. Placement estimates are lane left / right, core and system.

| Floorplan | router2 weights | Seed | Estimate (MHz) | Overused wires, iteration 1 / lowest / last |
| --- | --- | --- | --- | --- |
| pad boxes, side stages in halves, event FIFO box | default | 4 | 102.0 / 100.1, 68.1, 84.1 | 78,905 / 3,141 (14) / 8,301 (28) |
| and buffers in RAM-row bands | default | 4 | 95.9 / 102.9, 66.6, 89.0 | 81,717 / 1,807 (19) / 3,491 (27) |
| the same | default | 1 | 89.8 / 105.3, 66.6, 97.0 | 82,216 / 3,527 (17) / 3,584 (18) |
| the same | alternate | 4 | 95.9 / 102.9, 66.6, 89.0 | 48,988 / 572 (292) / 836 (306) |
| the same | alternate | 2 | 92.8 / 108.1, 64.5, 85.2 | 49,178 / 3,119 (52) / 3,119 (52) |
| group blocks in the bands | default | 4 | 92.6 / 97.7, 56.0, 89.0 | 79,526 / 2,306 (18) / 4,330 (27) |
| the same | alternate | 4 | 92.6 / 97.7, 56.0, 89.0 | 47,596 / 3,387 (43) / 3,392 (53) |
| the same | alternate | 2 | 94.8 / 100.1, 60.9, 84.3 | 48,147 / 3,515 (54) / 3,515 (54) |
| group blocks with kept word shares, in the bands | default | 4 | 118.9 / 98.6, 62.1, 79.2 | 78,365 / 0 (194), routed |

The narrow buffer and the side stages took the low point from 14,009 to
3,141. Without bands the buffers crowded the two RAM rows nearest the
merger, and most of the overuse sat at the bottom of the die; the bands
brought the low point to 1,807. With the default weights, which raise the
present-congestion cost by 2 every iteration, every run then turned back
up. The alternate weights (present cost held at 5, history at 0.5) kept
falling for much longer on seed 4 but wandered between 572 and 3,491
wires from iteration 60 to iteration 306, when it was stopped.

What was left sat in the side stages: the head tags, watermarks and buffer
front words of all 14 lanes of a side ended in one place. Group blocks in
the bands alone did not help, because Yosys's ABC merged the four groups'
shares of each word select bit back into one tree, so those LUTs still
gathered every lane's front word. With the shares kept as cells of their
own the overuse fell steadily, to 7 wires by iteration 84, stayed between 1
and 15 wires near the system transmit logic (columns 53 to 55, rows 4 to 6)
for the next hundred iterations, and cleared at iteration 194. The trial and
the `make pnr` run gave the same overuse at every iteration and the same
timing.

Five trial placements made no visible progress for 20 to 40 minutes and
were stopped: two on the netlist of `f8eba30` with only the event FIFO box
added, and three on `95ba3ea` (the event FIFO box alone, the splitter
engines, hand-overs and decoder pairs also in halves, and the side stages in
halves on seed 1). They stalled in the static placer's refinement or its
strict legaliser.

## Other seeds

`make pnr SEED=n` for seeds 1 to 3 ran on the same commit, three at a time.

| Seed | Outcome | Lane L / R, core, system (MHz) |
| --- | --- | --- |
| 1 | router2 fell to 4 overused wires at iteration 195, then rose to 6,616 by iteration 287 and was stopped | placement estimate 106.7 / 99.5, 63.6, 90.9 |
| 2 | the placer's refinement stalled at its fifth iteration for 40 minutes and was stopped | none |
| 3 | routed in 110 iterations, bitstream packed | 115.2 / 114.7, 67.6, 83.9 routed |

Seed 3's worst core path runs inside one lane's splitter script register
(`core.g_side[0].splitter.g_lane[13].lane.step`, 14.80 ns with 13.49 ns of
routing), and its worst system path from `monitor.sys_rst` to the event
FIFO's read side (11.92 ns). So the design routes on two of four seeds, and
the worst paths move with the placement.

## Attempts on the failing paths, not merged

Two changes aimed at the worst paths were built on top of `38f65b6`,
tested and routed on seed 4, and are not in the repository.

| Change | Cells | Seed 4 | Lane L / R, core, system (MHz) |
| --- | --- | --- | --- |
| the system register write decoded a cycle early, so each register's enable comes from a flip-flop | 62,225 logic cells | routed | 112.4 / 114.0, 65.0, 82.1 |
| each lane's watermark compared with both the candidate and the last closed tag plus one, so `rejoin_check` only enables the flag registers | 63,348 logic cells | not routed: overuse 175 at iteration 60, 3,284 at 90 | estimate 99.6 / 103.0, 60.8, 84.3 |
| both | 63,253 logic cells | not routed: overuse 390 at iteration 28, 3,609 at 63 | estimate 93.7 / 102.0, 64.1, 77.1 |

The register write change took that path out of the system clock's worst
paths and raised it to 82.1 MHz, where `monitor.sys_rst` into the event
FIFO's read pointer (12.19 ns, 9.73 of it routing) now limits it, but the
placement moved and the core clock fell to 65.0 MHz. The compare change
adds a 32-bit carry chain a lane, 1,278 logic cells, and the design no
longer routed on seed 4. Both passed `make check` and a comparison with the
old behaviour (a Yosys sequential equivalence run for the merger, a
cycle-by-cycle comparison over 800,000 cycles for the register block),
whose scripts are not in the repository.

## Not done

- No clock meets its target except the RGMII receive clocks and the
  reference. The causes above are not fixed.
- The routed skew of the two forwarded clocks, hold times and the pins'
  timing are not reported by nextpnr and were not checked.
- The bitstream was not loaded into a device.
