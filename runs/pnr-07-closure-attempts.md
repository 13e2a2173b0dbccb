# Attempts on the failing clocks of the full design

`pnr-06-routed.md` left four fabric clocks short of their targets on seed 4
of `24afe4d`: the lane clocks at 115.4 and 118.0 MHz against 120, the core
clock at 71.0 against 80 and the system clock at 79.7 against 125. Each
clock's worst path had a cause of its own, so the fixes below were made
separately and each was placed and routed on seed 4 of the full design.
None of them has given a routed figure yet. Runs on a single change used
the flow's options of the time (`--placer static --router router2
--timing-allow-fail`), and the run of the merged design used the flow
without `--timing-allow-fail`. Placement estimates are nextpnr's figures
after placement, listed as lane left / right, core and system in MHz.

## Core clock: each group's own copies of the candidate and operands

The worst core path ran from the central `rejoin_check` register, which
picks the watermark operand, to the watermark compares of the groups, and
crossed between the groups' bands in one cycle (14.09 ns, 11.96 ns of it
routing). A second watermark compare in every lane was tried first and did
not route (`pnr-06-routed.md`, "Attempts on the failing paths").

In `582177e` each of the eight groups of the side stages registers its own
copy of the candidate, the operand source, the rejoin hold and the close
strobe a cycle after `candidate_q`, so no operand crosses the bands inside
the compare's cycle. The copies are kept by `(* keep *)` on their
`always_ff` blocks, and `check-core_merger_copies` counts them after
synthesis (536 group copy flops in the full netlist). Out of context the
merger met 107 MHz on both seeds (`ooc-core.md`). In `eebcc7b`, which is not
merged, the groups take one 33-bit operand bus formed in the centre
instead of 65 wires and a multiplexer each, to give back some of the
routing.

`make pnr` (seed 4) and `make pnr SEED=3` on each commit, stopped by hand
after router2's overuse had turned back up:

| Commit | Seed | Placement estimate | Overused wires, lowest (iteration) | Last (iteration) |
| --- | --- | --- | --- | --- |
| `24afe4d` (`pnr-06-routed.md`) | 4 | 118.9 / 98.6, 62.1, 79.2 | 0 (194), routed | |
| `582177e` | 4 | 95.6 / 98.8, 61.7, 98.1 | 218 (35) | 8,200 (79) |
| `582177e` | 3 | 97.3 / 93.7, 61.7, 89.9 | 271 (45) | 8,641 (75) |
| `eebcc7b` | 4 | 94.8 / 90.3, 65.0, 82.4 | 778 (32) | 4,177 (50) |
| `eebcc7b` | 3 | 92.6 / 92.1, 65.9, 80.5 | 329 (39) | 2,214 (66) |

```
582177e seed 4: Info:     iter=79 wires=1285079 overused=8200 overuse=8313 archfail=NA
eebcc7b seed 4: Info:     iter=32 wires=1249842 overused=778 overuse=779 archfail=NA
eebcc7b seed 4: Info:     iter=50 wires=1273114 overused=4177 overuse=4207 archfail=NA
```

The copies raised the core clock's placement estimate from 62.1 to 65.0 MHz
on seed 4 with the bus, but on `24afe4d` the same seed's overuse fell
steadily to 7 wires by iteration 84 and routed at iteration 194, while here
every run turned back up after iteration 32 to 45. The copies cost the
routability that the group blocks and bands of `pnr-06-routed.md` had won.

To find where the overuse sits, seed 4 of `eebcc7b` was repeated with
`run_trial.sh` (the flow's command with `--router2-heatmap`), which matched
the `make pnr` run iteration for iteration. At iteration 32, 883 of the
1,557 congestion units of the heatmap lie at columns 41 to 63 and rows 40
to 70, the inner ends of the left side's bands at rows 46 and 70 next to
the centre. By net, the side stages carry 418 of 1,560 units:

| Nets | Overuse units |
| --- | --- |
| groups' `in_tag` | 100 |
| groups' `hit_part` | 55 |
| `candidate_copy` / `operand_copy` | 28 / 24 |
| buffers' `head_gap_end` | 137 |
| buffers' `assembled` words | 94 |
| `watermark` | 75 |
| operand bus `core.merge.operand` | 42 |

`match`, `group_q`, `header_part` and `lower` follow with less. So the
copies and the bus add to the spot that was already the tightest rather
than making a new one. No routed core clock figure exists with the copies.

## System clock: registered write decode, reset copies, system box

The worst system path was the responder's register write, whose strobe and
address decode reached the destination register's clock enables in five
hops, 11.00 ns of routing. With the decode registered alone
(`pnr-06-routed.md`) the limit moved to `monitor.sys_rst` into the event
FIFO's read pointer (12.19 ns, 9.73 ns routing), and apart from the event
FIFO the system side had no region.

Three changes were made. `sys_regs` registers the address, data and write
decode in the cycle the access is taken, one strobe flop per register
(`6d67799` to `36e64a2`, which met 167 MHz alone again, `ooc-sysrx.md`).
`sys_rst` drives 12 registered copies, one for each unit, so each copy can
sit beside its loads. Yosys's `opt_merge` merges flops with the same input
even when the net carries `keep`, so `(* keep *)` is put on the `always_ff`
block of each copy, where `read_slang` puts it on the flop cell. The netlist
of `36e64a2` (`make synth`) holds all 12:

| Copy | Loads |
| --- | --- |
| `system.registers_rst` | 412 |
| `system.events_rst` | 97 |
| `monitor_rst` | 65 |
| `system.datagrams_rst` | 46 |
| `system.responder_rst` | 38 |
| `system.g_transmit[0].rst`, `[1].rst` | 33, 34 |
| `system.activity_rst` | 22 |
| `system.g_receive[0].read_rst`, `[1].read_rst` | 18, 18 |
| `system.bridge_rst` | 16 |
| `port0_tx_rst`, `port1_tx_rst` | 5, 5 |

The third change is a `system` box in the floorplan, rows 1 to 21 between
the lane boxes, under the system side's pins.

All runs on seed 4 with the netlist of `36e64a2` unless stated (40,250
LUT4, 5,258 CCU2C, 38,883 flip-flops, 1,297 LUT RAMs, 165 block RAMs):

| Floorplan | Command | Outcome | Placement estimate |
| --- | --- | --- | --- |
| system box holding its block RAMs in row 22 (`6d67799`, its own netlist) | `run_trial.sh` | strict legaliser still running after 21 minutes, stopped | none |
| system box with the clock monitor, sequencer reset and RGMII flops (`36e64a2`) | `make pnr` | refinement made no progress after iteration 10 for 25 minutes, stopped | none |
| system box, logic cells of `sys_top` only (`4c995f7`) | `run_trial.sh` | router2 fell to 1 overused wire at iteration 139, then rose to 1,009 by iteration 319, stopped | 101.2 / 92.3, 59.5, 121.2 |
| main's floorplan, no system box | `run_trial.sh` | router2 fell to 123 overused wires at iteration 43, then rose to 4,185 by iteration 94, stopped | 96.7 / 98.0, 62.2, 109.6 |

```
4c995f7 floorplan: Info: Max frequency for clock                  '$glbnet$sys_clk': 121.24 MHz (FAIL at 125.00 MHz)
4c995f7 floorplan: Info:     iter=139 wires=1242887 overused=1 overuse=1 archfail=NA
4c995f7 floorplan: Info:     iter=319 wires=1256137 overused=1009 overuse=1011 archfail=NA
main's floorplan:  Info: Max frequency for clock                  '$glbnet$sys_clk': 109.59 MHz (FAIL at 125.00 MHz)
```

With main's floorplan the RTL of `36e64a2` gives the system clock a
placement estimate of 109.6 MHz on seed 4, against 79.2 on `24afe4d`, and
the system box takes it to 121.2 MHz. With the box, the 18 wires still overused at
iteration 233 sat in the core's right half (columns 73 to 94, rows 56 to
80), not in the system side. The strict legaliser stalled when the box
also held the system side's block RAMs, and the refinement stalled when it
held the clock monitor, the sequencer's reset and the RGMII fabric flops,
so `4c995f7` leaves all of these to the placer. No routed system clock
figure exists, so its worst routed path after these changes is not known.

## Lane clocks: the sweep path

Both lane clocks were limited inside one receiver on the synchronous reset
of `sweep_rivals`, whose LSR net was six LUT levels from `bits_last` and the
run-count RAM read, with 7 ns of routing in the pad box. `3ca2d42` registers
each beat's "any" and "several" flags before the sweep totals, which leaves
two LUT levels in front of that pin (`ooc-lane.md`). `make lane-ooc
LANE_SEEDS="1 2" LANE_OOC_UNITS=lane_rx` gives 177.3 / 180.0 MHz on
`991110c` and 189.6 / 191.2 MHz on `279ada0`, which also holds the probe
interval, against 160 MHz.

`make pnr` on `279ada0` (seed 4) synthesized the design, and the static
placer then printed "Strict legalising 61959 cells..." and nothing more for
about 50 minutes. The run was stopped 67 minutes after nextpnr started. The
machine was running eight to ten other nextpnr jobs at the time, and main's
run on `24afe4d` had taken 17 minutes in all. The routed lane clocks after
this fix are therefore not measured.

## Strict legaliser on the merged design

The changes above, with the merger copies of `582177e` but not the
operand bus, were merged with the splitter engine's block RAMs
(`synth-05-unit-sizes.md`), the probe interval and the hand-over's release
spacing on `5bc97a1`, whose floorplan holds the system box with the clock
monitor, sequencer and RGMII flops of `36e64a2`. The merged design packs to
62,483 of 83,640 logic cells (74.7%), 40,393 flip-flops, 1,095 LUT RAMs and
193 block RAMs (`check-pack`, synthesis `2115a943f9c7`).

`make pnr-seeds` on `5bc97a1` ran seeds 1 to 4 side by side. Every seed
reached "Strict legalising 63341 cells..." about eight minutes after it
started and had printed nothing more 30 minutes later, when the runs were
stopped. The seeds record lists all four as not routed.

```
pnr-2115a943f9c7-7550c50c0f6e-seed4/pnr.log: Info: overlap: COMB=10.9%, FF=2.6%, RAM=0.0%, MUL=0.0%
pnr-2115a943f9c7-7550c50c0f6e-seed4/pnr.log: Info: Strict legalising 63341 cells...
```

Trials of the same netlist on seed 4 with `run_trial.sh` and a reduced
floorplan, and trials of the netlist of `bd4ec45` (the merged RTL with the
register map's probe interval row; synthesis `b706835f61a1`), each started
side by side with others. The pad boxes hold the receivers and command
serializers; "groups" are the merger's tree groups in their bands,
"buffers" the fragment buffers in theirs, "halves" the rest of the side
stages.

| Netlist | Floorplan | Strict legaliser | Router2 |
| --- | --- | --- | --- |
| `5bc97a1` | pad boxes only | finished in about 4 minutes | 14,489 overused wires at iteration 10, 17,490 at 15, stopped |
| `5bc97a1` | none | finished in about 4 minutes | 9,804 at iteration 11, 10,551 at 16, stopped |
| `5bc97a1` | everything but the receivers' pad boxes | not finished after 10 minutes | |
| `5bc97a1` | everything but the system box | not finished after 18 minutes | |
| `5bc97a1` | pad boxes, buffers, system box | not finished after 8 minutes | |
| `5bc97a1` | pad boxes, system box, halves, event FIFO box | not finished after 8 minutes | |
| `5bc97a1` | the whole floorplan, HeAP placer | no output from its analytical placer after 16 minutes | |
| `bd4ec45` | the whole floorplan, seeds 1 and 4 | not finished after 40 minutes | |
| `bd4ec45` | pad boxes, buffers, groups | not finished after 7 minutes | |
| `bd4ec45` | pad boxes, buffers | not finished after 6 minutes | |
| `bd4ec45` | pad boxes, groups | finished | 3,189 at iteration 35, 9,643 at 43, stopped |
| `bd4ec45` | pad boxes, system box, event FIFO box | finished | 8,634 at iteration 13, 10,729 at 19, stopped |
| `bd4ec45` | the whole floorplan with only the buffers' block RAMs in the bands | not finished after 7 minutes | |
| `bd4ec45` | the whole floorplan without the buffers | not finished after 6 minutes | |
| `bd4ec45` | pad boxes, groups, system box, event FIFO box | not finished after 7 minutes | |
| `00363db` | pad boxes, groups | not finished after 31 minutes | |
| `00363db` | pad boxes, groups, HeAP placer | no output from its analytical placer after 12 minutes | |

On `bd4ec45` the legaliser finished with the pad boxes alone, with the
groups or with the system and event FIFO boxes added to them, and with no
floorplan, and stalled with the groups and both boxes together and with
every floorplan that held the buffers or the halves. On the final netlist
of `00363db` it stalled with the pad boxes and groups as well, so no
reduced floorplan is known to place the final design. No region is
over its capacity for any cell type (a pre-place census on `bd4ec45`: the
fullest is the system box at 5,305 of 9,880 logic cells), so the stall is
not a plain lack of room. The legaliser searches for a site in a square
around the analytical placer's position that grows by one tile every ten
tries, so a cell whose solver position lies far outside its region costs
thousands of tries, which fits a run that slows down rather than one that
fails. That was not shown. The placements that did legalise routed worse
than the floorplan of `24afe4d`, so none of them was committed.

The release run on `0a7e345` (stopped once the merger's hit service
changed) and the release run on `00363db` used the whole floorplan.
On `0a7e345` all four seeds were still in the strict legaliser when
the run was stopped, about 40 minutes after they started. On `00363db` every seed
was stopped at the 80-minute limit: seeds 1 to 3 in the strict legaliser,
and seed 4, which placed, in router2 after its overuse fell to 5,935 wires
at iteration 14 and rose to 26,060 by iteration 34 (`release-01.md`).

## Not done

- No clock has a routed figure after these changes, and none of the fixes
  is shown to close its clock in the full design.
- The strict legaliser's stall on the merged design is not explained. The
  trials above were made on seed 4 only, and their durations were read
  while the runs were in progress, not from the logs.
- The merger copies cost routability, and the first thing to try is one
  copy per side instead of per group, which was not done.
- The whole system side alone misses 167 MHz on the packetizer's read
  strobe into the event FIFO (`ooc-sysrx.md`), which is not yet fixed.
