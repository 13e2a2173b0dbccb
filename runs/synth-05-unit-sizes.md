# Unit sizes against the estimates, and the splitter engine's block RAMs

`make size-table` synthesizes the whole design with the hierarchy kept
(`read_slang --best-effort-hierarchy`, `synth_ecp5 -abc9 -noflatten`,
`stat -json`) and `flow/size_table.py` sorts every module into exactly one
unit of the requirements' estimate table. The script fails on a module that
is missing, belongs to no unit, is not instantiated or holds a cell type it
does not know, and its self-test plants each of these. A logic cell is a
LUT4, two for a CCU2C and six for a DPR16X4. Nothing is optimized across
module boundaries, so the total is above the flat figures of `check-pack`,
and abc9 moves the LUT4 count of an unchanged unit by up to about 60 between
runs.

The splitter engine then moved most of its distributed RAMs into block RAM
(`d661766`), the relock unwrap was fixed (`9e4977f`) and the RAM addresses
were taken from registers only (`05b0c8e`). Only `rtl/core/lane_splitter.sv`
changed in the RTL.

## Before and after

Before, `make size-table` on `2bdc1cb` (RTL of `24afe4d`):

| Unit | Instances | Estimate (LUTs) | Logic cells | LUT4 | CCU2C | DPR16X4 | FF | EBR |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| Lane capture, training, lock, de-interleave | 28 | 12,600 | 16,672 | 11,184 | 1,232 | 504 | 10,528 | 0 |
| BCH decoder with error counters | 28 | 19,600 | 5,653 | 5,193 | 140 | 30 | 5,335 | 12 |
| Splitter and fragment buffer | 28 | 7,000 | 17,478 | 11,066 | 1,430 | 592 | 10,606 | 112 |
| Merger and event builder | 1 | 4,000 | 11,316 | 7,260 | 1,641 | 129 | 4,972 | 1 |
| Command encoder and sequencer | 4 | 800 | 2,098 | 1,850 | 124 | 0 | 1,220 | 0 |
| MAC, UDP framing and FIFOs | 2 | 4,800 | 5,337 | 3,903 | 618 | 33 | 3,333 | 40 |
| Register bus, counters, clocks and resets | 1 | 1,800 | 4,910 | 4,546 | 134 | 16 | 1,618 | 0 |
| Top-level glue | 1 | 0 | 125 | 79 | 23 | 0 | 1,892 | 0 |
| Total | | 50,600 | 63,589 | 45,081 | 5,342 | 1,304 | 39,504 | 165 |

After, `make size-table` on `05b0c8e`:

| Unit | Instances | Estimate (LUTs) | Logic cells | LUT4 | CCU2C | DPR16X4 | FF | EBR |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| Lane capture, training, lock, de-interleave | 28 | 12,600 | 16,672 | 11,184 | 1,232 | 504 | 10,528 | 0 |
| BCH decoder with error counters | 28 | 19,600 | 5,587 | 5,127 | 140 | 30 | 5,335 | 12 |
| Splitter and fragment buffer | 28 | 7,000 | 16,548 | 11,180 | 1,514 | 390 | 10,732 | 140 |
| Merger and event builder | 1 | 4,000 | 11,330 | 7,274 | 1,641 | 129 | 4,972 | 1 |
| Command encoder and sequencer | 4 | 800 | 2,098 | 1,850 | 124 | 0 | 1,220 | 0 |
| MAC, UDP framing and FIFOs | 2 | 4,800 | 5,399 | 3,965 | 618 | 33 | 3,333 | 40 |
| Register bus, counters, clocks and resets | 1 | 1,800 | 4,948 | 4,584 | 134 | 16 | 1,618 | 0 |
| Top-level glue | 1 | 0 | 125 | 79 | 23 | 0 | 1,892 | 0 |
| Total | | 50,600 | 62,707 | 45,243 | 5,426 | 1,102 | 39,630 | 193 |

The decoder, MAC and register units did not change in the RTL, so their
differences of 38 to 66 logic cells are abc9's spread. The decoder unit
holds `counter_bank`, the error counters of every lane with the splitter's
counters. `core_top`'s own 1,854 flip-flops in the glue row are the two-flop
synchronizers of the 28 lane status words and lock bits.

The whole design, flat and packed (`make check-pack`):

| Commit | TRELLIS_COMB | TRELLIS_FF | DP16KD | TRELLIS_RAMW |
| --- | --- | --- | --- | --- |
| `2bdc1cb` (RTL of `24afe4d`) | 62,070 (74.2%) | 38,585 | 165 | 1,297 |
| `9e4977f` | 61,194 (73.2%) | 38,549 | 193 | 1,095 |
| `05b0c8e` | 61,528 (73.6%) | 38,711 | 193 | 1,095 |

```
05b0c8e check-pack: TRELLIS_COMB       61528 of  83640
05b0c8e check-pack: TRELLIS_RAMW        1095 of  10455
05b0c8e check-synth: LUT4 (CCU2C as two)      51155 of  83640   61.2%
```

## Splitter and fragment buffer

Per instance, from the same two `make size-table` runs (logic cells, FF):

| Module | `2bdc1cb` | `05b0c8e` |
| --- | --- | --- |
| `side_splitter` (2, the engine alone) | 3,349, 1,313 | 2,884, 1,376 |
| `lane_splitter` (28) | 100, 124 | 100, 124 |
| `frag_buffer` (28) | 285, 161 | 285, 161 |
| Per lane, all three | 624 | 591 |

The engine's distributed RAMs were 128 DPR16X4 a side, 768 of its 3,349
logic cells. 93 of them held the two ports' word, field and status rows,
which only the port owning a lane's script reads, and 13 the fragment
fields and tag base, which are read only after stage 1. These moved into 14
DP16KD a side, so the design went from 165 to 193 of the 208 block RAMs.
The engine now takes 54 DPR16X4 for both sides.

What was kept, and why:

* The flags, watermark and open tag (73 bits a lane) stay in distributed
  RAM. Stage 1's unwrap and 32-bit compares start from them, and a block
  RAM's 4.3 ns clock-to-output in front of those misses 107 MHz.
* The fragment buffer's gap start register and head tag multiplexer cost
  44 LUT4 and 32 FF a lane, 1,232 LUT4 in all (measured by synthesizing the
  buffer with `head_tag` tied to the fragment form). The head tag choice
  stays, because the merger's interface needs both forms.
* The buffer's word FIFO is 12 DPR16X4 a lane (72 logic cells). Block RAM
  would take one DP16KD a lane, 28 in all, and only 15 are spare.
* The lane splitter's 18 CCU2C are the busy compares and the deepest-level
  compare. Written as LUT logic a constant compare saved 2 logic cells, so
  they stay.
* `event_packer` (178 logic cells) and `counter_bank` (1,863, 67 a lane,
  inside the decoder unit) were not changed.
* `side_read` is 1,111 LUT4 a side for its 14-to-1 AND-OR of 101 bits. A
  binary multiplexer came to 4,500 LUT4 in synthesis, so the AND-OR stays.

The unit is still at 591 logic cells a lane against the estimate's 250.

## Lane receiver and merger

Per instance on `05b0c8e` (`make size-table`). These are the receiver of
`991110c` and the merger before its group copies. The later changes of both
are in `ooc-lane.md` and `ooc-core.md`.

| Module | Instances | Logic cells each | LUT4 | CCU2C | DPR16X4 | FF |
| --- | --- | --- | --- | --- | --- | --- |
| `lane_rx` | 28 | 550 | 10,428 | 980 | 504 | 9,632 |
| `lane_handover` | 28 | 44 | 728 | 252 | 0 | 896 |
| `lane_phy` | 28 | 1 | 28 | 0 | 0 | 0 |
| `merger_side` | 2 | 3,678 | 4,732 | 1,312 | 0 | 3,394 |
| `merger` | 1 | 2,938 | 2,174 | 286 | 32 | 1,298 |
| `merger_queue` | 8 | 107 | 220 | 28 | 97 | 193 |
| `event_packer` | 1 | 178 | 148 | 15 | 0 | 87 |

LUT4, CCU2C, DPR16X4 and FF are totals over the instances. A receiver's 18
DPR16X4 (10 for the run counts, 8 for the frame store) are 108 of its 550
logic cells. Without them, as `check-lane-size` counts, the receiver is 436
LUT equivalents on `991110c` against the estimate's 450 a lane.

In the merger each side stage holds 14 lanes at about 270 logic cells a
lane. Its CCU2C are two 33-bit subtractions a lane (key and watermark) and
the tree's key compares, and most of its LUT4 go to the tree's 34-bit
selects and the header and hit AND-ORs of 25 and 46 bits. None of it is
state kept twice, and the 32-bit compares cannot be narrowed without a
bound on how far a head or a timed-out lane's watermark can lag the
candidate, which the specification does not give.

## Not checked

The hierarchical totals are not the device's. They lose cross-boundary
optimisation and count a DPR16X4 as six cells. The block RAM rows of the
engine rely on a lane never being read in the cycle it is written, which
is argued from the pipeline and exercised in the side and lane testbenches
in RTL simulation only. With 193 of 208 block RAMs in use, 15 are left.
The design stays above the placer's 70% target at 73.6% of the logic cells
in `check-pack`.
