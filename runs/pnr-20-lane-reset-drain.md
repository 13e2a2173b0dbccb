# Command pairs that end their frame: one seed of 43 routes, trials of router2's settings

`72507eb` lets each command serializer end the frame in progress at a lane
reset, adds the sequencer's `DRAIN` state and takes the two encoder cases
of `fcdfa70` back in (design review I15). Its netlists were placed and
routed with the flow's command line (`--placer static --router router2
--tmg-ripup`, router2's margin of 8 tiles and sharing factor of 1.3),
side by side on 15 cores, from 22:45 UTC on 2026-12-25. Runs were stopped
by hand once their overuse had risen well past its lowest point, or when
it was above 1,000 at iteration 26: in the 50 trials of
`pnr-19-command-slots.md` no such run came below 400. Runs still in the
static placer's strict legaliser after about 15 minutes were stopped too.

## A separate clock-restart reset (synthesis `d2b155cc3a6f`)

The first version gave the serializers and their ODDRX2F cells a reset of
their own from the sequencer, `lane_phy_rst`, asserted only while the
clocks restart. On all 14 seeds the static placer's estimate for the right
lane clock after placement was 85 to 92 MHz, where `614f5b5757ed` gave 116
to 127, and router2's overuse at iteration 20 averaged 2,538 against 1,565.
The placed netlist of seed 6 (`--no-route --write`) shows why: the right
side's synchronizer flop sat at X30/Y5, beside the sequencer, and drove the
command pads at X126:

```
165 lane_phy_rst_right (30, 5) -> cmd_pad[3]$tr_io$IOL LSR (126, 74)
126 lane_phy_rst_right (30, 5) -> cmd_pad[2]$tr_io$IOL LSR (126, 35)
113 lane_phy_rst_right (30, 5) -> g_cmd[3].serializer.reset_TRELLIS_FF_Q LSR (93, 55)
```

(Manhattan distance in tiles, driver and sink locations.) The reset was
taken out. Each serializer now resets its ODDRX2F from its own reset, two
lane cycles later, and `DRAIN` puts both in reset before the clocks stop.

## Seeds of the final netlists

| Netlist | Seeds placed | Legaliser stalls | Overuse at iteration 20, mean (range) | Lowest overuse | Routed |
| --- | --- | --- | --- | --- | --- |
| `614f5b5757ed` (`97c8750`, `pnr-19`) | 12 | 1 | 1,565 (785 to 2,408) | 0 on seeds 7, 12 | 2 |
| `dd78b205e076` (`fcdfa70`, `pnr-19`) | 39 | 6 | 1,813 (1,257 to 2,398) | 0 on seed 32 | 1 |
| `d2b155cc3a6f` (with `lane_phy_rst`) | 20 | 6 | 2,538 (2,077 to 3,167) | 886 | 0 |
| `803731a786f5` (without it) | 14 | 5 | 2,211 (1,708 to 2,744) | 691 | 0 |
| `0b35e3c1212d` (and the sequencer's state starting in `HOLD`) | 43 | 4 | 2,033 (1,359 to 2,681) | 0 on seed 41 | 1 (seed 41) |

The last change gives the sequencer's state an initial value for the
four-state run, yet Yosys's mapping of unrelated logic (the counter bank's
LUTs, for example) differs between `803731a786f5` and `0b35e3c1212d`, so
every netlist is a new draw for the placer. The failing runs reach their
lowest overuse at iterations 26 to 61 and rise again, as in every trial
since `pnr-14`.

## Seed 41

Seed 41 of `0b35e3c1212d` placed to a wire length of 546,569, had 2,672 /
804 / 154 overused wires at iterations 16 / 26 / 50, and router2 finished
at iteration 169 after 1,010 s. `flow/pnr_report.py` found every check
met, and the bitstream packed:

| Clock (target MHz) | Seed 41 |
| --- | --- |
| lane, left / right (120) | 131.4 / 131.3 |
| core (80) | 81.7 |
| system (125) | 140.5 |
| RGMII receive 0 / 1 (125) | 169.5 / 154.4 |
| core to lanes (bound 16.7 ns) | 3.14 / 2.66 ns |
| core to system (bound 8 ns) | 6.17 ns |

```
| core_clk | 12.500 | 61045 | 0 | 1 | 12.24 | 12.24 |
  12.24 ns to core.g_side[0].splitter.s1_head_TRELLIS_FF_Q.DI
     6.55  core.g_lane[1].buffer.head_counted_LUT4_C_Z[1]
```

The worst core path, and the only endpoint within 0.5 ns of its period,
runs from the left splitter engine's pick through two buffers' head bits
into `s1_head`. The command frame crossing is `cmd_frame[82]` into
`g_cmd[1].serializer.sending`, 3.14 ns against 16.7. Seed 41 is the
committed seed. Seeds 44 to 49 were being placed when it finished; 44 to
46 were stopped and made the release's other seeds, before any of them had
routed, and 47 to 49 were stopped to give the release the cores. After
the release, seeds 50 to 61 were tried as well, and none routed: seed 58
came down to 9 overused wires at iteration 205, stayed between 17 and 42
until iteration 391 and was stopped there, and seed 50 stayed in the strict
legaliser.

## router2's sharing weight

router2's cost for a wire that several nets share grows by
`currCongWeightMult` every iteration, with no cap below 10^9, while the
history cost grows by one for each iteration in which the wire was
overused. With 1.3 the sharing weight passes 10^5 at about iteration 47,
with 1.1 at about iteration 128, and on seed 9 of `0b35e3c1212d` the
overuse turned up near those points with both factors: with 1.3 from 277
at iteration 53, with 1.1 from 7 at iteration 118 to 371 at 189. The
explanation tried was that past such a weight the history no longer
steers the nets. Later versions of VTR's router cap their present-congestion
factor (`--max_pres_fac`, 1,000 by default; VPR 8.1 as installed has no
such option) because an uncapped factor made the router rip up connections
excessively near the end of routing. router2 has no cap setting, but a
factor of 1.05 would keep the weight below 10^4 until about iteration 200.

| Trial (`0b35e3c1212d`) | Seeds | Overuse at iteration 16 / 26 / 50 | Lowest (iteration) | Result |
| --- | --- | --- | --- | --- |
| margin 8, factor 1.3 | 9 | 2,812 / 971 / 303 | 277 (53) | rising, stopped |
| margin 12, factor 1.3 | 3, 7, 9, 13, 15 to 18 | seed 9: 2,788 / 952 / 346 | 280 (61) on seed 9 | all rising, stopped |
| margin 8, factor 1.1 | 3, 7, 9, 13 | seed 9: 3,181 / 1,172 / 197 | 7 (118) on seed 9 | all rising, stopped |
| margin 8, factor 1.05 | 1 to 4, 6, 7, 9 to 14 | seed 3: 3,367 / 925 / 162 | 31 (151) on seed 3, 51 (106) on seed 9 | all rising, stopped |

A margin of 12 tiles made no difference, as 16 made none on an earlier
netlist (`pnr-16-router-margin.md`). With 1.05 most runs turned up at
iterations 32 to 46, with the sharing weight below 10, and then rose faster
(to 5,300 to 6,400 overused wires by iteration 65); only seeds 3 and 9 came
down to 31 and 51 before they turned at iterations 151 and 106. So the turn
does not follow the sharing weight alone, and the explanation above does
not hold. A candidate that does not depend on the weight is router2's box
growth (a net's box widens by one tile every third iteration in which the
net is still overused, without limit). It was not tested, because nextpnr
0.11.1 has no setting for it. The flow keeps
the factor of 1.3.

## Where the overuse sits

Seed 9 with factor 1.3 and `--router2-heatmap`: at iteration 53 (277
overused wires) the congestion map's largest totals lie in rows 64 to 79
between columns 16 and 55, with a smaller share in columns 104 to 111, and
by iteration 80 they spread over rows 56 to 79, columns 16 to 47. That is
beside the upper left lane box, where the band of block RAM row 70, the
left splitter engine's block RAMs and the receivers of lanes 7 to 13 meet,
the same spot as in `pnr-15-routability.md`.

![Placement of seed 9 of 0b35e3c1212d](pnr-20-placed-seed9.png)

## Not done

The cause of the legaliser stalls was not looked for. No floorplan change
was tried for the spot above. The run records the trials' own figures;
the release run (`release-13.md`) places seed 41 again from a fresh
clone.
