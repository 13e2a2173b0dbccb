# Router2's search margin, the core reset without copies and a narrower lane read: every clock met on seed 8

The final RTL with the core reset copies (`689b7cc`, trial W of
`pnr-15-routability.md`) and without them (netlist A there, `689b7cc` with
`a0c4b0c` and `63c98c7` reverted) routed on no seed. This record tries
router2's own parameters on both netlists, then more seeds of A. Every
trial ran nextpnr-ecp5 0.11.1 directly with the flow's command line
(`--placer static --router router2`, the committed floorplan), a time limit
of 150 minutes and no bitstream, side by side on 15 cores.

## Router2's bounding box margin

router2 reads its parameters from nextpnr's settings, which have no
command-line option but are read from the top module's `settings` in the
JSON netlist (router2's source, `Router2Cfg`). It searches each net inside
the net's bounding box and a margin, 3 tiles by default, and widens the box
by one tile only every third iteration in which the net is still overused.
Router2's congestion by wire type on W (iteration 34 of the route-only run
below) is in the general routing (`H02`, `V06`, `V02`, `H06`, then `H00`,
`H01`, `V01`), not in the pins of the slices, so the nets through the hot
spot of `pnr-15-routability.md` are short of channels, not of inputs.

Route-only runs start from a placement written with `--no-route --write`
(seeds 1 and 4 of A from `pnr-15-routability.md`, seed 4 of W placed anew)
and have a setting added to the written netlist. Such a run packs nothing,
so nextpnr does not derive the frequencies of the PLL outputs and only the
four pin clocks are constrained: router2 is not timing-driven on the lane,
core and system clocks, and these runs only compare settings with each
other.

| Run | Netlist, seed | Setting | Overused wires at iteration 16 / 26 / 50 | Lowest | Last |
| --- | --- | --- | --- | --- | --- |
| RA-s4-def (`pnr-15`) | A, 4 | none | 1487 / 497 / 125 | 13 at 178 | 885 at 288 |
| RA-s4-m8 | A, 4 | margin 8 | 1240 / 345 / 71 | 12 at 135 | 2979 at 343 |
| RA-s4-m8h | A, 4 | margin 8, congestion maps written | 1189 / 274 / 54 | 0 at 117 | routed |
| RA-s1-m8 | A, 1 | margin 8 | 1047 / 320 / 110 | 23 at 109 | 4617 at 202 |
| RA-s1-m16 | A, 1 | margin 16 | 1051 / 292 / 126 | 30 at 103 | 116 at 277 |
| RA-s1-h2m8 | A, 1 | margin 8, history weight 2.0 | 1034 / 268 / 83 | 19 at 143 | 495 at 315 |
| RW-s4-m8h | W, 4 | margin 8, congestion maps written | 2238 / 1161 / 3507 | 1121 at 34 | 11794 at 60 |

RA-s4-m8 and RA-s4-m8h differ only in the congestion maps, which router2
writes after each iteration without reading them back; the two runs parted
near the end, which shows how little separates a placement that routes
from one that does not. The runs that were still going were stopped.

Full runs, placement and routing, with the margin of 8 tiles added to the
synthesized netlist (the settings that `flow/pnr_settings.py` now adds),
against the same netlists and seeds without it (W from
`pnr-14-final-netlist.md`, A from `pnr-15-routability.md`):

| Trial | Seed | Wire length after placement | Overused wires at iteration 16 / 26 / 50 | Lowest | Last |
| --- | --- | --- | --- | --- | --- |
| Wm8 | 1 | 549,901 | 1504 / 490 / 201 | 162 at 60 | 5057 at 99, stopped |
| Wm8 | 2 | 550,839 | 2250 / 1196 / 7444 | 1147 at 24 | 8376 at 51, stopped |
| Wm8 | 3 | 551,050 | 1814 / 744 / 347 | 256 at 56 | 5841 at 89, stopped |
| Wm8 | 4 | 547,146 | 2363 / 1393 / 4994 | 1337 at 29 | 8504 at 54, stopped |
| Wh2m8 (history weight 2.0) | 1, 2 | 549,901, 550,839 | 1599 / 546 / 721, 3085 / 2163 / - | 331 at 37, 2131 at 24 | stopped |
| Am8 | 1 | 525,623 | 1283 / 413 / 269 (A: 1799 / 953 / 1444) | 222 at 48 | 921 at 75, stopped |
| Am8 | 2 | 540,300 | 1994 / 920 / 2770 (A: 2063 / 1180 / 5837) | 825 at 31 | 2770 at 50, stopped |
| Am8 | 3 | 537,404 | 1566 / 465 / 293 (A: 2080 / 1057 / 3777) | 258 at 46 | 1295 at 72, stopped |
| Am8 | 4 | 534,352 | 1557 / 485 / 147 (A: 1887 / 779 / 1011) | 63 at 119 | 430 at 162, stopped |

W's overuse at iteration 26 was 957 to 3,042 on seeds 1 to 7 without the
margin (`pnr-14-final-netlist.md`) and 490 to 1,393 with it; A's fell from
779 to 1,180 to 413 to 920 on the same four seeds. The margin lowers the
overuse on every seed of both netlists, but none of these eight runs
finished: router2 still turned back up.

## More seeds of A with the margin

Seeds 5 to 12 of A were placed with the margin. Five of them ended the
placement at 531k or more and were stopped after placement or in routing's
first iterations, since none of seeds 1 to 4 (525.6k to 540.3k) had routed
and the least of them came nearest:

| Seed | Wire length after placement | Overused wires at iteration 16 / 26 / 50 | Result |
| --- | --- | --- | --- |
| 5 | 531,872 | - | stopped in routing's first iterations |
| 6 | 529,264 | 1018 / 229 / 49 | **routed**, 0 at iteration 188, router2 21.5 minutes |
| 7 | 545,584 | - | stopped in routing's first iterations |
| 8 | 525,596 | 1087 / 236 / 40 | **routed**, 0 at iteration 198, router2 20.2 minutes |
| 9 | 534,308 | - | stopped in routing's first iterations |
| 10 | 531,300 | - | stopped in routing's first iterations |
| 11 | 537,791 | - | stopped in routing's first iterations |
| 12 | 529,655 | 1491 / 485 / 320 | 275 at 48, 2319 at 69, stopped |

The wire length no longer separates the outcomes: 525.6k and 529.3k
routed, 525.6k (seed 1) and 529.7k (seed 12) did not.

### Timing of the two routed placements

nextpnr's figures after routing, and the failing endpoints of the core
and system clocks from `flow/endpoint_slack.py` on the routed net delays
(margin 0.5 ns); `flow/pnr_report.py --hold` finds no hold violation in
either log:

| Clock (target MHz) | Seed 6 | Seed 8 |
| --- | --- | --- |
| lane, left (120) | 133.85 | 127.31 |
| lane, right (120) | 132.86 | 134.28 |
| core (80) | **75.39**, 12 failing endpoints | **68.81**, 2 failing endpoints |
| system (125) | **120.18**, 1 failing endpoint | 134.90 |
| RGMII receive 0 / 1 (125) | 159.36 / 130.77 | 153.19 / 131.94 |

```
Am8 seed 8, nextpnr log
Info:     iter=198 wires=1274530 overused=0 overuse=0 archfail=0
Info: Router2 time 1210.50s
Info: Critical path report for clock '$glbnet$core_clk' (posedge -> posedge):
Info:   clk-to-q  4.26  4.26 Source core.g_lane[7].buffer.group[0].memory.0.0.DOB4
Info:    routing  10.20  14.47 Net core.g_lane[7].buffer.assembled[4] (10,46) -> (44,48)
Info:                          Sink core.g_lane[7].buffer.fifo_word.0.1$RAMW_SLICE.C1
Info: 4.26 ns logic, 10.27 ns routing
ERROR: Max frequency for clock                 '$glbnet$core_clk': 68.81 MHz (FAIL at 80.00 MHz)
Info: Max frequency for clock                  '$glbnet$sys_clk': 134.90 MHz (PASS at 125.00 MHz)
```

On seed 8 the core clock's worst path is a fragment buffer's block RAM,
read without its output register, into the LUT RAM that holds the fetched
words (14.53 ns, 10.20 of it on one net from column 10 to column 44); the
endpoint list, which does not time LUT RAM write ports, adds the merger's
`drop_hits` and `drop_single` (13.77 and 13.21 ns, from `word_held` through
`serve_lanes`). On seed 6 the worst endpoints are the single core reset net
(9.22 to 9.34 ns on the net alone, into the splitters, hand-overs and
buffers) and a buffer's `head_valid` into its `words_held` enables (13.26
ns). The core reset net has 7,855 sinks; its routed delay reaches 10.16 ns
on seed 6 and 8.23 ns on seed 8.

## The flow on seed 8 of A

`make pnr` (seed 8, `PNR_TIME_LIMIT=150m`) on a clean export of `4cde5c6`,
with the synthesis copied from the trials' build (the same synthesis key,
`ac684e411f68`), placed and routed exactly as trial Am8 seed 8: the same
wire length at every refinement step, 0 overused wires at iteration 198,
the same clock figures. The target fails, as it must, and packs no
bitstream:

```
make pnr, seed 8 (run-draft.md)
| core_clk | `$glbnet$core_clk` | 80.0 | 68.8 (missed) | -2.03 |
| lane_clk_left | `$glbnet$lane_clk_left` | 120.0 | 127.3 | 0.48 |
| lane_clk_right | `$glbnet$lane_clk_right` | 120.0 | 134.3 | 0.89 |
| rx_clk0 | `$glbnet$rgmii0_rxc$TRELLIS_IO_IN` | 125.0 | 153.2 | 1.47 |
| rx_clk1 | `$glbnet$rgmii1_rxc$TRELLIS_IO_IN` | 125.0 | 131.9 | 0.42 |
| sys_clk | `$glbnet$sys_clk` | 125.0 | 134.9 | 0.59 |
Hold: no violation in the report after routing.
Forwarded clock skew, right minus left: 0.000 ns against 0.5 ns for the routed share.
| core_clk | sys_clk | 8.26 | 7.15 | 3.36 on `lane_enable[20]` | `g_lane[20].receiver.enable_TRELLIS_FF_Q` | `all_locked_sync_TRELLIS_FF_Q_1` |
Result: FAILED, nextpnr exited with status 1; core_clk at 68.8 MHz against 80.0; core_clk to sys_clk at 8.26 ns above its 8.0 ns bound
```

The core-to-system pair's largest routed delay, the only figure nextpnr
gives for a clock pair, is on the LED synchronizer `all_locked_sync`
(8.26 ns from lane 20's enable flop), which the clock and reset plan leaves
without a bound; the report compares the pair's largest delay with the
bound of the pair's holding-register crossings and so fails the run on it.
Those holding-register paths were not read against their bound on this
seed.

## The narrower lane register read (AN)

`3d2b150` lets each side's `side_read` pick the register offset after the
lane and send 32 bits to `core_regs` instead of the lane's 101 field bits,
in the same five cycles: on W's placement the two sides' 202 `side_chosen`
nets had 7.7k of wire length, 38 tiles each. Netlist AN is A with this
change (synthesis `06b90ff65697`), placed and routed with the margin on
seeds 1, 2, 4, 6, 8 and 12:

| Seed | Wire length after placement | Overused wires at iteration 16 / 26 / 50 | Result |
| --- | --- | --- | --- |
| 1 | 525,888 | 1139 / 287 / 54 | **routed**, 0 at iteration 155, router2 20.1 minutes |
| 2 | 527,355 | 903 / 164 / 26 | **routed**, 0 at iteration 88, router2 14.6 minutes |
| 4 | 532,348 | 1749 / 690 / 2675 | 634 at 28, 3993 at 56, stopped |
| 6 | 534,433 | 1751 / 861 / 5048 | 860 at 29, 5345 at 51, stopped |
| 8 | 536,970 | 1260 / 314 / 38 | **routed**, 0 at iteration 133, router2 20.4 minutes |
| 12 | 524,196 | 1957 / 1178 / - | 1143 at 24, 2014 at 36, stopped |

| Clock (target MHz) | Seed 1 | Seed 2 | Seed 8 |
| --- | --- | --- | --- |
| lane, left (120) | 133.80 | 126.36 | 125.25 |
| lane, right (120) | **109.59**, 2 failing endpoints | 138.27 | 141.86 |
| core (80) | **66.64**, 87 failing endpoints | **74.27**, 24 failing endpoints | 81.12 |
| system (125) | **124.49**, 7 failing endpoints | 134.63 | 130.91 |
| RGMII receive 0 / 1 (125) | 182.15 / 168.44 | 160.28 / 161.21 | 145.86 / 160.28 |

Seed 8 meets every clock: nextpnr ends with no error, and the endpoint
list has no failing endpoint (core clock worst 12.33 ns against 12.5, three
within 0.5 ns; system clock 7.64 ns against 8). `flow/pnr_report.py` on
the trial's folder finds no hold violation, the forwarded clocks at 0.250
ns on each side with no skew, and every clock pair with a bound within it
(core to system 6.70 ns against 8); it fails the folder only because a
trial packs no bitstream. `flow/pnr_report.py --hold` finds no hold
violation in the logs of seeds 1 and 2 either.

```
AN seed 8, nextpnr log and endpoint list
Info:     iter=133 wires=1277839 overused=0 overuse=0 archfail=0
Info: Max frequency for clock                 '$glbnet$core_clk': 81.12 MHz (PASS at 80.00 MHz)
Info: Max frequency for clock                  '$glbnet$sys_clk': 130.91 MHz (PASS at 125.00 MHz)
| lane_clk_left | 8.332 | 9665 | 0 | 2 | 7.98 | 7.98 |
| lane_clk_right | 8.332 | 9665 | 0 | 0 | 6.98 | 7.05 |
| core_clk | 12.500 | 61059 | 0 | 3 | 12.33 | 12.33 |
| sys_clk | 8.000 | 9976 | 0 | 1 | 7.64 | 7.64 |
| rgmii0_rxc | 8.000 | 338 | 0 | 0 | 6.86 | 6.86 |
| rgmii1_rxc | 8.000 | 338 | 0 | 0 | 6.24 | 6.24 |
1 warning, 0 errors
```

`make pnr` on the committed seed 8 (`PNR_TIME_LIMIT=150m`), on a clean
export of a commit whose RTL, flow, constraints and tests are those of
`3d2b150`, into an empty build folder, placed and routed exactly as the
trial (the same wire length at each refinement step, 0 overused wires at
iteration 133 with the same wire count), met every check of the report
and packed the bitstream:

```
make pnr, seed 8 (run-draft.md)
| core_clk | `$glbnet$core_clk` | 80.0 | 81.1 | 0.17 |
| lane_clk_left | `$glbnet$lane_clk_left` | 120.0 | 125.2 | 0.35 |
| lane_clk_right | `$glbnet$lane_clk_right` | 120.0 | 141.9 | 1.28 |
| rx_clk0 | `$glbnet$rgmii0_rxc$TRELLIS_IO_IN` | 125.0 | 145.9 | 1.14 |
| rx_clk1 | `$glbnet$rgmii1_rxc$TRELLIS_IO_IN` | 125.0 | 160.3 | 1.76 |
| sys_clk | `$glbnet$sys_clk` | 125.0 | 130.9 | 0.36 |
Hold: no violation in the report after routing.
Forwarded clock skew, right minus left: 0.000 ns against 0.5 ns for the routed share.
| core_clk | sys_clk | 6.70 | 8.0 |
Bitstream `daq_top.bit` packed, 1777062 bytes.
Result: every check met
```

On seed 2 the failing core clock endpoints are the single core
reset net again (9.18 to 9.28 ns on the net alone) into the hand-overs'
phase enables and the splitters' port owners, with the counter bank's
`taken` (12.65 ns) and the merger's side stage `side_q` (12.28 ns) behind
them. On seed 1 the splitter's per-lane script steps (13.85 ns), the
decoder engines' lane fields (12.79 ns) and the splitters' port owners
(15.01 ns) fail the core clock, the right side's lane reset copy into a
command serializer's position (9.12 ns) the right lane clock, and the
event FIFO's reset into the datagram counter (8.03 ns) the system clock.

## Floorplan and placer variants on W

| Variant | Seeds | Wire length after placement |
| --- | --- | --- |
| W, the core reset copies left to the placer (no band or event FIFO rule) | 1, 2 | 552,477, 551,935 |
| as above, and each counter half in its half of the die | 1, 2 | 550,707, 548,279 |
| W, each counter half in its half of the die | 1, 2 | 552,478, 555,165 |
| W with `--parallel-refine` | 1 | 549,901 |

None came below W's 547k to 551k, so none was routed. router1 on W seed 1
(`--router router1`) had routed 182,000 arcs with 146,683 still queued
after 33 minutes and took over 600 seconds for each further thousand; it
was stopped.

## Where the wire goes

Half-perimeter wire length by net group on W seed 1's placement (550,273
in all, the figure that the placer prints): the fragment buffers' own nets
58.9k, the splitters' 49.6k, the merger's side stages 43.3k, the decoder
pairs 35.9k, the counter bank 24.9k, the splitters' request words to the
buffers 19.1k (192 nets, each to seven buffers in four bands), the
watermark bus 14.2k, the receivers' run memories 13.9k. Spread over boxes
of 24 by 24 tiles, the wire demand of the hot spot (columns 24 to 47, rows
40 to 63: 45.4k) is no higher than that of its neighbours (42.0k to 47.4k),
so the spot where router2 fails is not one where the placement piles up
more wire than elsewhere.

## Outcome

The margin of 8 tiles is now part of the flow (`flow/pnr_settings.py`,
`check-pnr-settings`), the core reset copies and their floorplan rules are
reverted, the lane register read is the narrower one, and the committed
seed is 8, the first placement of the final RTL on which every clock
meets its target. Seeds 1 and 2 route too but miss the core clock (66.6
and 74.3 MHz), seed 1 also the right lane clock and the system clock;
seeds 4, 6 and 12 did not route. The core clock's worst endpoints on seed
2 are the single core reset net's.

![AN seed 8: placed cells per tile, darker for more](pnr-16-router-margin.png)
