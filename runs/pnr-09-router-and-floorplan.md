# Router settings and floorplan trials on the final RTL

Beside the release run on `22aa27f` (`release-03.md`) we tried four changes
on its netlist: slower growth of router2's present-congestion cost, the
splitter engines' memories in distributed RAM, regions for the decoder
pairs, and buffer bands kept out of the upper pad boxes. None routed, and
none lowered the congestion below that of the release run's own
placements. Every trial used the flow's nextpnr command (`--placer static
--router router2`, `constraints/daq_top.lpf`, a copy of `flow/floorplan.py`
with the variant) with `--timing-allow-fail` and `--router2-heatmap`, and
was stopped by hand once router2's overuse had risen for many iterations.
Up to fourteen nextpnr and simulation jobs shared the machine's fifteen
cores, so no duration here is a measurement.

## router2's present-congestion growth

router2 multiplies the cost of a shared wire by a weight that starts at 0.5
and is multiplied by `router2/currCongWeightMult` (2.0) every iteration, up
to 1e9 from about iteration 31. PathFinder routers usually grow it by about
1.3 a pass, so that the history cost of a contested wire builds up before
the present cost dominates. nextpnr-ecp5 0.11.1 has no command-line option
for this setting, but it reads the settings of the netlist's top module, so
each trial ran on a copy of the synthesized netlist with the setting added
there. The placements are those of the release run: seed 4's placement
picture is byte for byte the release run's, and iteration 1 has the same
overuse (83,066 wires on seed 4, 82,670 on seed 1); from iteration 2 on the
figures differ, which shows the setting was read.

| Growth per iteration | Seed | Overused wires at iteration 10 | Lowest (iteration) | Last (iteration) |
| --- | --- | --- | --- | --- |
| 2.0 (release run) | 1 | 3,388 | 550 (29) | 32,860 (85) |
| 2.0 (release run) | 4 | 3,540 | 462 (33) | 24,454 (88) |
| 1.5 | 1 | 4,375 | 440 (39) | 8,957 (77) |
| 1.5 | 4 | 4,571 | 318 (44) | 8,411 (87) |
| 1.3 | 1 | 4,950 | 222 (41) | 7,676 (94) |
| 1.3 | 4 | 5,035 | 330 (49) | 7,869 (93) |
| 1.2 | 1 | 5,607 | 235 (46) | 7,381 (95) |
| 1.2 | 4 | 5,527 | 393 (38) | 6,204 (86) |

A slower growth lowers the low point by up to a half and slows the rise
after it, but every run turns back up between iterations 38 and 49, where
the weight is still far from its limit (0.5 x 1.2^45 is about 1,800). The
rise is therefore not the weight's saturation. router2 also widens a
net's search box by one tile on each side every third time the net fails,
so the nets that keep failing in one hot spot get ever longer detours; the
total wire use grows with the overuse in every run (1.25 to 1.37 million
wires on seed 1 of the release run), which fits that, but we did not show
it. A placement whose hot spot starts near zero overused wires is still
needed: on `24afe4d`, which routed, the overuse stayed between 1 and 15
wires for a hundred iterations before it cleared (`pnr-06-routed.md`).

## Where the congestion stays

At the low point of the 1.3 trial on seed 4 (iteration 48, 330 overused
wires) the overuse sits in the upper left pad box and the bands around it,
columns 8 to 39, rows 56 to 87, where the seven receivers of lanes 7 to 13,
the buffers and merger groups of lanes 4 to 11 (bands of rows 70 and 82)
and the splitter engine's fourteen block RAMs meet; the right side has the
same spot, smaller. By net, the decoder engines lead, then the splitter's
port logic:

```
m13 seed 4, iteration 48 (congestion by net, grouped):
    129 core.g_pair[].decoder.engine     (messages 52, lane_taps 18)
     87 core.g_side[].splitter.g_port[]
     30 core.g_side[].splitter.caught_word[]
     26 core.watermark[]
     25 core.merge.g_side[].lanes
     23 core.lane_request_word[]
```

![Seed 4 placement (placed cells per tile in red) with router2's overuse at iteration 48 of the 1.3 trial in blue](pnr-09-congestion-seed4.png)

## Floorplans and the distributed engine memories

| Netlist | Floorplan | Seed | Placement | Overused wires at iteration 10 | Lowest (iteration) |
| --- | --- | --- | --- | --- | --- |
| `22aa27f` | `flow/floorplan.py` (release run) | 1 / 4 | placed | 3,388 / 3,540 | 550 (29) / 462 (33) |
| `22aa27f` | `flow/floorplan.py` (release run) | 2 / 3 | logic legaliser not finished in 80 min | | |
| engine memories distributed | `flow/floorplan.py` | 1, 2, 4 | logic legaliser not finished in 18 min, stopped | | |
| engine memories distributed | without the engine RAM rule | 2 / 4 | placed | 4,196 / 4,621 | 2,239 (21) / 2,932 (17) |
| `22aa27f` | decoder pairs in 16-column bands beside the pad boxes | 1 / 2 | placed | 4,841 / 4,981 | 2,593 (18) / 2,703 (20) |
| `22aa27f` | decoder pairs in 16-column bands beside the pad boxes | 3, 4 | stopped in the refinement once seeds 1 and 2 had routed 20 iterations | | |
| `22aa27f` | bands of rows 70 and 82 kept 19 columns clear of the pad edge | 4 | placed | 3,663 | 1,319 (24) |
| `22aa27f` | bands of rows 70 and 82 kept 19 columns clear of the pad edge | 1, 2 | logic legaliser not finished in 12 min, stopped | | |
| `22aa27f` | HeAP placer (`--placer heap`), `flow/floorplan.py` | 1 | first legalisation not finished in 45 min, stopped | | |

- Engine memories distributed: the four `ram_style` attributes of
  `lane_splitter.sv` set to `"distributed"`, as before `d661766`. Synthesis:
  165 block RAMs instead of 193, 1,291 LUT RAMs instead of 1,073, 41,585
  flip-flops instead of 40,739, 40,218 LUT4 instead of 40,357. With the
  engine RAM rule of the floorplan, which then holds the LUT RAMs in the
  engine rows, the legaliser stalled on all three seeds; without it the
  netlist placed and routed to four to six times the release run's lowest
  overuse.
- Decoder regions: the congestion moved from the decoder engines to the
  watermarks (634), the merger's side stages (507) and the splitter's status
  words (355) in the same rows, and the total at the low point was five
  times the release run's.
- Narrower bands: the low point was three times the release run's.

So each change either stalls the legaliser or moves the congestion within
the upper rows of each half, where the receivers of lanes 7 to 13, the
buffers of lanes 4 to 11 and the engine RAMs share the space beside the
block RAM rows 70 and 82. Those two rows have 52 block RAM sites a half,
of which the floorplan gives 46 to the buffers of lanes 4 to 11 (32) and the
engine (14). Rows 22 and 46 hold the event FIFO (32), the system side (8)
and the buffers of lanes 0 to 3, 12 and 13 (48 for both halves), 88 of
their 104 sites before the syndrome tables and the merger's RAM, so they
have no room for the 28 engine RAMs; with 193 of 208 block RAMs in use the
device has 15 free sites in all.

## Not done

- No trial routed, so there is no routed figure on the final RTL.
- The cause of the legaliser stalls on seeds 2 and 3 and on the narrower
  bands was not found.
- The rise after the low point was not traced to its cause in router2.
- A trial without the system box, as on `24afe4d`, stayed in the logic
  legaliser on seeds 1 and 4 for 35 minutes and was stopped, so it gives
  no congestion figure.
