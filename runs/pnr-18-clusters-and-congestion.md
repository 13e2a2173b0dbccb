# Clusters across floorplan regions and router2's sharing weight: seeds 2 and 11 of 4458e9b meet every clock

`release-10.md` left the RTL of `e5220f8` (synthesis `c6f886860e6c`)
routed on one seed of twelve, seed 2, which missed the core clock, the
right lane clock and the core-to-system bound, and a netlist that only
registered the lock LED's source in the core (synthesis `040cb44e5b4d`)
left the static placer's strict legaliser without progress on every seed
tried. This record finds the cause of the stall, changes router2's growth
of its sharing weight, and places the netlist with the timing changes of
`4458e9b` (synthesis `d5a50c2fcbd9`). The runs used nextpnr-ecp5 0.11.1
with the flow's command line (`--placer static --router router2
--tmg-ripup`, router2's margin of 8 tiles), side by side on 15 cores, from
13:48 UTC on 2026-12-25.

## Why the legaliser stalled

nextpnr places some cells only together, as a cluster: a LUT with the
flip-flop it feeds through `DI`, two LUTs of a wide function (`F1`, `FXA`,
`FXB`), a carry chain (`FCI`) and a LUT RAM's write port with its read
LUTs (`WD`, `WAD`). The static placer's strict legaliser (read in
`common/place/placer_static.cc` of the nextpnr repository) tries random
sites around a cluster's position until every cell of the cluster lands on
a site of its own region; it has no exit for a cluster that fits nowhere.

A pre-place script that ran the floorplan's rules and then listed every
such link whose two cells the rules put in regions with no tile in common
found:

| Netlist | Links across disjoint regions |
| --- | --- |
| `c6f886860e6c` (`e5220f8`, legalised) | none |
| `040cb44e5b4d` (the LED flop alone, stalled on nine seeds) | one: `F1` of `core.g_lane[14].buffer.head_counted_LUT4_B` (`band_right_22`) from `core.g_lane[20].buffer.head_counted_LUT4_B_Z_PFUMX_Z_ALUT_LUT4_Z` (`band_right_46`) |

Both LUTs are part of the right splitter engine's room check. Yosys named
them after the buffers' `head_counted` nets they read, so the buffer rule
caught them, and the wide function joined two lanes' bands, rows 22 and 46,
which are 14 rows apart. `flow/floorplan.py` now leaves every cluster whose
cells carry rules of more than one region to the placer whole. On
`c6f886860e6c` that frees 6 cells (clusters across overlapping regions),
on `040cb44e5b4d` 10. With it, seed 2 of `040cb44e5b4d` passed
`Strict legalising 64613 cells` (HPWL 665,196 after it) and was in the
annealer's refinement at 532,915 wire units 8 minutes after its start,
where it had stalled for 19 minutes before; it was then stopped.

## router2's sharing weight

router2 weighs a wire wanted by several nets by `1 + weight * sharing`,
with a weight that starts at 0.5 and is multiplied by `currCongWeightMult`
(2 by default) after every iteration up to 10^9, against a history factor
that grows by one for each iteration in which the wire was overused. With
the factor of 2 the weight passes 10^8 at iteration 29. The runs of
`c6f886860e6c` in `release-10.md` reached their lowest overuse at
iterations 29 to 54 (six runs of eight) and then rose by thousands of
wires. The same placements (the floorplan of `e5220f8`, before the cluster
rule) were routed with the factor at 1.5 and 1.3, the latter the default
of VPR 8.1's router:

| Seed | Factor 2 (`release-10.md`): 16 / 26 / 50, lowest (iteration) | 1.5 | 1.3 |
| --- | --- | --- | --- |
| 1 | 1,498 / 484 / 293, 251 (44) | 2,019 / 774 / 309, 285 (42) | 2,303 / 681 / 259, 213 (54) |
| 3 | 2,065 / 1,238 / 5,365, 1,214 (30) | 2,261 / 1,067 / 1,721, 902 (34) | 2,471 / 995 / 1,352, 656 (38) |
| 4 | 691 at its lowest (34) | 2,235 / 810 / 1,146, 707 (32) | 2,282 / 873 / 1,064, 615 (38) |
| 8 | 1,435 / 443 / 98, 27 (107), stopped at 766 (194) | routed at iteration 125 | routed at iteration 109 |

Seeds 1, 3 and 4 rose again with every factor and were stopped. Seed 8
routed with both lower factors, in 20 minutes from the start with 1.3
(router2 440 s). With 1.5 it missed the core clock (79.7 MHz). With 1.3 it
met every clock: core 80.4 MHz, lanes 135.9 and 121.2, system 135.5,
RGMII receive 144.7 and 143.7, no hold violation, and packed a bitstream;
it failed only the core-to-system bound, 8.97 ns on the lock LED's
synchronizer against 8. The flow now sets the factor to 1.3
(`flow/pnr_settings.py`).

## The netlist of 4458e9b

`4458e9b` registers the lock LED's source in the core, counts a buffer's
release a cycle late and registers the drop search's flags by side
(synthesis `d5a50c2fcbd9`, 60,080 logic cells and 43,845 flip-flops against 59,852 and 43,785). It was placed with the
cluster rule and routed with the factor of 1.3 on seeds 1 to 12. Runs that
had passed their lowest overuse and were rising were stopped by hand.

| Seed | Wire length after placement | Overused at 16 / 26 / 50 | Lowest (iteration) | At the stop (iteration) |
| --- | --- | --- | --- | --- |
| 1 | 546,611 | 2,700 / 883 / 651 | 561 (43) | 1,175 (63) |
| 2 | 533,291 | 2,043 / 579 / 108 | 0 (164) | routed, every check met |
| 3 | 541,435 | 2,402 / 967 / 1,870 | 798 (33) | 2,144 (51) |
| 4 | 540,819 | 2,978 / 1,385 / none | 983 (33) | 2,342 (47) |
| 5 | none | | | strict legaliser, 20 minutes |
| 6 | 543,137 | 2,976 / 1,386 / 1,384 | 866 (38) | 1,364 (51) |
| 7 | 553,919 | 3,611 / 1,917 / none | 1,762 (31) | 2,618 (40) |
| 8 | 536,623 | 2,347 / 857 / 409 | 354 (54) | 1,022 (73) |
| 9 | 534,866 | 2,596 / 725 / 139 | 6 (215) | 120 (352) |
| 10 | 537,737 | 2,719 / 935 / none | 561 (38) | 640 (46) |
| 11 | 538,143 | 2,299 / 624 / 134 | 0 (202) | routed, every check met |
| 12 | 553,194 | 2,997 / 1,365 / 1,714 | 1,052 (40) | 1,714 (50) |

Seed 5 stayed in `Strict legalising 64603 cells` for 20 minutes, where the
other eleven passed it within minutes; the cause was not found. Seeds 13
to 20 are at the end of this record.

Seeds 2 and 11 met every check of `flow/pnr_report.py`, with no hold
violation, the forwarded clocks at 0.250 ns with no skew, and every
bounded crossing within its bound:

| Clock (target MHz) | Seed 2 | Seed 11 |
| --- | --- | --- |
| lane, left (120) | 136.7 | 123.7 |
| lane, right (120) | 123.4 | 125.0 |
| core (80) | 85.1 | 80.5 |
| system (125) | 135.3 | 126.5 |
| RGMII receive 0 / 1 (125) | 158.8 / 147.5 | 142.2 / 139.3 |
| core to system (bound 8 ns) | 6.20 ns | 5.36 ns |
| router2 time, whole run | 656 s, 26 minutes | 792 s, 28 minutes |

`flow/endpoint_slack.py` with a margin of 0.5 ns:

```
seed 2
| lane_clk_left | 8.332 | 9791 | 0 | 0 | 7.32 | 7.32 |
| lane_clk_right | 8.332 | 9791 | 0 | 4 | 8.10 | 8.10 |
| core_clk | 12.500 | 61049 | 0 | 0 | 11.80 | 11.75 |
| sys_clk | 8.000 | 9967 | 0 | 0 | 7.39 | 7.39 |
seed 11
| lane_clk_left | 8.332 | 9791 | 0 | 0 | 6.98 | 8.08 |
| lane_clk_right | 8.332 | 9791 | 0 | 2 | 8.00 | 8.00 |
| core_clk | 12.500 | 61049 | 0 | 15 | 12.33 | 12.43 |
| sys_clk | 8.000 | 9967 | 0 | 0 | 7.39 | 7.91 |
```

Seed 11's core and system clocks have 0.07 and 0.09 ns of slack; its
worst core path is a buffer's block RAM into its word FIFO (12.43 ns, 8.10
on one net), and its worst system path the responder's frame RAM into its
LUT RAM FIFO (7.91 ns). The lock LED's synchronizer no longer sets any
crossing's largest delay. The committed seed is now 11, so that the
release's seeds 1 to 3 include seed 2.

![Seed 2 of 4458e9b: placed cells per tile, darker for more](pnr-18-placed-seed2.png)

## Seeds 13 to 20

Seeds 13 to 20 of the same netlist were started as spares for the release
run when seed 2 had routed. Seeds 14, 18, 19 and 20 were stopped while
placing and seeds 15 and 16 in router2's first iterations, to free cores
for the release run, so they tell nothing of routing. Seeds 13 and 17 came
down to 147 and 184 overused wires (iterations 59 and 55), rose to 4,346
and 3,365 by iteration 109 and were then stopped, once the release run
had placed its seeds exactly as these trials.
