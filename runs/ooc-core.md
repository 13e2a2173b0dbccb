# Merger out of context

The merger with its packer and queues (`merger`, `event_packer`,
`merger_queue`) was synthesized alone with `synth_ecp5 -abc9` and placed and
routed out of context with `--placer static` on seeds 1 to 4 side by side, at
107 MHz, a third above the 80 MHz core clock. `make ooc-merger` repeats the
run and prints the summary lines below.

## Runs

| Run | Change before the run | Fmax, seeds 1 to 4 (MHz) | TRELLIS_COMB | FFs | EBRs | Limiting path |
| --- | --- | --- | --- | --- | --- | --- |
| 1 | first version, two tree levels a cycle | 84.8, 84.5, 85.9, 88.7 | 13,374 | 7,480 | 2 | lane flags through the 28-lane priority encoders into the decision |
| 2 | decision split into side reductions and a choice, one tree level a cycle | 83.9, 86.8, 87.9, 89.7 | 13,178 | 7,586 | 1 | fragment queue put in block RAM, 4.3 ns clock to output, then assembly |
| 3 | queues kept in LUTs, unit queue before the packer, issue pick registered, candidate copied per side | 87.9, 85.9, 88.6, 87.3 | 13,075 | 7,608 | 0 | hit count of the picked lane through a 28-way one-hot multiplexer into the request queue |
| 4 | hits requested from a mask queue the cycle after the pop, count taken from the issue stage | 108.0, 110.8, 109.6, 104.6 | 12,740 | 7,642 | 0 | fragment queue read, no-hits compare and pop into the queue count (seed 4) |
| 5 | no-hits bit carried in the fragment queue | 99.9, 102.9, 99.3, 103.3 | 12,731 | 7,642 | 0 | hit count compare in front of `hit_ready`, and the lane number of the next lane to serve less 14 |
| 6 | gap start compared as well (run in parallel with 5, without its fixes) | 99.9, 104.2, 88.4, 103.9 | 13,738 | 8,566 | 0 | as run 5, plus the quiet flag through the decision into the pop registers (seed 2) |
| 7 | `hit_ready` held until the count matches, per-side 4-bit offsets in the requester and the issue stage | 109.2, 117.9, 110.8, 113.9 | 14,009 | 8,579 | 0 | next lane to serve into its side offset (seeds 1, 4), time-out counter (seeds 2, 3) |
| 8 | late hits dropped in the requester, permission to act registered | 118.6, 116.7, 117.2, 116.7 | 14,018 | 8,579 | 0 | next lane to serve into its side offset (seed 1) |
| 9 | candidate tree of three four-way stages instead of five two-way ones | 111.3, 116.4, 111.1, 103.6 | 14,869 | 7,985 | 0 | time-out count (seeds 1 to 3), decision into the pop registers (seed 4) |
| 10 | closed tags queue for the issue stage | 111.9, 103.6, 107.5, 110.3 | 15,373 | 7,952 | 0 | side offset of the served lane into its 644 multiplexer inputs (seed 2) |
| 11 | time-out count registered, three copies of each side offset | 107.8, 105.7, 107.2, 107.6 | 15,409 | 7,953 | 0 | decision into the pop registers (seed 2), next lane to serve and its offsets (seeds 1, 3, 4) |
| 12 | each action qualified in a register before the decision, hit words selected by the one-hot `hit_ready` | 111.7, 112.3, 108.3, 111.3 | 14,909 | 7,936 | 0 | issue pick into its lane number (seeds 2, 3), time-out flag into the close flag (seed 4) |
| 13 | header words selected by an AND-OR on the registered issue pick, match and below taken from one subtraction a lane | 112.7, 113.2, 115.5, 106.7 | 14,220 | 7,956 | 0 | issue pick through `index_of` into the lane number (seed 4) |
| 14 | lane number taken from the registered pick a stage later | 114.6, 109.1, 111.6, 123.1 | 14,201 | 7,951 | 0 | decision into the serve queue count (seeds 2, 3) |
| 15 | has-hits flag registered with the head tag, lowest-head guard on gap records | 118.1, 119.4, 126.3, 113.6 | 14,213 | 7,979 | 0 | not read |
| 16 | gap registers in distributed RAM checked one lane a cycle, rejoin check shared with the watermark compare, pairwise tree two levels a cycle, fragment queue in a DP16KD | 113.6, 114.0, 115.1, 117.1 | 10,471 | 4,901 | 1 | `group_q` into `side_q` (seeds 1, 4), fragment queue output through `unit_last` into the event queue count (seed 2), permission to act through a drop into the serve queue count (seed 3) |

Run 1 placed the 28 lane priority encoders (`lowest()` over the match and
gap flags) and the 28-input AND of the ready flags in one cycle with the
action and its fan-out to every lane, about 11.8 ns. We now reduce the lane
flags on each side into registers and choose the action in the next cycle,
with two quiet cycles after each action so that no decision uses flags from
before it. The candidate tree went from two comparison levels a cycle to
one, six cycles from input register to candidate.

In run 2 synthesis had turned the 64-entry fragment queue into a DP16KD,
because its read pointer is a register. The block RAM's 4.26 ns clock to
output then fed the assembly state machine. The queues now carry
`ram_style = "distributed"`, and a four-entry unit queue separates assembly
from the packer.

Run 3 was limited by the hit count of the lane being issued, which came
through a one-hot AND-OR over 28 lanes that synthesis built as an eight-deep
chain of wide multiplexers. The requester no longer needs the count to start.
It asks a popped lane for hits from the cycle after the pop and takes the
count from the issue stage's registered side multiplexer when it arrives.
This also shortened the close-to-close loop with a fragment buffer that
loads its next head only after the popped hits are taken: in the testbench
an event of one single-hit fragment went from 9.9 to 8.0 cycles.

Run 4 met the target on three seeds, but run 5, with one small change, lost
5 to 8 MHz on every seed and showed two more requester paths: the compare of
the hit count against the transfers in front of `hit_ready`, and the
subtraction of 14 from the lane number of the next lane to serve. The seed
spread of a design this full of long nets is wide, so we only trust a run
that meets on all four seeds. `hit_ready` now stays high on the served lane
until its count matches the transfers, which needs no compare in front of
it, and the requester and the issue stage each keep one 4-bit offset a side.
Run 6 went in parallel with run 5 and added the gap start compare, about
1,000 LUT4 positions and 900 flip-flops, which the missing masks need to
match rule 4 exactly. Run 7 met on all four seeds with 2 to 11 MHz to spare.

Run 8 took two more paths seen in run 6 off the table: late fragments no
longer pass through the fragment queue, and the two quiet cycles after an
action are folded into the registered permission to act. It met timing,
but the testbench's burst-shaped events (2.8 header-only fragments an
event) took 8.0 cycles each, 3.60 record bytes a cycle, while
the 500 us burst at 2.8 words an event needs 3.74 to stay under the busy
level. The close-to-close loop was the limit: five tree stages, the lane
compare, the side reduction and the decision, and the issue stage had to
drain before the next action. Runs 9 and 10 shortened it. The tree now
compares four heads at once in each of three stages, and closed tags queue
for the issue stage with their header fields, so a tag can close while the
last one is still being read. The same events now take 7.2 cycles, which is
the packer's own rate, and the packer writes 4.00 bytes a cycle. The four-way
stages cost about 850 LUT4 positions.

Run 11 met by less than 1 MHz on three seeds and missed on the fourth. Each
action is now fully qualified in a register in the cycle before the
decision, which leaves the permission to act as the only term added there,
and the hit words are selected by an AND-OR on the one-hot `hit_ready`
instead of a side offset that fanned out to 644 inputs.

Runs 13 and 14 went after size. The issue stage picked each side's header
word with a 14-way `if` on a 4-bit offset, which synthesis built as a chain
of held multiplexers, about 39 LUT4 a bit in a trial of the same shape. It
now ANDs each lane's word with its bit of the registered one-hot pick and
ORs the 14 results, about 10 LUT4 a bit. The compare of each head tag with
the candidate used an equality and a subtraction side by side. The zero
flag of the subtraction now gives the match, which saves about 490 LUT4.
Run 13 missed by 0.3 MHz on seed 4 on the path that run 12 showed on two
seeds, the issue pick through `index_of` into the lane number, so run 14
encodes the lane number from the registered pick one stage later. Run 14
is the committed design.

Run 12, from `make ooc-merger`:

```
merger-seed1: clk 111.7 MHz against 107 MHz, met; TRELLIS_COMB 14909, TRELLIS_FF 7936, TRELLIS_RAMW 160
merger-seed2: clk 112.3 MHz against 107 MHz, met; TRELLIS_COMB 14909, TRELLIS_FF 7936, TRELLIS_RAMW 160
merger-seed3: clk 108.3 MHz against 107 MHz, met; TRELLIS_COMB 14909, TRELLIS_FF 7936, TRELLIS_RAMW 160
merger-seed4: clk 111.3 MHz against 107 MHz, met; TRELLIS_COMB 14909, TRELLIS_FF 7936, TRELLIS_RAMW 160
```

Synthesis of run 12 gives 6,119 LUT4, 3,412 CCU2C, 838 PFUMX, 7 L6MUX21,
160 TRELLIS_DPR16X4 and 7,936 flip-flops. Seed 3 has only 1.3 MHz to spare.

Run 14, from `make ooc-merger`:

```
merger-seed1: clk 114.6 MHz against 107 MHz, met; TRELLIS_COMB 14201, TRELLIS_FF 7951, TRELLIS_RAMW 160
merger-seed2: clk 109.1 MHz against 107 MHz, met; TRELLIS_COMB 14201, TRELLIS_FF 7951, TRELLIS_RAMW 160
merger-seed3: clk 111.6 MHz against 107 MHz, met; TRELLIS_COMB 14201, TRELLIS_FF 7951, TRELLIS_RAMW 160
merger-seed4: clk 123.1 MHz against 107 MHz, met; TRELLIS_COMB 14201, TRELLIS_FF 7951, TRELLIS_RAMW 160
```

Synthesis of run 14 gives 5,411 LUT4, 3,412 CCU2C, 551 PFUMX, 7 L6MUX21,
160 TRELLIS_DPR16X4 and 7,951 flip-flops.

Run 15 fixes two merger faults that the top-level testbench found. The
decision read each lane's has-hits bit from the frozen header register,
which still shows the previous header for two cycles after the issue stage
frees it, so a lane could be popped with a zero count and its hits were
never fetched. The bit now has its own register next to the head tag (28
flip-flops). Gap records were taken in without the check that no lane shows
a fragment below the candidate. From `make ooc-merger`:

```
merger-seed1: clk 118.1 MHz against 107 MHz, met; TRELLIS_COMB 14213, TRELLIS_FF 7979, TRELLIS_RAMW 160
merger-seed2: clk 119.4 MHz against 107 MHz, met; TRELLIS_COMB 14213, TRELLIS_FF 7979, TRELLIS_RAMW 160
merger-seed3: clk 126.3 MHz against 107 MHz, met; TRELLIS_COMB 14213, TRELLIS_FF 7979, TRELLIS_RAMW 160
merger-seed4: clk 113.6 MHz against 107 MHz, met; TRELLIS_COMB 14213, TRELLIS_FF 7979, TRELLIS_RAMW 160
```

Synthesis of run 15 gives 5,423 LUT4, 3,412 CCU2C, 557 PFUMX, 7 L6MUX21,
160 TRELLIS_DPR16X4 and 7,979 flip-flops. The limiting paths of run 15 were
not read from the logs.

Run 16 (b183323, from the changes of 3566354 on) cut the merger from
14,213 to 10,471 logic cells and from 7,979 to 4,901 flip-flops. The gap
registers were 1,792 flip-flops with two 32-bit compares a lane. They are
now two distributed RAMs with one pair of comparators that visits the lanes
with a gap in force, which costs a few cycles a close only while a gap is in
force. The separate 896-bit gap-end input register went as well, because
`A` comes out of the candidate tree and `B` out of the header word register
when a record is taken in. The rejoin check shares the watermark
comparators, and the tree takes two pairwise levels a cycle again (27
compares instead of 51). That was too slow in run 1, where the decision
paths were longer, and now it limits two seeds at 113.6 and 117.1 MHz. The
fragment queue is back in block RAM. Its 4.3 ns clock to output now limits
seed 2 at 114.0 MHz through the assembly's last flag into the event queue,
which run 2 could not afford before the unit queue separated the assembly
from the packer. The stall timers became 8-bit XNOR shift registers, so a
lane now times out on its 255th tick, within 0.4% below the limit.
Synthesized alone (`synth_ecp5 -abc9`, `stat`):

| | LUT4 | CCU2C | DPR16X4 | DP16KD | FF | Logic cells |
| --- | --- | --- | --- | --- | --- | --- |
| 4ac2ed0 (run 15) | 5,423 | 3,412 | 160 | 0 | 7,979 | 13,207 |
| b183323 (run 16) | 5,939 | 1,641 | 128 | 1 | 4,901 | 9,989 |

Logic cells count LUT4, two per CCU2C and six per DPR16X4. The LUT4 count
of abc9 moves by a few hundred between runs of nearly the same design, so
the LUT4 figures are good to about 300. 67b37bf after it changes only the
input register block's layout and comments.

## Size

The merger is about 3.5 times the requirements' estimate of 4,000 LUTs and
uses no EBR against the 8 estimated. Most of it is the exact 32-bit compare
of every lane against the candidate and the last closed tag: five
subtractors of 32 bits a lane (2,240 CCU2C) for the head tag, watermark,
gap start, gap end and rejoin checks. The tree's 51 comparators and the
33-bit selections behind them come next, then the header and hit
multiplexers of 25 and 46 bits over 28 lanes. Synthesis maps a 14-to-1
multiplexer at about 14 LUT4 a bit here, roughly twice what the slice
structure allows.

`core_regs` first selected the register offset at each lane and then the
lane, so every source bit entered a multiplexer once for each lane and the
28 lane registers of 32 bits held the result. It now selects the lane first,
on the 101 bits of lane fields, with an AND-OR on a one-hot lane decode
registered with the request, and the offset once after the side pick. An
indexed 14-to-1 on the same fields came out larger than before (3,318 LUT4),
and so did an AND-OR on a decode computed in the same cycle (4,897 LUT4).
From `make ooc-core-regs`:

| Version | TRELLIS_COMB | FFs | Fmax, seeds 1 to 4 (MHz) |
| --- | --- | --- | --- |
| offset first, then lane | 3,159 | 1,246 | 151.9, 162.4 (seeds 1 and 2) |
| lane first on a registered one-hot | 2,610 | 551 | 205.8, 196.6, 182.7, 189.5 |
| one-hot selects taken at the request, bus fields used as they hold (6087687 to 4269240) | not recorded | not recorded | 240.6, 239.2, 250.6, 248.2 |
| lane chosen in a first stage beside each side, two side results ORed here (f8eba30) | 726 | 352 | 245.3, 273.2, 244.5, 230.8 |

The 101 field bits of 28 lanes are 2,828 multiplexer inputs, and at the
0.64 LUT4 an input that the AND-OR reaches, the lane select alone is about
1,800 LUT4. Getting below 1,500 needs fewer bits to choose from, not a
different multiplexer.

On `f8eba30` the lane choice moved out of `core_regs` into a `side_read`
stage under each side of `core_top`, which AND-ORs its own 14 lanes and
registers the result, so `core_regs` takes two 101-bit words. The cells
move rather than vanish (1,112 logic cells in each side stage synthesized
alone, with no internal register-to-register path to time out of context),
but router2
no longer finds congestion on the register nets in the full design
(`pnr-05-floorplan.md`). A lane read answers one core cycle later, in five
cycles.

The last row reads every register value through AND-ORs on one-hot selects
decoded at the request, takes the address and write data straight from the
bus (which holds them until the answer) and saturates its counters on the
carry out of their increments. Alone in synthesis (`synth_ecp5 -abc9
-noflatten`, `stat`) the block went from 2,564 LUT4, 18 CCU2C and 551
flip-flops on 4ac2ed0 to 2,505 LUT4, 19 CCU2C and 351 flip-flops on
4269240, 2,600 to 2,543 logic cells. About 1,900 LUT4 of it are still the
lane multiplexer.

The whole `core_top` (28 lane hand-overs, decoders, splitters, buffers and
syndrome tables, the counter bank, merger, registers and four command
encoders) was synthesized once the same way, not placed: 45,158 LUT4, 7,934
CCU2C, 6,081 PFUMX, 860 TRELLIS_DPR16X4, 44,755 flip-flops and 128 DP16KD.
That is well above the requirements' estimates for those units, and the
merger's share of it is about a quarter.

After runs 13 and 14 the 140 lane subtractions of 32 bits (4,480 cells) and
the candidate tree (51 comparators, about 1,600 cells, and its 33-bit
selections) are most of the merger. They can only shrink with narrower
arithmetic, and we found no bound that holds for every register setting. A
head tag can sit in a buffer while the merger is disabled or waits on a
stalled lane for up to the 32-bit stall limit, and a down lane keeps its
watermark for ever, so the distance of a head, watermark or gap bound from
the candidate is limited only by the 2^31 of the modulo compare. Narrowing
needs either a bound in the specification (a maximum stall limit and
disabled time) or saturated far-below and far-above flags from the lane
side, which the lane port does not carry.

## Not checked

Hold time is not in the nextpnr report. The lane ports are unconstrained
inputs in these runs, so the paths from the fragment buffers' outputs into
the merger's input registers and side multiplexers (`hit_word`, `hit_valid`)
are timed only in the full design.

Runs 13 and 14 and the new `core_regs` were placed only out of context, not
in the full design. The one-hot AND-OR selections rely on the issue pick and
the lane decode having at most one bit set, which holds by construction
(`lowest()` and an equality decode) and is not asserted.

## Group copies of the candidate and operands (`582177e`, `eebcc7b`)

The routed full design of `24afe4d` (`pnr-06-routed.md`) was limited in the
core clock by the central `rejoin_check` and the operand it picks, which
crossed between the groups' bands in one cycle. In `582177e` every group of
the side stages registers its own copy of the candidate, the watermark
operand source, the rejoin hold and the close strobe a cycle after
`candidate_q`, and its lanes compare against those copies. Each copy is
written in its own `(* keep *) always_ff`, because `opt_merge` merges
identical flops unless the cell is kept. The closing loop goes from six to
seven cycles, which is the budget of the merger rate. In `eebcc7b` the
groups take their operands from one 33-bit bus formed in the centre
(candidate key, or `closed_next` in the rejoin cycle) instead of 65 wires
and a multiplexer each, and `watermark_stale` goes.

`make ooc-merger OOC_SEEDS="1 2"` on `4acf618` (RTL of `582177e`) and on
`eebcc7b`. The `991110c` row is the same synthesis and nextpnr commands
typed by hand on the merger sources of that commit. LUT4 to logic cells are
from synthesis, and nextpnr packs the three into 10,459, 10,943 and 10,625
`TRELLIS_COMB`.

| Commit | LUT4 | CCU2C | DPR16X4 | FF | Logic cells | Seed 1 (MHz) | Seed 2 (MHz) | Limiting path |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| `991110c` | 5,927 | 1,641 | 128 | 4,901 | 9,977 | 108.8 | 112.6 | `group_q` into `side_q` (seed 1, 4.09 ns logic, 5.10 ns routing), `refresh` into `group_q` (seed 2) |
| `582177e` | 6,301 | 1,696 | 128 | 5,484 | 10,461 | 115.6 | 113.2 | `group_q` into `side_q` (seed 1, 3.99 / 4.66 ns), `in_gap` into `group_q` (seed 2, 3.99 / 4.84 ns) |
| `eebcc7b` | 5,983 | 1,696 | 128 | 5,482 | 10,143 | 103.0 (missed) | 107.4 | `in_tag` into `group_q` (seed 1, 4.16 / 5.55 ns; seed 2, 4.17 / 5.14 ns) |

```
merger-seed1: clk 115.6 MHz against 107 MHz, met; DP16KD 1, TRELLIS_COMB 10943, TRELLIS_FF 5484, TRELLIS_RAMW 128
merger-seed2: clk 113.2 MHz against 107 MHz, met; DP16KD 1, TRELLIS_COMB 10943, TRELLIS_FF 5484, TRELLIS_RAMW 128
merger-seed1: clk 103.0 MHz against 107 MHz, MISSED; DP16KD 1, TRELLIS_COMB 10625, TRELLIS_FF 5482, TRELLIS_RAMW 128
merger-seed2: clk 107.4 MHz against 107 MHz, met; DP16KD 1, TRELLIS_COMB 10625, TRELLIS_FF 5482, TRELLIS_RAMW 128
```

The copies cost 583 flip-flops (8 groups of 33 + 32 + 2, and 35 central)
and about 480 logic cells on `582177e`, most of it the operand multiplexer
in each of the eight groups and the extra key bit in the tree and the
compares. `check-core_merger_copies` counts every copy after synthesis
(264 candidate copy flops, for example), and its planted copy of
`merger_side.sv` without the `(* keep *)` lines fails with "selection
contains 0 elements instead of the asserted 264".

`eebcc7b` misses on seed 1 by 4 MHz on the first level of the candidate
tree, an input register's tag through two 33-bit compares and their
selects into `group_q`. The bus change does not touch that path. It limited
run 16 and `991110c` on seed 2 as well, and its routing share moves by 1 to
2 ns between placements. Splitting the level would add a cycle to the
closing loop, which the merger rate does not allow.

Out of context there are no bands, so these runs cannot show the cross-band
path they were made for. The full-design runs are in
`pnr-07-closure-attempts.md`. Seeds 3 and 4 were not run, and `eebcc7b` is
not merged.

## First-level pair compares registered (`a5507ec`)

On the routed trials of `pnr-11-closure-trials.md` and on release 05 seed 1
the core clock's worst path ran from a group's `in_tag` through both
compares of `lowest_of_four` and their selects into `group_q` (12.71 to
14.51 ns against 12.5, with 3.60 ns of logic in the 14.51 ns of release 05),
and out of context it limited three of the four seeds. `in_tag` drove the first-level compare, the first-level
select and the lane compare against `candidate_copy`. In `a5507ec` each
group compares the keys of its lane pairs on `head_tag` and `head_is_gap`
and registers one bit a pair (`pair_precedes`) beside `in_tag`, which loads
from the same ports every cycle. The first level selects on that bit and
the leaves' valid bits, so one subtraction is left in front of `group_q`.

`make ooc-merger` on `9827cbb` and on `a5507ec`, seeds 1 to 4. LUT4 to FF
are from `stat` after `synth_ecp5 -abc9` of the merger alone, as in the
`ooc-merger` rule.

| Commit | LUT4 | CCU2C | PFUMX | L6MUX21 | FF | TRELLIS_COMB | Fmax, seeds 1 to 4 (MHz) | Limiting path |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| `9827cbb` | 6,645 | 1,692 | 897 | 12 | 5,398 | 11,185 | 115.4, 111.6, 115.6, 115.0 | `in_tag` into `group_q` (seeds 2 to 4, 8.65 to 8.96 ns, 3.87 to 4.05 ns logic), `match` into `first_single` (seed 1) |
| `a5507ec` | 6,480 | 1,692 | 723 | 7 | 5,412 | 11,020 | 116.2, 115.2, 115.5, 113.1 | `group_q` into `side_q` (seeds 1 and 4, 8.60 and 8.84 ns), `match` into `first_single` (seed 2), `forcing` into `group_q` (seed 3, 8.66 ns, 2.88 ns logic) |

```
merger-seed1: clk 116.2 MHz against 107 MHz, met; DP16KD 1, TRELLIS_COMB 11020, TRELLIS_FF 5412, TRELLIS_RAMW 113
merger-seed2: clk 115.2 MHz against 107 MHz, met; DP16KD 1, TRELLIS_COMB 11020, TRELLIS_FF 5412, TRELLIS_RAMW 113
merger-seed3: clk 115.5 MHz against 107 MHz, met; DP16KD 1, TRELLIS_COMB 11020, TRELLIS_FF 5412, TRELLIS_RAMW 113
merger-seed4: clk 113.1 MHz against 107 MHz, met; DP16KD 1, TRELLIS_COMB 11020, TRELLIS_FF 5412, TRELLIS_RAMW 113
```

The 14 new flip-flops are
`core.merge.g_side[s].lanes.g_group[k].pair_precedes_TRELLIS_FF_Q*` in the
synthesized full design, so the floorplan puts them in their group's band,
and every group keeps its CCU2C (183 in a four-lane group, 90 in the
two-lane group). The full design of `make check` on `a5507ec` packs into
58,846 logic cells and 42,403 flip-flops, against 58,718 and 42,389 on
release 05 (`7331b3b`), with 40,159 LUT4 and 4,745 CCU2C after synthesis
against 40,015 and 4,751. The groups have 29 LUT4 fewer and the 14
flip-flops more. Most of the LUT4 change lies outside them (the central
merger, the register block), where no RTL changed, so we take it for `abc9`
working on the whole flattened design.

The merger testbench gives the same figures as before (7.01 cycles an event
in `rate`, 7.21 cycles and 4.00 bytes a cycle in `burst`, 7.23 cycles and
3.99 bytes a cycle in `burst_single_hit`), and every merger check passes. A
Yosys `equiv_simple -seq 3` run of `merger_side` against its version on
`9827cbb` proved all 2,693 `$equiv` cells. The same run left 132 cells
unproven with a pair bit a cycle late and 100 with the tie rule turned
round. Its script is not in the repository. The new assertion stops the
copy with the late pair bit in the order scenario, which that copy passes
with the assertion left out.

The comparator now ends the buffer's head path, which starts at the word
FIFO in distributed RAM and runs through `head_is_gap` and the tag
multiplexer. That path is not timed here, as the merger's ports have no
constraints out of context. Two fragment buffers with the pair compare
behind them, placed alone (a wrapper that is not in the repository), met
167.4 and 175.9 MHz on seeds 1 and 2, limited inside the buffer, so the pair
compare's path was shorter there. On release 05 seed 3 the same
`head_is_gap` net took 9.07 ns to the buffer's own `tag_upper` enable, so
the routed slack of the new path has still to be seen. No routed run was
made.

## Registered copies, transfer flag, gap end and gap scan (`5bd689f` to `0214d0a`)

The core clock missed 80 MHz on every seed of release 06, and the merger's
share of the worst routed paths was five paths from a central flop or a
lane buffer across the die into logic. `refresh` and `forcing` fed the tree
leaves of all eight groups (up to 19.06 ns into `group_q`), the side
stage's `side_valid` reached the requester's lane-done logic (13.05 ns into
the `ahead_taken` LSR), a buffer's head bit crossed to the centre into
`gap_end_top` (13.54 ns, 6.63 ns on one net), the gap scan compared behind
its LUT RAM read (12.53 ns), and `core_rst` reached the packer's write
decision through the event FIFO's `wr_free` (14.87 ns, 6.16 ns on the reset
net).

We registered each of them nearer its sinks. The groups keep copies of
`refresh`, `forcing` and `taking` loaded from the central next values
(`8d43a29`), the transfer flag is registered in the centre (`f91f9f7`), the
gap end bits are registered in the groups and loaded a cycle later
(`dbfad73`), the scan reads its rows into registers and compares a cycle
later (`0214d0a`), and the packer's room flag is registered with the write
in flight counted (`5bd689f`). The last two change timing, each with a
simulation check and a planted fault in `check-core_merger`. Every other
merger scenario gives the same port trace as on `457b420`.

`make ooc-merger` at 107 MHz, seeds 1 to 4, on each commit:

| Commit | Change | Fmax, seeds 1 to 4 (MHz) | TRELLIS_COMB | FF | Limiting path |
| --- | --- | --- | --- | --- | --- |
| `457b420` | none | 116.2, 115.2, 115.5, 113.1 | 11,020 | 5,412 | `group_q` into `side_q` (seeds 1, 4), `match` into `first_single` (2), `forcing` into `group_q` (3) |
| `5bd689f` | packer room registered | 114.3, 116.8, 115.5, 115.7 | 11,004 | 5,413 | `match` into `first_single` (1), `group_q` into `side_q` (2, 3), `taken` into the serve queue count (4) |
| `f91f9f7` | transfer flag central | 114.5, 115.7, 114.1, 115.6 | 10,968 | 5,413 | `match` into `drop_hits` and `first_single` (1, 3), `forcing` into `group_q` (2), `issue_mask` into `stage0_last` (4) |
| `8d43a29` | group copies | 112.4, 115.7, 115.9, 116.4 | 11,037 | 5,449 | `group_q` into `side_q` (all) |
| `dbfad73` | gap end registered | 108.8, 106.9, 109.9, 111.9 | 10,941 | 5,505 | `group_q` into `side_q` (all), 4.11 to 4.16 ns logic |
| `0214d0a` | gap rows registered | 110.0, 109.9, 113.3, 112.2 | 10,933 | 5,575 | `group_q` into `side_q` (all) |

```
merger-seed1: clk 110.0 MHz against 107 MHz, met; DP16KD 1, TRELLIS_COMB 10933, TRELLIS_FF 5575, TRELLIS_RAMW 113
merger-seed2: clk 109.9 MHz against 107 MHz, met; DP16KD 1, TRELLIS_COMB 10933, TRELLIS_FF 5575, TRELLIS_RAMW 113
merger-seed3: clk 113.3 MHz against 107 MHz, met; DP16KD 1, TRELLIS_COMB 10933, TRELLIS_FF 5575, TRELLIS_RAMW 113
merger-seed4: clk 112.2 MHz against 107 MHz, met; DP16KD 1, TRELLIS_COMB 10933, TRELLIS_FF 5575, TRELLIS_RAMW 113
```

Out of context there are no bands, so none of the five paths limits the
merger here. `forcing` into `group_q`, which limited seed 3 before, is gone
after `8d43a29`. From `dbfad73` on every seed is limited by the side
stage's second tree level, whose RTL did not change. Its logic grew from
3.88 to 3.99 ns to 3.94 to 4.16 ns, and its endpoint moved from the
flip-flop's M input to DI, so we take it for a different mapping of the same
logic by `abc9`. The merger still meets 107 MHz on all four seeds, with
2.7% to spare on the worst seed instead of 5.7%.

A first version of the scan fix read the rows with the pick's lane number
before its register, which kept the scan's timing. Its pick, a 28-bit
lowest-bit carry chain and the lane encoder, then drove the RAM address and
limited three seeds (113.0, 111.9, 114.1 and 107.4 MHz, from `scan_left`
into `gap_start_row`), so it was replaced by the extra stage before it was
committed. That version also made Yosys take `scan_address` for a state
machine with 28 inputs, and `fsm_extract` ran for 40 minutes writing a 2 GB
log before it was stopped.

In the full design synthesized by `make check-synth` on `0214d0a` every new
flip-flop of the groups carries its group's prefix, which the floorplan
places in the band: 8 of `forcing_copy`, 28 each of `taking_copy` and
`refresh_copy`, and 7 of `gap_end_part` in each of the eight groups, while
`side_valid` and the row registers sit under `core.merge.`. No routed run
of the full design was made with these commits, so their effect on the
five routed paths has still to be seen.

## Request decisions a cycle ahead and the first lane in the sides (`fd64fc6`, `ca47514`)

The endpoint list of trial T seed 1 (`800e084`, see
`pnr-13-endpoint-slack.md`) had three merger endpoints above 12 ns on the
core clock. The enables of `serve_mask` and
`mask_first` were reached from `asking` through the credit sum and
`next_take`, the latter a net of 2.13 ns to 56 flip-flops:

```
  12.60 ns to core.merge.mask_first_TRELLIS_FF_Q_25.CE
     0.00  core.merge.asking_TRELLIS_FF_Q.Q
     2.37  core.merge.asking
     2.98  core.merge.ask_LUT4_Z_10_D[1]
     2.13  core.merge.mask_first_TRELLIS_FF_Q_CE
  12.25 ns to core.merge.drop_hits_TRELLIS_FF_Q.DI
     4.85  core.merge.match[0]
  12.06 ns to core.merge.first_single_TRELLIS_FF_Q.DI
     5.02  core.merge.match[0]
```

The match bits cross from the bands to the centre and then feed the
28-bit lowest-lane searches of `chosen_first`, `first_single`,
`drop_pick`, `drop_hits` and `drop_single`.

We moved the close's search into the side stages (`fd64fc6`). Each side
registers the number of its lowest matched lane with hits, an any flag and
that lane's one-hit flag in the cycle in which the centre loads its
decision registers, and the centre decodes them in the cycle of the close.
The drop's search stays central, because it masks the `pending` lanes,
which only the centre holds, and a copy in the sides would need a new
14-bit bus a side. Then `credit` and `done_before`, whose count compare
starts the worst path into the enables out of context, became registers
loaded with their expressions on the next values (`ca47514`). `next_take`
itself cannot be decided a cycle ahead, because it depends on the
transfer flags, which are registered beside the requester from the side
stages' unregistered OR.

A third listed path, 12.21 ns from `core.merge.refresh` bit 18 into a
group's `group_q`, comes from trial Rh seed 2, whose netlist `c6c380e`
predates the group copies of `8d43a29`. The full design synthesized for
trial U has no flip-flop named `core.merge.refresh`, and every group has
its own `refresh_copy`, so no bit escaped the copies and nothing was
changed for it.

`make ooc-merger` at 107 MHz, seeds 1 to 4:

| Commit | Change | Fmax, seeds 1 to 4 (MHz) | TRELLIS_COMB | FF | Limiting path |
| --- | --- | --- | --- | --- | --- |
| `039e6cf` | none | 110.0, 109.9, 113.3, 112.2 | 10,933 | 5,575 | `group_q` into `side_q` (all) |
| `fd64fc6` | first lane in the sides | 115.0, 109.3, 113.5, 118.1 | 11,042 | 5,577 | not recorded |
| `ca47514` | credit and `done_before` ahead | 115.8, 116.8, 113.2, 114.8 | 11,088 | 5,583 | `group_q` into `side_q` (1, 2, 4), `issue_mask` into `stage0_last` (3) |

The `fd64fc6` row comes from the same yosys and nextpnr commands run by
hand, with a dump of every routed net delay after routing. From these
dumps the delays of `flow/endpoint_slack.py` give the latest arrival at
each endpoint against 9.35 ns (seeds 1 to 4). The last column was taken
on the logic of `ca47514` before its two registers were moved into the
requester's reset block, which changed the mapping but not the logic.

| Endpoint | `039e6cf` (ns) | `ca47514` logic (ns) |
| --- | --- | --- |
| `mask_first` CE | 8.29, 7.91, 7.07, 7.14 | 5.57, 5.47, 6.88, 6.70 |
| `serve_mask` CE | 7.22, 7.41, 6.73, 6.83 | 5.38, 4.87, 5.83, 6.17 |
| `first_single` (central, then side stage) | 7.71, 8.31, 8.08, 7.69 | 6.91, 7.32, 7.51, 7.26 |
| `drop_hits` | 7.49, 7.78, 7.89, 8.03 | 8.16, 8.46, 7.96, 8.13 |
| `credit` D (new) | | 7.22, 7.54, 6.68, 8.04 |

Every merger scenario and the three merger case files give the same port
trace (`MERGER_TRACE`) as on `039e6cf`, cycle for cycle.

Not checked: no routed run of the full design was made, so the effect on
the three routed paths, and the new side stage logic's trip from the bands
in the full design, are still to be seen. `drop_hits` keeps its central
search. `flow/pnr_net_delays.py` stops under nextpnr 0.11.1 here on the
merger alone (`net.users` gives an iterator that Python cannot loop over,
and a DP16KD's parameters have no `get`), so the dumps above were written
by a patched copy outside the repository.
