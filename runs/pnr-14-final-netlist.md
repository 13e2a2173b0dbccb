# Routability of the final netlist, and the fixes of the last failing paths

The fixes below take on every path that limited the routed trials of
`runs/pnr-13-endpoint-slack.md`. Each was timed alone out of context
before it went into the full design; the unit run records give the
figures. The full design was then tried in single nextpnr 0.11.1 runs with
the committed flow's options and floorplan plus `--timing-allow-fail`, a
run stopped when router2's overused wires rose again for tens of
iterations or after 110 minutes.

## Fixes

| Unit | Change | Commits | Record |
| --- | --- | --- | --- |
| reset sequencer, core | one kept copy of the core reset's last flop for each group of loads (76): each lane's buffer (in its band) and hand-over, each decoder pair, each splitter side, the merger, the command encoders, the centre and the system side's core half | `a0c4b0c`, `63c98c7` | `doc/clocks_resets.rst` |
| splitter | each status port copies its RAM row into a register beside the RAM, and the lanes load watermark and lane up from the copy a cycle later | `2b787ba` | `ooc-lanecore.md` |
| lane register read | each side decodes its own lane select from the address | `bb37627` | |
| merger | each side stage registers its lowest matched lane with hits, the hit requester's credit and count compare decided a cycle ahead | `fd64fc6`, `ca47514` | `ooc-core.md` |
| packetizer, system registers, responder | the packetizer's part of the FIFO read enable decided ahead, the counter pick as a tree, a kept copy of the port select for the own-address registers | `bfba5d9`, `026e2cc`, `3c820b6` | `ooc-sysrx.md`, `ooc-systx.md` |
| command serializer, lane receiver | a kept copy of the position for each codeword, the beat offset encoded from registered qualify flags | `ee1e4c4`, `02bb5a1`, `f677c76` | |

The reset copies replace one flop whose net reached 7,824 sinks over the
whole die (9.04 ns into the hand-overs on trial T seed 1). The status copy
moves a cycle of latency in front of the watermark and lane up flags. Both
only ever lag the lane's own state, so the merger can close a tag at most
one core cycle later and never earlier; the side testbench checks every
load against the lane's last write-back.

## Router2 and the final netlist

No trial of the final netlist routed. Router2's overused wires fell to a
few hundred or a few thousand and rose again on every seed tried:

| Trial | Netlist | Floorplan | Seeds | Overused wires at iterations 16 / 26 | Result |
| --- | --- | --- | --- | --- | --- |
| T | `800e084` | committed | 1 to 4 | 834 to 1,243 / 166 to 398 | 1, 2 routed; 3, 4 diverged |
| U | `af816b2` | committed | 1 to 6 | 2,502 to 3,259 / 2,363 to 3,894 | all diverged |
| Ud | `af816b2` | decoder pairs in their lanes' pad box | 1 to 4 | 1,556 to 3,425 / 797 to 4,338 | all diverged |
| V1 | `af816b2` | as Ud, side reads in boxes beside the lane boxes | 1, 3 | 4,328, 4,812 / 5,946, 8,074 | diverged |
| V2, V3 | `af816b2` | as Ud and V1, the merger's centre in a box | 1, 3 | | the strict legaliser made no progress for 45 minutes |
| T1 | T with the responder of `af816b2` | committed | 1, 2 | 2,418, 1,460 / 1,747, 650 | stopped at iteration 31 and 56 |
| T2 | `af816b2` with T's responder | committed | 1, 2 | 1,679, 1,822 / 654, 659 | stopped at iteration 37 and 34 |
| W | `ae5d9f3` (final) | committed | 1 to 7 | 2,085 to 3,060 / 957 to 3,042 | all diverged; seed 6 reached 13 wires at iteration 211, then rose; seed 8 stayed in the strict legaliser |
| Wd | `ae5d9f3` | decoder pairs in their lanes' pad box | 1 to 4 | 2,574 to 4,010 / 1,744 to 5,959 | all diverged |
| Wa | `ae5d9f3` | committed, `--router2-alt-weights` | 1 to 4 | see below | see below |

Between T and U the overuse at iteration 26 rose about tenfold on every
seed, although U differs from T only in the system side's logic in its
box at the top of the die (95 flip-flops and 8 logic cells more). Neither
half of the change alone (T1, T2) brought it back to T's level, so no
single cause was found. On every netlist the hot spot is the same: the
left half between columns 16 and 40 and rows 40 to 68, on the band of the
second block RAM row, where the merger's side stage groups, the buffers'
assembled words, the side read's lane fields, the watermark bus and the
decoder engines cross:

```
W-s4 iterations 24 to 28, overuse by net
   3005  9.5% core.merge.g_side[].lanes
   2715  8.6% core.g_pair[].decoder.engine
   2599  8.2% core.watermark[]
   1759  5.6% core.g_side[].read.choice
   1728  5.5% core.words_held[]
   1375  4.4% core.g_side[].splitter.status_word[]
```

Keeping the decoder pairs in their lanes' pad boxes made them compact (90%
of a pair's cells within 17 columns and 26 rows, against up to 60 rows
before) and lowered the overuse of `af816b2` on three seeds of four, but
not of the final netlist. Boxing the side reads away from the lane boxes
made it worse, and boxing the merger's centre stopped the strict
legaliser.

![Trial W, seed 1: placed cells per tile, darker for more](pnr-14-final-netlist.png)

## Router2's alternate weights

With `--router2-alt-weights` router2 did not turn back up on the final
netlist, but it did not converge either. `make pnr-seeds` with that option
on seeds 1 to 4 (the same netlist and floorplan) was stopped after about
50 minutes, under heavy load from other runs:

| Seed | Overused wires at iterations 26 / 100 / 200 / 300 | Last |
| --- | --- | --- |
| 1 | 5,738 / 2,281 / 1,371 / 1,222 | 934 at iteration 359 |
| 2 | 6,546 / 3,511 / 2,450 / | 2,493 at iteration 246 |
| 3 | 6,320 / 2,804 / 2,008 / 1,771 | 1,491 at iteration 318 |
| 4 | 6,666 / 3,203 / 1,712 / | 1,927 at iteration 271 |

The overuse fell more slowly with every hundred iterations (seed 1: by
40% from iteration 100 to 200, by 11% from 200 to 300). Judged from that
trend, not from a run to the end, none would have finished within the
flow's 80-minute limit, so the option was not taken into the flow.

## Not checked

No trial of the final netlist routed, so none of this record's fixes has a
routed figure, and whether they shorten the paths they were made for is
not known. The status copy's extra cycle was argued safe from the
watermark's rules and tested in the unit and top-level testbenches, but
has had no separate design review. The trials ran side by side with the
release run and with one another on 15 cores, so their run times are not
comparable with earlier records.
