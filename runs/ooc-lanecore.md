# Decoder, splitter, fragment buffer and counter bank out of context

Each unit was synthesized alone with Yosys 0.69 (`synth_ecp5 -abc9`) and
placed and routed with nextpnr-ecp5 0.11.1 out of context on the LFE5U-85F,
grade 8, CABGA756, with `--placer static --freq 107` (a third above the
80 MHz core clock) on seeds 1 to 4. `make ooc-lanecore` repeats the runs
into `build/lanecore/ooc` and fails when a seed misses 107 MHz. Three units
are timed, through the small wrappers in `tb/lanecore`:

* `decoder_pair`, one decoder engine for two lanes on its syndrome table;
* `lane_core`, one side's splitter engine with its 14 lanes and their 14
  fragment buffers;
* `counter_bank`, the counters of all 28 lanes.

## Final figures

From `make ooc-lanecore` on a724288, which passes on every seed:

| Unit | Fmax after routing, seeds 1 to 4 (MHz) | TRELLIS_COMB | LUT4 | CCU2C | FF | DPR16X4 | EBR |
| --- | --- | --- | --- | --- | --- | --- | --- |
| `decoder_pair` (2 lanes) | 196.4, 198.5, 196.9, 191.8 | 376 | 256 | 7 | 299 | 16 | 1 |
| `lane_core` (14 lanes) | 125.6, 120.7, 124.0, 114.5 | 9,451 | 5,733 | 716 | 4,757 | 296 | 56 |
| `counter_bank` (28 lanes) | 122.5, 122.7, 125.0, 122.9 | 1,901 | 1,619 | 42 | 1,149 | 30 | 4 |

```
lane_core-seed4.log: Info: Max frequency for clock 'clk': 114.51 MHz (PASS at 107.00 MHz)
lane_core-seed4.log: Info:   clk-to-q  0.40  0.40 Source splitter.g_lane[13].lane.step_TRELLIS_FF_Q_7.Q
lane_core-seed4.log: Info:      setup  0.29  8.73 Source splitter.g_port[1].owner_lane_TRELLIS_FF_Q_1.LSR
lane_core-seed4.log: Info: 2.62 ns logic, 6.12 ns routing
```

On 4269240 the lane core missed 107 MHz on seeds 2 to 4 (112.8, 100.1,
102.7 and 102.3 MHz). A lane's script step selected its port's word out of
the port RAMs, and that word went straight into the block RAM data inputs of
the port's seven buffers, six or seven levels of logic and 7 to 8 ns of
routing:

```
lane_core-seed2.log: ERROR: Max frequency for clock 'clk': 100.09 MHz (FAIL at 107.00 MHz)
lane_core-seed2.log: Info:    routing  1.80  9.81 Net request_word[151] (82,47) -> (111,46)
lane_core-seed2.log: Info:      setup  0.18  9.99 Source g_buffer[5].buffer.column[0].memory.0.0.DIA7
```

The splitter now registers the built word once a port, and each lane's
request valid and operation with it, so requests reach the buffers one cycle
later. A lane's watermark and `lane_up` are loaded at least two cycles after
its last request, so the merger still never sees a watermark ahead of the
fragment it covers; the side testbench fails if a watermark is loaded while
its request is still in the stage. This costs 138 flip-flops a side. The
worst path is now the engine's step into a port's owner register (seed 4
above), 8.73 ns against the 12.5 ns of the 80 MHz clock.

The figures of 4ac2ed0, for comparison:

| Unit | Fmax after routing, seeds 1 to 4 (MHz) | TRELLIS_COMB | LUT4 | CCU2C | FF | DPR16X4 | EBR |
| --- | --- | --- | --- | --- | --- | --- | --- |
| `decoder_pair` (2 lanes) | 198.5, 197.9, 191.8, 198.3 | 396 | 372 | 7 | 551 | 0 | 1 |
| `lane_core` (14 lanes) | 123.8, 114.7, 115.5, 117.2 | 12,390 | 8,856 | 853 | 10,352 | 199 | 56 |
| `counter_bank` (28 lanes) | 123.8, 122.3, 125.2, 124.4 | 2,524 | 2,422 | 42 | 1,735 | 0 | 4 |

At 4ac2ed0 the lane core was limited by the engine's choice of a lane's
older event (a lane's catch flags through the picked lane's multiplexer to
the take signals of all 14 lanes).

## Per lane, before and after

The first column is the previous record's figures (decoder alone with its
32-bit counters, splitter and buffer with their six counters). The second
charges each lane half a decoder pair and 1/28 of the bank. The third
charges each lane 1/14 of a side's splitter engine and buffers.

| Per lane | Before | Counter bank | Shared splitter |
| --- | --- | --- | --- |
| Decoder, TRELLIS_COMB | 702 | 288 | 288 |
| Splitter and buffer, TRELLIS_COMB | 1,787 | 1,406 | 885 |
| Counter bank share, TRELLIS_COMB | 0 | 90 | 90 |
| Total TRELLIS_COMB | 2,489 | 1,784 | 1,263 |
| Total for 28 lanes | 69,692 | 49,952 | 35,364 |
| FF | 1,292 | 1,039 | 1,149 |
| DPR16X4 | not recorded | 25 | 14.2 |
| EBR | 4 | 4.64 | 4.64 |

The counter bank and tables save about 19,700 TRELLIS_COMB over 28 lanes,
24% of the device, and cost 18 more EBRs (14 tables and 4 for the bank).
The shared splitter saves another 14,600 and adds about 110 FFs a lane. The
third column still charges the single-lane decoder, and the decoder pair
below takes it to 198 a lane. Where the rest goes is in the last section.

## One decoder engine for two lanes

A decoder issues one codeword a cycle and is busy 8 of the 20 cycles of a
frame, so two lanes now share one engine (`decoder_pair`). Each lane's
`lane_decoder` keeps its 120-bit frame copy, and the engine runs both lanes'
codewords through one syndrome, lookup and correction pipeline, one message
store and one output register, with a descrambler state and previous-frame
flag for each lane. A frame that comes while the other lane's is being
issued waits up to 8 cycles. The lone `lane_decoder` is the same engine with
its second lane tied off, so the unit tests run the image's code.

We kept a full frame copy per lane. The hand-over promises its capture
register for only 4 cycles after `frame_valid`, and in `lane_handover` a
flagged frame (a lane reset) can overwrite it one cycle after a release,
while a waiting frame is read up to 16 cycles after its release.

The pair first came out larger than two decoders. Yosys builds the
codeword choice by lane and index into a 240-bit frame as a shifter, and
even an explicit 16-to-1 multiplexer maps to 21 LUT4 a bit (8-to-1 takes 6).
An AND-OR on a one-hot select register takes 11. Keeping each lane's
descrambler state as its contribution to the next word (the descrambler is
linear) leaves the lane multiplexer on one input of each output bit.

| Decoder pair, synthesis and seed 1 | LUT4 | TRELLIS_COMB | FF |
| --- | --- | --- | --- |
| Two decoders on one table | 529 | 575 | 696 |
| One engine, codeword by part select, state multiplexed | 619 | 643 | 535 |
| Descrambler taps per lane instead of the state | 597 | 621 | 535 |
| Codeword by one-hot AND-OR | 372 | 396 | 551 |

```
decoder_pair-seed3.log: Info: Max frequency for clock 'clk': 191.83 MHz (PASS at 107.00 MHz)
decoder_pair-seed1.log: Info:         TRELLIS_COMB:     396/  83640     0%
decoder_pair-seed1.log: Info:           TRELLIS_FF:     551/  83640     0%
```

Per lane this is 198 TRELLIS_COMB and 276 FF against 288 and 348, short of
the 170 and 200 we aimed for. The FFs are mostly the two frame copies (244)
and the descrambler taps (104). Since the engine uses one table port,
`core_top` places one table for two pairs, eight in all instead of 14.

`check-lanecore-decoder` runs the pair against two of the earlier
single-lane decoders (kept in `tb/lanecore/ref_lane_decoder.sv`) over 4,000
frames a lane with random errors of weight 1 to 4, first and damaged flags,
every relative frame phase and 10 core resets. It compares words, marks,
feedback and counts and allows a word up to 9 cycles late. A corrupted
expected word and a pair that drops the waiting frame both fail it. Resets
come only between frames there, because a reset drops a waiting frame that
a lone decoder would have finished. Frames of one lane closer than 17 cycles
are not tested.

## Counter bank

The eight 32-bit saturating lane counters (two in the decoder, six in the
splitter) took about 370 cells and 256 FFs a lane. They now send one pulse
per event to `counter_bank`, which counts them in LFSR pre-counters and adds
one pre-counter a cycle into a 32-bit count in block RAM. LFSR pre-counters
were chosen after binary ones came to 1,839 LUT4 and 752 CCU2C for the bank,
because the carry chain and the load multiplexer of each small counter cost
more than its register. With LFSRs the bank is about 90 cells a lane, most
of it the pre-counters and the 8-to-1 choice of a lane's pre-counter.

The first bank scanned all 224 counters in one round with 7-bit
pre-counters for the decoder's kinds. It now has a half for each side of
the die, with 112 counters in a round, so the decoder's pre-counters need
only 6 bits and the scan signals and pulses stay on their side. The halves
cost two more EBRs and a second pipeline.

| Bank | TRELLIS_COMB | FF | EBR | Fmax after routing, seeds 1 to 4 (MHz) |
| --- | --- | --- | --- | --- |
| One round of 224, conversion and add in one cycle | not recorded | not recorded | 2 | 94.9, 98.7, 94.6, 97.4 |
| One round of 224, conversion in its own stage | 2,803 | 1,670 | 2 | 122.5, 122.8, 124.5, 124.4 |
| A half for each side, rounds of 112 | 2,524 | 1,735 | 4 | 123.8, 122.3, 125.2, 124.4 |

The very first bank converted the LFSR state and added it to the count in
one cycle and missed 107 MHz on every seed. The conversion now has its own
stage.

`check-lanecore-core` drives one lane of the bank with decoder pulses at
their highest rate (eight in every 20 cycles). The most pulses a
pre-counter held at a visit was 48, against the 56 derived in the note and
the 62 a 6-bit LFSR can count. A copy of the bank with the uncorrectable
pre-counter cut to 5 bits fails the check. The splitter's bound (12 against
30) is derived only, because the testbench cannot drive a splitter at it.

## Decoder table in a block RAM

The first decoder indexed the syndrome table as a constant array, and Yosys
placed it in a DP16KD, one EBR a lane. It was then written as a search over
the 121 correctable patterns, which synthesis reduces to about 270 LUT4 more
than the indexed table. With the device short of LUTs and 56 EBRs spare, the
table is back in block RAM, now one DP16KD for each lane pair with a read
port for each lane. The ROM is filled from the correctable patterns in an
`initial` block, because the search per syndrome runs into the
constant-evaluation limit of `read_slang` (4,000 loop steps).

These runs used plain `synth_ecp5` (without `-abc9`) on seeds 1 to 3, one
decoder.

| Decoder | LUT4 | EBR | Fmax after routing, seeds 1 to 3 (MHz) |
| --- | --- | --- | --- |
| Indexed table | 300 | 1 | 156.7, 150.0, 154.4 |
| Search function | 574 | 0 | 161.4, 161.9, 168.0 |

`check-lanecore-bram` reads the 256 entries back from the DP16KD's INITVAL
rows in the netlist and compares them with a table computed separately in
Python. `check-lanecore-decoder` runs two decoders on one table against a
lone decoder and a brute-force reference.

## Fragment buffer in rows

The buffer first held one 2048 x 9 RAM per 9-bit write group, so a word
went to two entries of all four RAMs in two writes and came back in two
reads, through multiplexers of six sources on each side. Each entry
position now has its own 512 x 36 RAM (mapped to PDPW16KD), a group of four
entries is one row, and a word is one write and one read. The fixed layout
leaves 36 bits of choice on the write side. The memories carry
`(* no_rw_check *)`, because the buffer never reads a row while it writes
it, and without the attribute Yosys adds read-during-write logic.

| Buffer in synthesis | LUT4 | CCU2C | FF | Hits streamed |
| --- | --- | --- | --- | --- |
| Four 2048 x 9 RAMs | 446 | 37 | 390 | 255 in 340 cycles |
| Four 512 x 36 RAMs | 343 | 32 | 355 | 255 in 256 cycles |

A first try declared the read data as an unpacked array, which Yosys took
for a memory, so the RAM output registers stayed in the fabric (522 LUT4,
598 FF). Flat vectors fixed it.

## Splitter

The splitter lost its six counters (217 to 115 CCU2C). The unwrap now adds
only the upper half of the 32-bit value, since the lower half is the line
value itself. The close rewrite keeps only header bits `[35:6]`, the ones its
write groups touch. Together these took the splitter from 606 to 584 LUT4,
115 to 108 CCU2C and 292 to 274 FFs in synthesis.

Earlier steps, from the previous record:

| Step | Fmax, seeds 1 to 4 (MHz) | TRELLIS_COMB |
| --- | --- | --- |
| First version | 86.9, 84.9, 86.5, 90.2 | not recorded |
| Pause compare in its own cycle | 116.2, 113.7, 114.4, 118.5 | 2,107 |
| Shared tag registers and compares | 107.4, 106.7, 107.9, 107.8 | 1,846 |
| `T - 1` registered, head fields from the head word | 120.7, 110.1, 117.6, 119.7 | 1,787 |

## Shared splitter engine

A lane brings one word every 20 cycles, yet each lane had its own splitter
with a 16-state sequencer, a 32-bit tag datapath and a four-entry queue.
A shared engine that takes one sequencer step a cycle would not keep up,
because a hit takes three steps and a header behind a close and a gap record
about 14, so 14 lanes need two steps a cycle in typical traffic and ten in
the worst case. The splitter was therefore rewritten to decide a whole event
in one pipelined pass.

Each side now has one `side_splitter` for its 14 lanes. A small
`lane_splitter` per lane keeps a catch register for the decoder's word (with
its `bx_count`) or a lock change, a script of up to nine buffer requests and
the lane's watermark, `lane_up`, busy level and deepest level. The engine
picks a lane with an event round robin, reads its tag state (118 bits) from
distributed RAM, decides the event in five stages and writes the state back.
The script then issues the requests one a cycle to the lane's own buffer
and moves the watermark last, so lanes drain in parallel. The buffer now
takes a request every cycle instead of every second one, to keep the
longest script at ten cycles.

| Step | Fmax after routing, seeds 1 to 4 (MHz) | TRELLIS_COMB | FF |
| --- | --- | --- | --- |
| 14 per-lane splitters and buffers (14 x `lane_core` before, one lane placed alone) | 111.6 to 117.0 | 19,684 | 8,806 |
| Engine, pick combinational | 63.6, 69.9, 69.2, 67.8 | 12,514 | 10,348 |
| Pick registered, round-robin mask from the last grant | 113.7, 122.8, 118.9, 122.2 | 12,412 | 10,535 |
| Word copied into the script from the lane's own catch register | 123.8, 114.7, 115.5, 117.2 | 12,390 | 10,352 |

The first engine chose a lane, read its catch register and took its event in
one cycle, through two 14-bit carry chains and the choice of the lane's
older event, and missed 107 MHz on every seed. The ready lanes, the pick and
the round-robin mask are now registered, and the lane picked in the cycle
before is left out, since its ready bit is a cycle old.

Letting the buffer take a request in the cycle its held write goes to
memory first put the write's row compare straight into the handshake, and
the buffer alone grew from 345 to 462 LUT4 in synthesis. The compare is now
made a cycle ahead against each row the held write may get, and the buffer
is at 356 LUT4.

The splitter itself, synthesized alone for 14 lanes, is 4,183 LUT4,
400 CCU2C, 31 DPR16X4 and 5,368 FFs, about 356 LUT4 with carries counted
as two per lane against the 200 we aimed for. One `lane_splitter` alone is
198 LUT4 and 23 CCU2C, of which about 137 LUT4 are the request word, an
AND-OR of five sources (the lane's word, the close rewrite, the gap start
at the watermark, the gap end and the tag base). The engine's own share is
about 112 a lane. The lane core is 885 cells a lane against the 600 we aimed
for, and about half of it is the fragment buffer. FFs went up from 629 to
739 a lane, because the pipeline carries each event's state through five
stages and each lane holds its caught word and crossing and a script.

`check-lanecore-core` runs the 14-lane engine with every lane busy against
14 per-lane splitters (the earlier RTL, kept as
`tb/lanecore/ref_lane_splitter.sv`) on four seeds and compares every word
read on the merger side, the watermarks, `lane_up`, busy, the deepest level
and the counter pulses. It fails if a lane is taken less than six cycles
after its last take (a read of a state still in the pipeline) or if a word
is caught over one not yet taken. Every lane starts on the same frame slot,
as the image's shared slot phase has them, and the longest wait of a caught
word seen there is 16 cycles, against 20 cycles between words. That margin
of four cycles is thin. A worst-case bound
below 20 is not derived, because a script can be held back by the buffer's
reader and 13 other lanes can be ahead in the pick. A copy of the reference
stream with one bit changed must fail the check.

## Decoder pair reading the lane stores (79b8f4f)

With the frame kept in the lane receiver's store (`runs/ooc-lane.md`), a
lane decoder holds only its frame's bank and flags, and the engine reads
both lanes' stores at the same codeword index and takes the issuing lane's
codeword. The AND-OR over two 120-bit copies became a two-way multiplexer
on the lanes' read ports. Hierarchical synthesis of the whole design, per
instance:

| Unit | Commit | LUT4 | CCU2C | FF | Logic cells |
| --- | --- | --- | --- | --- | --- |
| `lane_decoder` (lane part of a pair) | 4ac2ed0 | 0 | 0 | 122 | 0 |
| `lane_decoder` (lane part of a pair) | 79b8f4f | 15 | 0 | 4 | 15 |
| `decoder_engine` | 4ac2ed0 | 374 | 7 | 307 | 388 |
| `decoder_engine` | 79b8f4f | 227 | 7 | 291 | 241 |

The `ooc_decoder_pair` wrapper now holds two lane stores, so its figures
include them. Seeds 1 to 4 reach 196.4, 198.5, 196.9 and 191.8 MHz against
198.5, 197.9, 191.8 and 198.3 MHz before. Over the 28 lanes the receiver,
hand-over, lane decoder and engine went from 24,682 to 14,714 flip-flops
and from 20,300 to 20,426 logic cells (the per-instance figures of this
table and of `runs/ooc-lane.md` times their counts).

## Splitter storage in shared ports (c03f0e1, 53db5ac)

The per-lane part of the splitter held the caught word, a copy of it for the
script, the 32-bit crossing of its arrival, the script's loaded fields (close
fields, candidate, upper half, new watermark) and the open header's tag and
status bits, 305 flip-flops a lane. Most of them are read once in a script.
The lane now keeps the caught word, six bits of its crossing and the
script's steps. The word, the script fields and the new watermark sit in
distributed RAM behind two ports a side, which build the request word for
the lane that owns the port (c03f0e1) and load the watermark of one lane a
cycle at its status step (53db5ac).

Hierarchical synthesis of `side_splitter` alone, one side of 14 lanes
(`read_slang --top side_splitter --best-effort-hierarchy`,
`synth_ecp5 -abc9 -noflatten`, `stat`), logic cells counted as LUT4 +
2 x CCU2C + 6 x DPR16X4:

| Part | LUT4 | CCU2C | FF | DPR16X4 | Logic cells |
| --- | --- | --- | --- | --- | --- |
| `lane_splitter`, each, 4ac2ed0 | 193 | 23 | 305 | 0 | 239 |
| `lane_splitter`, each, 53db5ac | 71 | 18 | 124 | 0 | 107 |
| Engine, 4ac2ed0 | 1,755 | 164 | 1,130 | 31 | 2,269 |
| Engine, 53db5ac | 2,112 | 239 | 1,175 | 128 | 3,358 |
| Side with 14 lanes, 4ac2ed0 | 4,474 | 486 | 5,400 | 31 | 5,632 |
| Side with 14 lanes, 53db5ac | 3,106 | 491 | 2,911 | 128 | 4,856 |

Over both sides this removes 4,978 flip-flops and about 1,550 logic cells.
c03f0e1 alone gave 3,351 flip-flops and 4,602 logic cells a side, so the
status port of 53db5ac adds about 250 logic cells a side and saves 440
flip-flops.

`lane_core` out of context with the commands of `make ooc-lanecore`, with
the splitter of 53db5ac and the buffer of 4ac2ed0:

| `lane_core` | Fmax, seeds 1 to 4 (MHz) | TRELLIS_COMB | LUT4 | CCU2C | FF | DPR16X4 | EBR |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 4ac2ed0 | 123.8, 114.7, 115.5, 117.2 | 12,390 | 8,856 | 853 | 10,352 | 199 | 56 |
| splitter of 53db5ac | 116.0, 112.7, 117.3, 110.5 | 11,871 | 7,553 | 934 | 7,895 | 296 | 56 |

```
lane_core-seed4.log: Info: Max frequency for clock 'clk': 110.47 MHz (PASS at 107.00 MHz)
lane_core-seed4.log: Info:   clk-to-q  0.40  0.40 Source g_buffer[6].buffer.hits_remaining_TRELLIS_FF_Q_5.Q
lane_core-seed4.log: Info: 2.58 ns logic, 6.48 ns routing
```

The slowest seeds then ended in the fragment buffer's reader (hit count to
`words_held`), not in the splitter.

The first placement of the shared ports reached only 84 to 96 MHz. The
round-robin pick of the next port owner and the update of its mask formed
one path with two carry chains, and a request's op waited for the port's RAM
read. The mask now follows the owner a cycle late, a waiting lane goes
before the lane being loaded (which keeps the loaded lane out of the carry
chain), back-to-back word steps are recognised from the step register
alone, and each lane keeps the header bit, so its request op comes from its
own flip-flops. One seed of the next run (103 MHz) ended in the rebuilt
arrival crossing, where Yosys had merged the 6-bit compare and the 26-bit
decrement into one chain. The decrement is now formed from `bx_count` alone
and the compare only picks between the two upper halves (53db5ac).

## Fragment buffer read from its word FIFO (39dab84)

The buffer held a pending write and its neighbour, and the read side turned
control words into head registers (head tag, gap end, head word) in front
of a four-entry hit FIFO in flip-flops. Requests are now written straight
into the block RAMs, a word read from a row being written is thrown away
and fetched again, and the head and the hits are both read from the front
of one four-entry word FIFO in distributed RAM. Hierarchical synthesis of
`frag_buffer` alone, logic cells counted as LUT4 + 2 x CCU2C + 6 x DPR16X4:

| `frag_buffer`, per lane | LUT4 | CCU2C | FF | DPR16X4 | DP16KD | Logic cells |
| --- | --- | --- | --- | --- | --- | --- |
| 4ac2ed0 | 356 | 32 | 356 | 12 | 4 | 492 |
| 39dab84 | 244 | 16 | 122 | 12 | 4 | 348 |
| 28 lanes, change | -3,136 | -448 | -6,552 | 0 | 0 | -4,032 |

In the whole image the merger reads only part of `head_word`, so synthesis
had already removed 21 of the earlier buffer's flip-flops a lane.

`lane_core` out of context with the commands of `make ooc-lanecore`, with
the buffer of 39dab84 and the splitter of 4ac2ed0. The row before was rerun
with the same commands and differs a little from the one above:

| `lane_core` | Fmax, seeds 1 to 4 (MHz) | TRELLIS_COMB | LUT4 | CCU2C | FF | DPR16X4 | EBR |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 4ac2ed0, rerun | 113.9, 115.8, 114.6, 110.9 | 12,388 | 8,818 | 869 | 10,384 | 199 | 56 |
| buffer of 39dab84 | 120.7, 120.0, 122.0, 125.4 | 9,948 | 6,994 | 645 | 7,108 | 199 | 56 |

Before, three of the four seeds were limited by the buffer (its hit counter
into `words_held`) and one by the engine's choice of a lane's older event.
After, the engine limits every seed, its lock path on seeds 2 to 4 and its
value path on seed 1:

```
lane_core-seed2.log: Info: Max frequency for clock 'clk': 120.02 MHz (PASS at 107.00 MHz)
lane_core-seed2.log: Info:   clk-to-q  0.40  0.40 Source splitter.pick_TRELLIS_FF_Q_1.Q
lane_core-seed2.log: Info:      setup  0.29  8.33 Source splitter.g_lane[10].lane.lock_first_TRELLIS_FF_Q.LSR
lane_core-seed2.log: Info: 2.08 ns logic, 6.25 ns routing
```

That engine path moves with synthesis. An earlier version of this buffer,
identical but for `request_ready` held high also in reset, left the
engine's lock path at ten LUT levels instead of eight and reached only
96.4 to 109.3 MHz on seeds 1 to 4 and 98.7 to 101.4 MHz on seeds 5 to 8.
The buffer's own logic was also placed and routed alone, 14 buffers with
every port registered on both sides (a wrapper kept outside the repository,
same options): 142.7, 143.8, 136.1 and 145.5 MHz on seeds 1 to 4, limited by
the block RAM's clock to output (4.1 ns) into the word FIFO. The
combinational head outputs into the capture registers are not among the
critical paths.

## Counter bank kinds in distributed RAM (b2adf30, 46a8aa5)

The splitter kinds 2 to 6 come from the side's engine, one lane a cycle, so
the bank now counts them in distributed RAM, five 4-bit counts a lane, and
keeps pre-counters only for the decoder kinds and the fragment kind. The
visited pre-counter is picked by AND-ORs on a one-hot scan position. Alone
in synthesis (`synth_ecp5 -abc9 -noflatten`, `stat`) the bank went from
2,422 LUT4, 42 CCU2C and 1,735 flip-flops (2,506 logic cells) on 4ac2ed0 to
1,619 LUT4, 42 CCU2C, 30 DPR16X4 and 1,149 flip-flops (1,883 logic cells) on
46a8aa5. Out of context it reaches 122.5, 122.7, 125.0 and 122.9 MHz on
seeds 1 to 4 against 107 MHz (4269240, in the final figures above).

## Still too large, and not checked

The lane path is 1,263 cells a lane against the 800 we aimed for. Most of
what is left is the fragment buffer (its word FIFO in 12 DPR16X4, the 3-to-1
word multiplexer on the read side, its head registers and counters), the
splitter's per-lane request word and the decoder's codeword multiplexer and
descrambler. A shared prefetch engine for the merger-side heads was not
attempted.

`make check-synth` on the whole image reports the following, before the
shared splitter and after it (at the commit that registers the pick). Other
units changed in between as well, but the splitter and buffers alone account
for about 11,600 of the 12,000 LUTs saved. The FFs rise by 3,100, so the
image is now about as short of flip-flops as of LUTs.

```
before:  LUT4 (CCU2C as two)      78562 of  83640   93.9%
         TRELLIS_FF               62751 of  83640   75.0%
         DP16KD                     170 of    208   81.7%
         TRELLIS_DPR16X4           1183
after:   LUT4 (CCU2C as two)      66538 of  83640   79.6%
         TRELLIS_FF               65866 of  83640   78.7%
         DP16KD                     170 of    208   81.7%
         TRELLIS_DPR16X4            881
```

A shared splitter engine that takes one sequencer step a cycle would not keep
up. A hit takes three steps and a header behind a close and a gap record
about 14, so 14 lanes need two steps a cycle in typical traffic and ten in
the worst case. A shared engine therefore needs a splitter that decides a
word in one pipelined pass, which is a rewrite of the splitter rather than a
rearrangement.

Not checked: the shared splitter's runs above were made with the commands
of `make ooc-lanecore` typed by hand, not through the target, and the
whole image was only synthesized, not placed. Hold times (out of context
the clock is ideal), placement near the lane's I/O, the area after packing in the full design, the counter
bank's halves placed next to their lanes, and the buffer's netlist against
its RTL in simulation. The syndrome table's netlist is checked by its
contents only.

## Splitter engine in block RAM (`d661766` to `05b0c8e`)

The engine's two ports a side kept their word, field and status rows and
the lanes' fragment fields in 128 DPR16X4 a side. In `d661766` these rows
moved into 14 DP16KD a side, and the caught word is registered once at
stage 1. `9e4977f` fixed the relock unwrap, and `05b0c8e` takes every block
RAM address from a register and issues requests two cycles behind the
script (`synth-05-unit-sizes.md` has the whole design's figures).

One side's engine with its 14 lanes, synthesized alone (`synth_ecp5 -abc9
-noflatten`, typed by hand):

| Version | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | Logic cells |
| --- | --- | --- | --- | --- | --- | --- |
| `991110c` | 3,115 | 487 | 128 | 3,049 | 0 | 4,857 |
| `d661766` | 3,109 | 487 | 19 | 2,999 | 14 | 4,197 |
| `9e4977f` | 3,124 | 523 | 27 | 3,031 | 14 | 4,332 |
| `05b0c8e` | 3,144 | 528 | 27 | 3,112 | 14 | 4,362 |

`lane_core` out of context, with the synthesis and nextpnr commands of
`make ooc-lanecore` typed by hand for the lane core only (`--placer static
--freq 107`):

| Version | Fmax, seeds 1 to 4 (MHz) | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD |
| --- | --- | --- | --- | --- | --- |
| `991110c` | 115.8, 121.9, 125.1, 121.7 | 8,860 | 5,303 | 296 | 56 |
| `9e4977f` | 94.9 (seed 1 only) | 8,357 | 5,285 | 195 | 70 |
| `9e4977f`, RAM addresses registered (not committed) | 103.7, 112.0 (seeds 1 and 2) | not recorded | | | |
| `05b0c8e` | 113.1, 116.4, 123.0, 113.4 | 8,440 | 5,366 | 195 | 70 |

```
9e4977f lane_core-seed1.log: ERROR: Max frequency for clock 'clk': 94.92 MHz (FAIL at 107.00 MHz)
9e4977f lane_core-seed1.log:   routing  2.00  10.36 Net splitter.g_port[1].read_lane[0] -> word_ram.0.1.ADB5
05b0c8e lane_core-seed4.log: Info: Max frequency for clock 'clk': 113.35 MHz (PASS at 107.00 MHz)
05b0c8e lane_core-seed4.log:   clk-to-q  4.26  4.26 Source splitter.g_port[1].field_ram.0.2.DOB14
05b0c8e lane_core-seed4.log:   setup  0.00  8.82 Source splitter.g_port[1].stage_word_TRELLIS_FF_Q_30.DI
```

The first block RAM version read a port's rows at the owner's pick with the
round-robin winner as the address. With the relock change it missed
107 MHz on seed 1 at 94.9 MHz, through the winner's carry chain and
one-hot-to-binary encoding into the RAM address and 2 ns of routing to it.
With the addresses registered, the relock reference, which added the age to
the rebuilt arrival crossing at the pick, limited seed 1 to 103.7 MHz.
`05b0c8e` takes both out of the pick's cycle, and its worst path is now a
block RAM's 4.26 ns clock-to-output into the port's word register.

The lane core lost 420 `TRELLIS_COMB` and 101 `TRELLIS_RAMW` and gained 14
block RAMs and 63 flip-flops. It meets 107 MHz on every seed, with 2.1 to
8.3 MHz less than `991110c` on each. The decoder pair
and counter bank did not change and were not rerun. The block RAMs rely on
a lane never being read in the cycle it is written, which the side and lane
testbenches exercise in RTL simulation only.

## Registered head ports and the watermark source (6fd6ae3, c0a78cc)

Two of the core clock's worst paths on the routed trials of the release
netlist ran through the lane core. On seed 4 a buffer's head ports came
straight from the word FIFO's distributed RAM read and crossed 6.6 ns of
routing to the merger's side stage (13.54 ns into `gap_end_top`). On seed 1
the splitter's decision settled late, and its choice of the new watermark
then fanned out over 4.26 ns and four more LUT levels on every watermark bit
(13.91 ns into `s5_watermark`):

```
seed 1 core  13.91 ns  splitter s4_bundle -> s4_fits_gap -> (4.26 ns) next_watermark -> s5_watermark
seed 4 core  13.54 ns  buffer release_word -> (6.63 ns) head_gap_end -> merger gap_end_pick -> gap_end_top
```

The decision now sets only a 2-bit watermark source, and one 4-to-1 on each
bit follows it. The buffer loads the head word, tag, gap flag and hit count
into registers in the cycle that sets `head_valid`, so every head port
leaves the buffer from a flip-flop, and it registers its front valid flag
from the FIFO's next level instead of sharing the pointer decode with
`drained`.

`lane_core` out of context with the commands of `make ooc-lanecore` typed by
hand for the lane core only (`--placer static --freq 107`, seeds 1 to 4):

| Version | Fmax, seeds 1 to 4 (MHz) | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD |
| --- | --- | --- | --- | --- | --- |
| `457b420` | 119.2, 125.5, 122.0, 117.1 | 8,569 | 6,108 | 209 | 70 |
| `6fd6ae3`, watermark source | 120.2, 117.1, 118.9, 115.0 | 8,539 | 6,108 | 209 | 70 |
| head registers alone, on the splitter of `457b420` (not committed) | 109.4, 122.5, **100.2**, 116.9 | 8,484 | 7,368 | 209 | 70 |
| `c0a78cc`, watermark source and head registers | 123.2, 113.8, 118.6, 123.8 | 8,402 | 7,368 | 209 | 70 |

The head registers alone missed 107 MHz on seed 3, on the splitter's
decision into its field RAM with 7.77 ns of routing. With the watermark
source the same seed meets it:

```
head registers alone, seed 3:
Info:   clk-to-q  0.40  0.40 Source splitter.s4_tag_above_TRELLIS_FF_Q.Q
Info:      setup  0.18  9.98 Source splitter.g_port[0].field_ram.0.0.DIA8
Info: 2.21 ns logic, 7.77 ns routing
ERROR: Max frequency for clock 'clk': 100.22 MHz (FAIL at 107.00 MHz)
c0a78cc, seed 3:
Info:   clk-to-q  0.40  0.40 Source splitter.s4_bundle_TRELLIS_FF_Q_22.Q
Info:      setup  0.18  8.43 Source splitter.g_port[0].field_ram.0.0.DIA13
Info: 2.21 ns logic, 6.22 ns routing
Info: Max frequency for clock 'clk': 118.61 MHz (PASS at 107.00 MHz)
```

Every seed of every row is limited by the splitter (its decision into the
field RAM, a port RAM's clock to output into the port's word register, a
lane's script step into the port owner, or stage 1 into the unwrapped
value), except seed 2 with the head registers alone, which is limited by a
buffer's kind pointer into `words_held` (8.17 ns). The engine's pick
(`grant` through `chosen` into `pick`), a worst path before the pick
rewrite, is not the worst path on any of these runs. Out of context the head
ports end at the unit's outputs and the crossing count comes in at its
inputs, so neither the merger route nor the count's route is timed here.
The 14 buffers gain 1,260 flip-flops and lose 85 LUTs; in the image the
merger leaves `head_word[47:32]` and `head_hits` unused.

While `head_valid` is low the head ports now keep the last head instead of
showing the word passing the FIFO front. To see whether the merger looks at
them then, we ran `make check-top-short` on a copy of `d981aa9` (not
committed) whose head registers load random values in every cycle with
`head_valid` low and in the cycle after each pop. It passed with the same
figures as the unchanged design:

```
[   570.800 us] events compared 394, lost at core resets 3, lost at system resets 0, aborts 1, core resets 3
232660 passed, 0 failed
PASS
```

Not run: the full design was not placed or routed with these changes, so
the routed gain on the four paths named above is not known. The decoder
pair and the counter bank did not change and were not rerun.
