# Strict legaliser and routability trials on the smaller netlists

After the release run on `00363db` (`release-01.md`) we looked for the
cause of the static placer's stalls and then placed the size-reduced
netlists of `synth-06-size-reduction.md`. Every trial used the flow's
nextpnr command (`--placer static --router router2`) with
`--timing-allow-fail` and `--router2-heatmap`, and a copy of
`flow/floorplan.py` with the variants below. Several trials ran side by
side with other jobs, so their durations are only rough. Trials were
stopped once router2's congestion had turned up for several iterations.

Congestion below is the total of router2's congestion heatmap at an
iteration, which is about twice its count of overused wires (10,087 against
5,033 overused wires at iteration 10 of one run, 4,526 against 2,257 at
iteration 26).

## The legaliser does not give up

The static placer's analytical stage ignores placement regions. Its strict
legaliser then searches for a free site in a square around each cell's
analytical position that grows by one tile every few tries, tests each
candidate against the cell's region, and has no limit on the search. A
region without room for its cells therefore makes it run forever instead
of failing. The first trial shows it: with the bands moved clear of the
pad boxes (columns 31 to 62 and 64 to 96), a band's 16 buffer block RAMs
meet only 15 block RAM sites, and the legaliser of the block RAM step
("Strict legalising 338 cells") did not finish in 25 minutes.

That is not the only cause. A census of the packed netlist of `00363db`
found no carry chain, LUT RAM or LUT and flip-flop pair whose cells fall
into regions that do not overlap, and the stalls below also happen with
floorplans that constrain few cells. We did not find the rest of the cause.

## Trials

Netlists, all `make check-pack` figures:

| Netlist | Logic cells | Flip-flops |
| --- | --- | --- |
| `00363db` | 63,121 (75.5%) | 40,649 |
| `aed2cea` (lane receiver, merger and command path reduced) | 58,626 (70.1%) | 40,739 |
| `aed2cea` with the register changes of a separate branch | 58,255 | 40,312 |
| `aed2cea` with the splitter changes of a separate branch | 56,854 | 40,361 |
| `aed2cea` with both, from earlier heads of those branches | 56,175 | 39,902 |

Floorplans: "full" is `flow/floorplan.py`; "RAM bands" keeps the pad boxes,
the system box and the event FIFO box, but holds only the buffers' block
RAMs in the bands and leaves the merger's side stages unconstrained;
"groups in halves" puts the merger's tree groups into their halves instead
of their bands.

| Netlist | Floorplan | Seed | Placement | Congestion at iteration 10 | Lowest (iteration) | At the stop (iteration) |
| --- | --- | --- | --- | --- | --- | --- |
| `00363db` | bands clear of the pad boxes | 1 | block RAM legaliser not finished | | | |
| `00363db` | bands of 17 rows | 1 | logic legaliser not finished in 33 min | | | |
| `00363db` | groups in halves | 1 | placed | 10,839 | 4,473 (22) | 15,642 (38) |
| `00363db` | RAM bands | 1 | placed | 10,087 | 4,526 (26) | 5,829 (30) |
| `00363db` | RAM bands | 2 | placed | 8,863 | 2,544 (25) | 6,378 (40) |
| `00363db` | RAM bands | 4 | placed | 11,677 | 3,264 (29) | 8,425 (44) |
| `00363db` | RAM bands, `--router2-alt-weights` | 1 | placed | 26,805 | 10,319 (41) | 10,541 (43) |
| both branches | full | 1 | placed | 20,698 | 20,698 (10) | 22,514 (15) |
| both branches | full | 4 | placed | 23,112 | 22,888 (11) | 27,506 (16) |
| both branches | RAM bands | 1 | placed | 20,464 | 19,693 (12) | 20,586 (14) |
| both branches | groups in halves | 1 | placed | 27,715 | 27,642 (9) | 32,173 (14) |
| `aed2cea` | full | 1 | placed | 11,324 | 4,455 (22) | 29,138 (46) |
| `aed2cea` | full | 4 | placed | 11,128 | 5,434 (21) | 20,044 (43) |
| `aed2cea` | full | 2 | placed | | | stopped at iteration 3 |
| `aed2cea` | full | 3 | not placed in 15 min, stopped | | | |
| `aed2cea` | full, `--no-tmdriv` | 1 | placed | 7,577 | 4,444 (19) | 23,757 (40) |
| `aed2cea` | RAM bands | 1 | placed | 17,801 | 16,302 (13) | 27,288 (25) |
| `aed2cea` | full, HeAP placer | 1 | first of its analytical iterations took 166 s, stopped | | | |
| `aed2cea` | full, decoder pairs in their lanes' pad boxes | 1, 4 | logic legaliser not finished in 20 min | | | |
| `aed2cea` | full, splitter engine block RAMs in rows 70 and 82 | 2 | placed | 9,273 | 3,151 (19) | 11,135 (44) |
| `aed2cea` | full, splitter engine block RAMs in rows 70 and 82 | 4 | placed | 9,660 | 2,989 (23) | 16,600 (49) |
| with the splitter changes | full | 4 | logic legaliser not finished in 25 min | | | |
| with the splitter changes | RAM bands | 1 | logic legaliser not finished in 25 min | | | |
| with the register changes | full | 4 | refinement not finished in 30 min | | | |
| with the register changes | full | 1 | placed | | 20,529 (6) | stopped at iteration 6 |
| with the register changes | RAM bands | 1 | placed | 13,295 | 11,129 (14) | 18,282 (27) |

So the smaller netlist of `aed2cea` places with the full floorplan on
seeds 1, 2 and 4, where `00363db` placed on seed 4 only, and its routing
falls to about the same lowest congestion as the best floorplan on
`00363db` before it turns up. The splitter changes made the legaliser
stall with two floorplans, and the netlist with both branches placed but
routed twice as badly, so neither branch was merged. Which part of those
changes is the cause was not found.

## Where the congestion sits

At the lowest point of `aed2cea`, seed 1, full floorplan (iteration 24),
the congestion lies in two areas beside the upper lane boxes, columns 16 to
47 and 80 to 111, rows 48 to 83 (`pnr-08-congestion-seed1.png`, placed
cells in red, congestion in blue). By net the largest shares are the
splitter engines' port and lane buses (`splitter.g_port`, `next_watermark`,
`s1_bundle`, `status_word`, `pick`, `candidate`; about 1,300 of 4,797) and
the decoder engines (271), while the merger's side stages, which led on
`00363db` (998 of 4,550 with RAM bands), fall to 254. The buffers and
merger groups in their bands no longer make the hot spot; the side engines
of the splitter and the decoder pairs, which the floorplan leaves free, do.

```
aed2cea seed 1 full, iteration 24 (congestion by net, grouped):
    317 core.g_side[].splitter.g_port[]
    271 core.g_pair[].decoder.engine
    254 core.merge.g_side[].lanes
    190 core.watermark[]
    176 core.g_side[].splitter.next_watermark
```

Placement estimates of `aed2cea`, seed 4, full floorplan: lane clocks
109.6 and 109.9 MHz, core 67.6, system 97.4 MHz.

## The splitter engines' block RAMs

Since `d661766` each splitter engine reads its port, field, status and
fragment rows from 14 block RAMs. With 193 of the 208 block RAMs in use the
placer scatters them over every free site, so the engines' wide read buses
cross the die. Keeping each side's 14 engine RAMs in the two lower block
RAM rows of its half (`engine_left` and `engine_right`, rows 65 to 87,
where the bands leave 22 sites a half) lowered the lowest congestion from
4,455 to 2,989 and moved the hot spot onto the decoder engines, which now
hold 583 of 2,981 units, in columns 16 to 31 and 96 to 111, rows 60 to 83.
Routing still turned up after iteration 23. This region is now in
`flow/floorplan.py` (`2e1e857`). Boxing the decoder pairs with their
lanes' receivers stalled the legaliser on both seeds tried.

```
aed2cea seed 4, engine RAM rows, iteration 23 (congestion by net, grouped):
    583 core.g_pair[].decoder.engine
    273 core.watermark[]
    192 core.g_side[].splitter.g_port[]
    162 core.g_side[].splitter.status_word[]
    161 core.merge.g_side[].lanes
```

Placement estimates with the engine RAM rows, seeds 2 and 4: lane clocks
95.9 / 103.3 and 95.6 / 92.4 MHz, core 64.0 and 64.3, system 105.7 and
121.3 MHz.

## Not done

- No trial routed, so there is no routed figure for any of these netlists.
- The legaliser's stalls were observed, not explained, except for the
  region over capacity.
- The decoder engines, the next hot spot, were not moved apart in a way
  that places.
