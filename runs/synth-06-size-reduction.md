# Size reduction, 8707fdc to aed2cea

The release run on `00363db` (RTL of `8707fdc`) packed the image into
63,121 of 83,640 logic cells (75.5%), and no place and route seed finished:
the static placer aims at 70% fill, and its strict legaliser stalled on
three seeds (`release-01.md`). The lane receiver and hand-over, the merger
and the command path were therefore searched for logic that is not
function: state kept twice, counters and fields wider than their range,
copies nothing needs and compares that Yosys maps onto carry chains. The
system side was reworked at the same time for its own clock. Every change
keeps the unit's ports cycle for cycle, and no rate, register or test
changed. The three branches were merged on `aed2cea`.

In every table a logic cell is a LUT4, two for a CCU2C and six for a
DPR16X4. abc9 moves a unit by tens of LUT4 when nothing but a name changes
(11 cells on `lane_rx` for one renamed signal), so a figure of one unit
alone is good to about 10 to 30 cells, and only the whole design's counts
settle what a change is worth.

## Whole design

`python3 scripts/run_checks.py --build <build> synth pack` (`check-synth`
and `check-pack`, flat `synth_ecp5 -abc9` and `nextpnr-ecp5 --pack-only`)
into an empty build folder. The `8707fdc` row is the release run's
`make check` on `00363db`, whose RTL is the same, and the rows of single
branches were made on their branch heads.

| Commit | TRELLIS_COMB | TRELLIS_FF | LUT4 (CCU2C as two) | TRELLIS_RAMW | DP16KD | PFUMX |
| --- | --- | --- | --- | --- | --- | --- |
| `8707fdc` | 63,121 (75.5%) | 40,649 | 52,574 | 1,102 | 193 | 4,339 |
| `f59f1cc`, lane receiver and hand-over alone | 59,302 (70.9%) | 41,097 | 50,041 | 1,102 | 193 | 3,858 |
| `6eff508`, merger alone | 62,836 (75.1%) | 40,247 | not recorded | 1,073 | 193 | not recorded |
| `aed2cea`, all three merged | 58,626 (70.1%) | 40,739 | 49,579 | 1,073 | 193 | 3,930 |

```
aed2cea pack.log: TRELLIS_COMB       58626 of  83640
aed2cea pack.log: TRELLIS_FF         40739 of  83640
aed2cea check-synth: LUT4 (CCU2C as two)      49579 of  83640   59.3%
```

The image is 4,495 logic cells smaller and still just above the placer's
70% target. The flip-flops rise by 90: the lane receivers gain 448, the
merger loses 402, the command path about 140, and the system side's timing
stages add about 136.

`make size-table BUILD=<build>` (hierarchy kept) on `aed2cea` and on an
export of `8707fdc` (`git archive 8707fdc`) into the same build folder:

| Unit (estimate in LUTs) | `8707fdc` cells | `aed2cea` cells | `8707fdc` FF | `aed2cea` FF |
| --- | --- | --- | --- | --- |
| Lane capture, training, lock, de-interleave (12,600) | 16,858 | 14,438 | 11,368 | 11,816 |
| BCH decoder with error counters (19,600) | 5,614 | 5,616 | 5,335 | 5,335 |
| Splitter and fragment buffer (7,000) | 16,619 | 16,334 | 10,732 | 10,732 |
| Merger and event builder (4,000) | 12,173 | 11,877 | 5,747 | 5,348 |
| Command encoder and sequencer (800) | 2,212 | 1,761 | 1,220 | 1,080 |
| MAC, UDP framing and FIFOs (4,800) | 5,370 | 5,233 | 3,348 | 3,531 |
| Register bus, counters, clocks and resets (1,800) | 4,814 | 4,817 | 1,927 | 1,927 |
| Top-level glue | 125 | 125 | 1,905 | 1,905 |
| Total (50,600) | 63,785 | 60,201 | 41,582 | 41,674 |

The splitter's RTL did not change, and it moved by 285 cells in this table,
as it did in the lane branch's own pair of runs. The decoder and register
units moved by 2 and 3. Every unit but the decoder is still above
its estimate.

## Lane receiver and hand-over (d379b3f to f59f1cc)

Each unit alone: `yosys -p "read_slang rtl/pkg/frame_pkg.sv
rtl/lane/lane_rx.sv --top lane_rx; synth_ecp5 -top lane_rx; stat"`, and the
same for `lane_handover`. Per lane:

| Module | Commit | Logic cells | LUT4 | CCU2C | DPR16X4 | FF |
| --- | --- | --- | --- | --- | --- | --- |
| `lane_rx` | `8707fdc` | 552 | 374 | 35 | 18 | 364 |
| | `d379b3f` | 541 | 363 | 35 | 18 | 364 |
| | `3b290e8` | 510 | 340 | 31 | 18 | 382 |
| | `39d96c5` | 495 | 341 | 23 | 18 | 380 |
| | `d4d0d1c`, unchanged to `f59f1cc` | 480 | 342 | 15 | 18 | 380 |
| `lane_handover` | `8707fdc` | 59 | 35 | 12 | 0 | 42 |
| | `62b43b0` | 38 | 32 | 3 | 0 | 42 |
| | `f59f1cc` | 36 | 30 | 3 | 0 | 42 |

The receiver clears its run read register through the register's own reset
instead of gating its output, takes one decrement for the delay steps,
picks the write data in two one-LUT steps (the new `write_pick` stage holds
the 16 added flip-flops), counts the beat a cycle ahead, and codes a beat
as `{half, beat in half}` so that the slip beat is the lock beat with its
top bit inverted. The search count became a shift register sequence, the
delay line's end tests two-level LUT compares, and the gap count a
constant for the one-frame gap. The hand-over tests its drift window on the
plain phase difference through a 64-entry table and counts its release
spacing as a shift register sequence.

Out of context, `make lane-ooc LANE_SEEDS="1 2"` on `f59f1cc`, and the
same yosys and nextpnr commands on the files of `8707fdc`:

| Unit | Target (MHz) | `8707fdc`, seeds 1 and 2 (MHz) | `f59f1cc`, seeds 1 and 2 (MHz) |
| --- | --- | --- | --- |
| `lane_rx` | 160 | 189.6, 191.2 | 210.1, 207.7 |
| `lane_handover` | 107 | 165.2, 164.6 | 233.8, 240.7 |

## Merger (d0ceb1c to 1a9b1a0)

The merger alone: `yosys -p "read_slang rtl/core/merger_queue.sv
rtl/core/event_packer.sv rtl/core/merger_side.sv rtl/core/merger.sv --top
merger; synth_ecp5 -top merger -abc9; stat"`.

| Commit | Change | Logic cells | LUT4 | CCU2C | DPR16X4 | FF |
| --- | --- | --- | --- | --- | --- | --- |
| `8707fdc` | | 11,160 | 6,900 | 1,725 | 135 | 5,740 |
| `d0ceb1c` | one copy a side stage | 11,164 | 6,904 | 1,725 | 135 | 5,338 |
| `eeac898` | request queue 32 deep, `last_tag` registered, copies of `drop_pick` and `closed_any` dropped, counters saturate on their carry | 10,957 | 6,805 | 1,707 | 123 | 5,335 |
| `6eff508` | tag queue instead of the header queue, event length in 13 bits | 10,856 | 6,808 | 1,706 | 106 | 5,338 |

The side stages' candidate, operand, rejoin hold and close strobe copies
were eight sets of identical flip-flops, one a tree group. They are now one
set a side (134 flip-flops instead of 536). The groups' operand
multiplexers had already been merged by `opt_merge`, so that change saves
no LUT. The request queue never holds more than 28 counts, because a count
is pushed only for a pending lane, and its room check could never be false.
The tag, missing mask and flags of a close no longer pass through a header
queue into an 89-bit event queue. They wait in a 16-entry tag queue, and
the event queue keeps 19 bits.

`make ooc-merger OOC_SEEDS="1 2"` (and `"3 4"` for `6eff508`), target 107
MHz. The `8707fdc` row is the release run.

| Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 | TRELLIS_COMB |
| --- | --- | --- | --- | --- | --- |
| `8707fdc` | 108.9 | 113.7 | **105.1** | 107.1 | 11,646 |
| `d0ceb1c` | **106.0** | 113.1 | not run | not run | 11,650 |
| `eeac898` | 108.1 | **99.7** | not run | not run | 11,435 |
| `6eff508` (`7f115a3`, `1a9b1a0`) | 115.0 | 112.2 | 108.7 | 110.5 | 11,334 |
| `43ef82e`, reverted | **99.8** | **102.2** | 109.4 | 110.6 | 11,321 |

Every miss of the branch's commits is on the hit requester, which none of
the changes touches: the serve queue's read pointer through its distributed RAM and the
56-bit search for the next queued lane into `serve_single` (about 3 ns of
logic and 6 to 7 ns of routing), or once `serve_mask` into the serve queue
count. The seeds of one netlist spread by 8 to 13 MHz.

## Command path (58c58c2)

The encoder no longer expands its scrambler state into the 120-bit frame
with 64 parity bits computed in parallel. The serializer samples the 52-bit
payload and forms each codeword's parity with a serial divider as the
message goes out, and the window compare of the fast command is split at
bit 6 so that it maps to LUTs. Each unit alone, `synth_ecp5 -abc9`:

| Module (4 of each) | Commit | Logic cells | LUT4 | CCU2C | FF |
| --- | --- | --- | --- | --- | --- |
| `cmd_encoder` | `8707fdc` | 443 | 381 | 31 | 144 |
| | `58c58c2` | 346 | 296 | 25 | 144 |
| `cmd_serializer` | `8707fdc` | 93 | 93 | 0 | 161 |
| | `58c58c2` | 103 | 103 | 0 | 126 |

`make ooc-cmd OOC_SEEDS="1 2"` on `e528207`: the encoder runs at 153.3 and
168.0 MHz against 107 (146.5 to 159.6 in the release run), the serializer
at 241.1 and 244.4 MHz against 160 (211.5 to 278.6).

## System side (2ecb3c3 to edf3690)

The system side missed its 167 MHz out of context on the packetizer's read
strobe into the event FIFO. The event FIFO gained `rd_ready`, a flag equal
to `rd_avail != 0`, and the packetizer's entry limit and open record became
flops. Each path that then led was moved out of the way in turn: the
responder's operation loads, address bytes, head byte position, checksum
word, length sums and reply FIFO room, `mac_tx`'s checksum word, `mac_rx`'s
address byte and CRC residue match, and finally the responder's target
address compare. The MAC unit lost about 170 logic cells on the way. The
one change seen at a port is that `mac_rx` samples each byte of `own_mac`
one byte time before it compares it, which matters only if the address
changes during a frame's address field.

`sys_top` alone with the commands of `make ooc-sysrx`, seeds 1 and 2 (MHz):

| RTL | `sys_clk` | `rx_clk0` | `rx_clk1` | `core_clk` | Limiting `sys_clk` path |
| --- | --- | --- | --- | --- | --- |
| `8707fdc` (seed 2 only) | **112.4** | 174.3 | 203.8 | 133.9 | event FIFO `avail_count` through the packetizer's `close` into the FIFO's pop |
| `2ecb3c3` | **139.1, 134.9** | 198.1, 198.0 | 177.0, 175.6 | 134.3, 140.0 | responder frame buffer into the operation address |
| `e528207` | **153.1, 151.2** | 174.3, 178.5 | 194.9, 176.8 | 138.3, 132.9 | `sys_regs` counter serve |
| `edf3690` | **147.7, 149.5** | 195.5, 193.3 | 183.9, 190.5 | 135.9, 134.2 | `sys_regs` counter serve |

```
edf3690 sys_top.seed1.log: ERROR: Max frequency for clock  'sys_clk': 147.71 MHz (FAIL at 167.00 MHz)
edf3690 sys_top.seed2.log: ERROR: Max frequency for clock  'sys_clk': 149.45 MHz (FAIL at 167.00 MHz)
```

Every system unit meets 167 MHz alone on both seeds (`make ooc-sysrx` and
`make ooc-systx` with `SYSRX_SEEDS="1 2"` and `SYSTX_SEEDS="1 2"` on
`e528207`, and `make ooc-sysrx` again on `edf3690`), the responder at 174.4
and 175.9 MHz on `edf3690`. The side as a whole still misses, now
on `sys_regs`' counter serve path (`registers.pending[0]` through
`serve_hot` into `read_amount`, 6.5 to 6.6 ns, 4.3 to 4.4 ns of it routing),
which this work did not touch. With that path cut in a scratch copy that is
not the same logic and was not committed, `sys_top` reached 154.5 and 156.6
MHz, limited on seed 1 by `mac_tx`'s port room through the packetizer's
`any_room` and `rd_en` into the event FIFO's read step (6.47 ns, 5.11 ns
routing), so the packetizer's read strobe still needs work after
`sys_regs`.

## How behaviour was shown unchanged

These comparisons were run outside the repository's checks, and their
wrappers and scripts are not committed.

- Lane receiver and hand-over: a wrapper held the receiver of `8707fdc` and
  the new one on the same inputs in the lane testbench and stopped at the
  first cycle on which any output differed. It ran rotations, restarts,
  relocks, drift, probes and tracking on seeds 1 to 3 (relocks and restarts
  also on seeds 4 to 60) and the inverted build, for every commit, and saw
  every control event. No output differed, and a planted status bit was
  caught on the first compare. The hand-over had the same wrapper on 16 lane
  scenarios. The drift table was compared with the modulo formula for all
  400 phase pairs.
- Merger: every commit's merger testbench, built with `MERGER_TRACE` (which
  writes every output port each cycle), gave the same traces as `8707fdc`
  for all 13 scenarios and three case files from the first reset edge on.
- Command serializer: an Icarus bench drove the old serializer (fed with
  the old encoder's frame) and the new one with the same payloads, toggle
  times and resets and compared `tx_bits` every cycle: 1,241,577 cycles on
  seeds 1 to 3 with 3,188 boundaries placed afresh mid-frame, no difference.
  Two planted faults gave 39,779 and 19,437 differences.
- System side: `rd_ready` is checked against `rd_avail` on every read cycle
  in both event FIFO testbenches, each with a planted fault, and these are
  in the repository. The responder's cycle counts were not changed, and the
  system testbenches pass. No trace comparison was made.

## Tried and dropped

- A take-in never comes in the cycle of a close or a drop, so the merger's
  word hold, pending and serve masks could skip masking the gap lane
  (`43ef82e`). It saved 13 LUT4, within abc9's spread, and the merger then
  missed 107 MHz on seeds 1 and 2 (99.8 and 102.2 MHz), so `7f115a3`
  reverted it.
- In `lane_rx`, a second beat counter half a frame ahead (5 cells more
  than the subtract it replaced), the delay request registered straight
  into `steps_left` (20 more), and a table for the hand-over's release
  phase (more).
- The splitter changes (1,378 logic cells fewer in `make size-table`) were
  made and passed `make check` on their branch. A full-design trial of
  main with them added stalled the static placer's strict legaliser on
  seed 4 with the full floorplan and on seed 1 with a reduced floorplan (30
  minutes with no progress), while the same netlist without them
  legalised. They were made on a branch and not merged.

## Checks, and what was not run

`make check BUILD=<build> JOBS=1` on `c141a28`, whose RTL is that of
`aed2cea`, ends with "61 passed, 0 failed", with no known failure. On the
branches, `make check` passed all 61 checks on `f59f1cc`, and all
61 checks in two parts on the merger's `7f115a3` and `1a9b1a0`, which
differ only in comments. The command and system branch ran the checks of
its areas and the top-level checks on `e528207` and `edf3690` but not the
whole `make check`.

Not run: place and route of the whole design on any of these commits, so
the timing effect of the side stages' copies spanning the four bands of a
half is not known. `make sim-top-full`, coverage, the netlist smoke test and
the four-state run were not run either, and neither were out-of-context
seeds 3 and 4 of the lane units, the command path and the system side.
