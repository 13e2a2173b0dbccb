# Routability of the final netlist: core reset copies, the lane register read, wide LUTs, floorplan rules and router options

The final RTL (`ae5d9f3`, unchanged in function up to `689b7cc`) routed on
no seed in `release-07.md` and `pnr-14-final-netlist.md`. This record
looks for the cause with netlist variants, each placed and routed by
nextpnr-ecp5 0.11.1 with the flow's options (`--placer static --router
router2`, the committed floorplan unless noted) on up to four seeds, side
by side on 15 cores. Each variant was synthesized from a clean export of
its commit with `make synth`; the trials ran nextpnr directly with the
flow's command line, a time limit of 100 or 110 minutes instead of 80,
and no bitstream.

## The static placer's wire length as a forecast

The static placer ends with a refinement whose last line gives the total
wire length of the placement (`wirelen = N` before "Running router2").
In the trials of `pnr-14-final-netlist.md`, whose logs gave these
figures, it separated routed from diverged placements:

| Netlist | Seeds | Wire length after placement | Routed |
| --- | --- | --- | --- |
| `800e084` (trial T of `pnr-14-final-netlist.md`) | 1, 2 / 3, 4 | 518.6k, 522.2k / 524.5k, 522.5k | 1, 2 / none |
| `af816b2` (trial U) | 1 to 4 | about 530k | none |
| `ae5d9f3` (trial W, final) | 1 to 4 | 541.6k to 551.0k | none |

Below about 522k a seed routed, above it none did. The figure is read
25 minutes into a run, where router2's outcome comes after 60 to 110.

## One change at a time

Each variant below is the final RTL with one group of its last changes
reverted (the variants of `a4f37b7`), placed on seeds 1 and 3:

| Variant | Reverted | Wire length, seeds 1 / 3 |
| --- | --- | --- |
| W | nothing | 549.9k / 551.0k |
| Vr | core reset copies and their floorplan rules (`a0c4b0c`, `63c98c7`) | 525.6k / 537.4k |
| Vs | splitter status copy and side lane select (`2b787ba`, `bb37627`) | 550.3k / - |
| Vl | command serializer position copies, receiver beat offset (`ee1e4c4`, `02bb5a1`, `f677c76`) | 553.5k / 546.9k |
| Vy | packetizer read enable, counter pick tree, responder select copy | 550.6k / 547.2k |
| Vyr | Vy and the responder, register, MDIO, clock monitor and activity fixes of `af816b2` | 552.9k / - |
| Vm | merger's lowest matched lane and hit requester ahead (`fd64fc6`, `ca47514`) | 583.7k / 562.6k |

Only the reset copies' revert moved the wire length, by 12k to 25k. The
copies' own nets account for about 4k of it (half-perimeter sums of
1,934 for the `core_copies` nets and 1,764 for the buffers' copies, read
from the placements of W and Vr); the rest is in the placement of the units
that they drive (counters about +7k, buffers +5k, the event FIFO +3k,
splitters +2.7k).

## Without the reset copies (A)

Netlist A is `689b7cc` with `a0c4b0c` and `63c98c7` reverted, 40,557 LUT4s
and 43,993 flip-flops. It placed as Vr did and router2 diverged on all four seeds:

| Seed | Wire length | Overused wires at iteration 16 / 26 / 50 | Lowest | Last |
| --- | --- | --- | --- | --- |
| 1 | 525.6k | 1799 / 953 / 1444 | 678 at 33 | 4491 at 61, stopped |
| 2 | 540.3k | 2063 / 1180 / 5837 | 1105 at 32 | 6474 at 51, stopped |
| 3 | 537.4k | 2080 / 1057 / 3777 | 849 at 30 | 5640 at 53, stopped |
| 4 | 534.4k | 1887 / 779 / 1011 | 644 at 30 | 2889 at 60, stopped |

The core reset then has 7,855 loads again: 7,239 flip-flop LSR pins, 589
LUT inputs and 24 clock enables, over both splitter sides (1,022 each),
the merger (669), the decoder pairs (108 each), the hand-overs and
buffers (98 a lane), the command encoders (140 each) and the counters.

## Where router2 fails

On A's seed 1 placement, router2's congestion maps (`--router2-heatmap`)
over iterations 40 to 60, when the overuse turned back up, put 48% of
all overuse (5,098 of 10,668) in the tiles of columns 24 to 39 and rows 40 to 63,
the same spot as in `pnr-14-final-netlist.md`. By net:

```
A seed 1, router2 iterations 40 to 60, overuse by net
  1237  11.6% core.g_side[].read.choice
  1092  10.2% core.watermark[]
   873   8.2% core.g_pair[].decoder.engine
   640   6.0% core.merge.g_side[].lanes
   376   3.5% core.g_side[].splitter.status_word[]
   348   3.3% core.g_lane[].buffer.assembled[]
   348   3.3% core.words_held[]
   299   2.8% core.g_side[].splitter.chosen
```

The side read's lane choice and the watermark bus, the two largest, both
end in the side read: each side brings 101 bits of every one of its 14
lanes' register fields (status, lock losses, watermark, words held, most
held, slot status, enable) to one AND-OR.

## The lane register read (B, E)

B takes A and forms each lane's 32-bit register word beside the lane,
registered, on a kept copy of the field select for each lane, then
chooses the lane on 32 bits (448 word and 98 select flip-flops a side more
than A). E forms the same word unregistered, on seven select flip-flops of
each lane that decode the lane and the field together, ORs the side's 14
words and registers the result twice, so that the read keeps its five
cycles (98 select and 64 word flip-flops a side). Both pass
`check-core_regs`, `check-core_top_read`, `check-core_read_select` and
`check-register_map`.

B's placement never left the static placer's strict legaliser: on all
four seeds it had made no progress after 40 minutes. B's synthesis has
124 `L6MUX21` cells against A's 22, 97 of them in one splitter that the
change does not touch, so B was synthesized again with `-nowidelut` (Bnw,
no `PFUMX` or `L6MUX21` at all): it too made no progress on any of four
seeds for 17 minutes, where A synthesized the same way (Anw), started
at the same time, had left the legaliser within about a minute, so the
wide multiplexers were not the cause. Which cell the legaliser could
not place was not found.

E legalised on all four seeds, and so did F, the same read on `689b7cc`
with the reset copies kept. E placed within A's range (529.6k to 545.5k
against 525.6k to 540.3k) and F above W's (561.1k to 567.4k against
541.6k to 551.0k), and router2 did far worse on both: about five times A's overuse at iteration
16, rising again from iteration 12 to 14:

| Netlist | Seed | Wire length | Overused wires at iteration 16 | Last |
| --- | --- | --- | --- | --- |
| E | 1 | 545.5k | 10523 | 12042 at 20, stopped |
| E | 2 | 537.2k | 9992 | 12004 at 20, stopped |
| E | 3 | 529.6k | 9113 | 9915 at 19, stopped |
| E | 4 | 535.5k | 11402 | 12320 at 19, stopped |
| F | 1 | 562.3k | - | 15295 at 15, stopped |
| F | 2 | 564.8k | 11396 | 14530 at 21, stopped |
| F | 3 | 561.1k | 12243 | 13369 at 18, stopped |
| F | 4 | 567.4k | 13716 | 15736 at 18, stopped |

So the narrower read makes the congestion worse, not better. A plausible
cause, not shown here, is that each lane's unregistered word now has to
reach the side's first register in the cycle after its selects, so the
timing-driven placer draws every lane's field logic towards that register,
into the spot that was already congested. Neither form of the read was kept.

## Wide LUTs (Anw)

A synthesized with `-abc9 -nowidelut` has 40,709 LUT4s and no `PFUMX` or
`L6MUX21` (3,541 and 22 in A). It placed to 537.0k to 543.3k, 3k to 15k
above A on the same seeds, and its overuse at iteration 16 and 26 was
above A's on every seed (2,373 to 3,480 and 1,749 to 2,284), so it was
stopped at iteration 24 to 31.

## Floorplan rules

Without the rule that keeps each group of the merger's side stage in its
lanes' band (AF1), without the rule that keeps each buffer in its band
(AF2), and without both (AF3), A placed longer on every seed (AF1 532.7k
and 531.5k, AF2 556.6k and 570.4k, AF3 579.2k on seeds 1 and 4), and
AF1's overuse at iteration 16 was three times A's (6,245 and 5,030). W
without the group rule (WF1) placed to 547.1k and 548.1k. The band rules
stay.

## Router options on a fixed placement

The placement of A's seeds 1 and 4 was written once (`--no-route
--write`) and routed again from the file (`--no-pack --no-place`):

| Seed | Router options | Overused wires at iteration 16 / 26 / 50 | Lowest | Last |
| --- | --- | --- | --- | --- |
| 1 | default, with `--router2-heatmap` | 1338 / 510 / 226 | 226 at 50 | 1463 at 87, stopped |
| 1 | `--no-tmdriv` | 1519 / 665 / 361 | 341 at 49 | 1985 at 78, stopped |
| 1 | `--router2-alt-weights` | 7943 / 5479 / 3244 | 1885 at 89 | 1985 at 93, stopped |
| 1 | `--no-tmdriv --router2-alt-weights` | 7375 / 5309 / 3005 | 1630 at 105 | 1630 at 105, stopped |
| 4 | default | 1487 / 497 / 125 | 13 at 178 | 885 at 288, stopped |
| 4 | `--no-tmdriv` | 1526 / 435 / 122 | 74 at 76 | 2451 at 146, stopped |

Router2 without timing weights (`--no-tmdriv` on the routing run only)
turned back up as the default did. The alternate weights fell steadily
but slowly, as in `pnr-14-final-netlist.md`. Seed 4 with the default
options came to 13 overused wires at iteration 178 and rose again to 885
by iteration 288.

## Other probes

- The heap placer with `--placer-heap-beta 0.75` (at most 75% of a bin's
  sites taken) stopped on seeds 1 and 4 with "Unable to find legal
  placement for cell 'core.merge.refresh_next_LUT4_Z_7'" after 10,001
  attempts.
- A core reset carried on a global clock network through a `DCCA`
  instantiated in the RTL: in a small test design with one clock,
  nextpnr routed the reset on global 1 to the flip-flops' LSR pins, with a
  net delay of 0.0 ns in its timing model. With eight clocks, as in the
  image (core, both lane clocks, system, both RGMII receive clocks, the
  bunch-crossing clock and the 90-degree system clock), the reset net was
  left with no wires at all, nextpnr printed no message and exited with
  status 0, while the eight clocks took globals 0 to 7. In the nextpnr
  source read (`ecp5/globals.cc` of the YosysHQ repository, a version not
  matched to 0.11.1), a global that drives fabric pins may only take one
  of globals 0 to 7, and a clock net takes the lowest free global. The
  image therefore does not use it. Because the timing report and the
  post-route dump gave every sink of the unrouted net a delay of 0, the
  post-route script `flow/pnr_net_delays.py` now fails a run in which a
  net with sinks has no routed wire, and `check-pnr-net-delays` runs the
  test design both ways (`tests/cases/unrouted/global_reset.v`): routed
  with one clock, caught with eight. The check has not yet run on a
  routed full design, since none routed.

## Placement and log excerpts

![A, seed 1: placed cells per tile, darker for more](pnr-15-routability.png)

A, seed 4, selected lines of `pnr.log` (utilisation, the placer's last line, router2's iterations):

```
Info: 	              DP16KD:     193/    208    92%
Info: 	          TRELLIS_FF:   43623/  83640    52%
Info: 	        TRELLIS_COMB:   59464/  83640    71%
Info:   at iteration #42: temp = 0.000000, timing cost = 2647, wirelen = 534352
Info: Running router2...
Info:     iter=1 wires=1170102 overused=83836 overuse=100408 archfail=NA
Info:     iter=16 wires=1274279 overused=1887 overuse=1888 archfail=NA
Info:     iter=26 wires=1282675 overused=779 overuse=779 archfail=NA
Info:     iter=30 wires=1284808 overused=644 overuse=644 archfail=NA
Info:     iter=40 wires=1290502 overused=785 overuse=785 archfail=NA
Info:     iter=50 wires=1296957 overused=1011 overuse=1011 archfail=NA
Info:     iter=55 wires=1301796 overused=1540 overuse=1547 archfail=NA
Info:     iter=60 wires=1309799 overused=2889 overuse=2904 archfail=NA
```

## Not checked

The wire length forecast is an observation over the placements listed
here, not a rule of the tools. The heat maps were read on one seed of
one netlist. No variant of this record went through `make release`, and
none of the trials packed a bitstream. The cost of the reset copies in
the placement was measured as wire length, not explained in the placer.
