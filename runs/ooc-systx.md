# Event FIFO, packetizer and MAC transmit out of context

Each unit was synthesized alone with `synth_ecp5` and placed and routed out of
context with `--placer static` on seeds 1 to 3, with clocks a third above
their rates (167 MHz system, 107 MHz core for the FIFO's write side). `make
ooc-systx` repeats the run.

| Unit | Target (MHz) | Fmax, seeds 1 to 3 (MHz) | LUT4 and carry cells | FFs | EBRs |
| --- | --- | --- | --- | --- | --- |
| `event_fifo` write side | 107 | 131.9, 130.1, 145.0 | 784 | 736 | 32 |
| `event_fifo` read side | 167 | 169.5, 189.9, 191.7 | (same) | (same) | (same) |
| `packetizer` | 167 | 185.0, 178.2, 190.1 | 559 | 275 | 0 |
| `mac_tx` (one port) | 167 | 190.3, 185.4, 186.2 | 1,126 | 789 | 2 |

Every unit meets its target on every seed. Two units needed a change first.

The first event FIFO decided each prefetch by comparing the fetch pointer
with the committed pointer and the queue level in the same cycle, then
incremented the fetch pointer from that decision. The read side reached
143.8 MHz after routing on seed 1. The fetch decision now comes from a registered "more to fetch" flag
and an occupancy counter, and `rd_avail` is built from candidates for both
values of `rd_en`, so the consumer's read strobe only drives a final
multiplexer. The tightest read-side path left is the block RAM's
clock-to-output (4.26 ns) into the flop behind each bank, at 169.5 MHz on
seed 1.

The packetizer first compared the flush age with `FLUSH_US` in the same cycle
as the hand-over decision that also restarts the age counter.

| Unit (seed) | Before (MHz) | After (MHz) |
| --- | --- | --- |
| `event_fifo` read side (1) | 143.8 | 169.5 |
| `packetizer` (3) | 139.6 | 190.1 |

```
event_fifo seed 1: 'wr_clk': 131.87 MHz (PASS at 107.00 MHz)  'rd_clk': 169.52 MHz (PASS at 167.00 MHz)
packetizer seed 3: 'clk': 190.11 MHz (PASS at 167.00 MHz)
mac_tx seed 2:     'clk': 185.39 MHz (PASS at 167.00 MHz)
```

Two `mac_tx` come to about 2,250 LUTs and 4 EBRs. With the packetizer that is
about 2,810 LUTs for the transmit half of the requirements' "Gigabit MAC with
UDP framing and FIFOs" line (4,800 LUTs and 12 EBRs for both directions).
The event FIFO's 32 EBRs are the plan's 16 doubled, as the microarchitecture
note explains.

Not checked here: hold time, which the nextpnr report does not give; paths
from and to the unit's ports, which out of context have no constraint; and
the routed delays of the FIFO's crossings (8 ns for the published write
pointer into `sys_clk`, 12.5 ns for the read pointer into `core_clk`), which
can only be bounded in the full design.

## Event FIFO read pointer and packetizer entry limit (`930cd17`)

The event FIFO's read pointer now steps from a precomputed successor, and
the packetizer compares its entry limit on `count` alone for both values of
the entry just read. Both came out of the whole system side's worst path
(`ooc-sysrx.md`). `make ooc-systx BUILD=<build> OOC_JOBS=1` on `930cd17`,
seeds 1 to 3, 167 MHz system and 107 MHz core clocks. These three units are
the same on `36e64a2`. Logic cells are nextpnr's `TRELLIS_COMB`.

| Unit | Target (MHz) | Fmax, seeds 1 to 3 (MHz) | Logic cells | FFs | EBRs |
| --- | --- | --- | --- | --- | --- |
| `event_fifo` write side | 107 | 126.0, 150.2, 136.1 | 789 | 751 | 32 |
| `event_fifo` read side | 167 | 180.8, 182.2, 181.8 | (same) | (same) | (same) |
| `packetizer` | 167 | 188.6, 173.5, 204.0 | 557 | 275 | 0 |
| `mac_tx` (one port) | 167 | 179.2, 185.5, 184.3 | 818 | 475 | 2 |

```
event_fifo.seed1.log: 'wr_clk': 126.02 MHz (PASS at 107.00 MHz)  'rd_clk': 180.83 MHz (PASS at 167.00 MHz)
packetizer.seed3.log: 'clk': 204.04 MHz (PASS at 167.00 MHz)
```

Every unit meets its target on every seed. The FIFO's read side gained
about 11 MHz on seed 1 over the first table (169.5 to 180.8 MHz). Its write
side lost 6 MHz on seed 1 (131.9 to 126.0 MHz), still 19 MHz above the
target. Together with the receive units these pass alone, but the whole
system side does not (`ooc-sysrx.md`), on the packetizer's read strobe into
the FIFO. Seed 4 and hold were not run.

## MAC content flags and header ring (`d264f44`, `49041dc`)

Two of the routed full design's worst system paths were in `mac_tx`. The
54-way header byte pick took 8.34 to 9.52 ns from one `header_hot` flop
through three LUT levels into `header_byte`, 4.4 to 6.0 ns of it the first
net. The minimum-length compare of `frame_bytes` took its carry chain into
the sequencer's `count` (8.81 ns). The two content-end compares are now the
flags `payload_last` and `pad_due`, which step with their counts
(`d264f44`). The header is loaded into a ring of byte registers while the
MAC is idle and turns one slot a cycle, so no byte select is left
(`49041dc`).

Plain `make ooc-systx` is limited by the staging RAM's clock to output
(4.26 ns) on every version, so we also placed and routed `mac_tx` with
`flow/bram_outreg.py` applied, by hand with the same nextpnr command.
Figures are seeds 1 to 3 at 167 MHz, and cells are from the plain run.

| Version | `make ooc-systx` (MHz) | With output register (MHz) | Logic cells | FFs |
| --- | --- | --- | --- | --- |
| `457b420` | 196.5, 193.8, 195.9 | 240.7, 244.5, 229.3 | 780 | 581 |
| `d264f44` | 194.1, 196.9, 194.3 | 229.8, 233.1, 224.2 | 752 | 583 |
| `49041dc` | 194.4, 193.8, 197.0 | 242.8, 244.5, 245.3 | 841 | 708 |

```
457b420 seed 3, output register: Source header_hot_TRELLIS_FF_Q_15.Q ... Sink header_byte_TRELLIS_FF_Q_7.M  1.13 ns logic, 3.23 ns routing
49041dc seed 3, output register: Source datagrams_sent_TRELLIS_FF_Q_6.Q ... Sink datagrams_sent_TRELLIS_FF_Q_7.CE  2.10 ns logic, 1.98 ns routing
```

With the output register the header path was the worst on seed 3 of the
first two versions and is gone in the third. What limits the ring version
on every seed is the sent counters' saturating carry into their enables,
which was there before. The flags bring no gain out of context, where the
compare was never the worst path. The ring costs about 125 flip-flops and
90 logic cells a port. `make synth` of the whole design gives 50,035 LUT4
(carry cells counted as two) and 42,532 flip-flops on `49041dc`, against
49,708 and 42,270 on `457b420`, and `flow/bram_outreg.py` converts 40 read
ports on both. A lockstep testbench kept outside the repository ran
each new `mac_tx` beside the one of `457b420` inside `systx_frames_tb`
(seeds 1 and 4 for `d264f44`, and 1, 4 and 5 for `49041dc`, with writer
and system resets and reply frames) and found
no difference in any output in any cycle. It reported a planted short
inter-frame gap. The full design was not placed and routed, so the routed
effect on the two paths is not known yet. Seed 4 and hold were not run.

## Packetizer read terms decided ahead (`bfba5d9`)

The packetizer's part of `rd_en` (no abort pending or being written, and
the entry limit or the port room) now comes from two flops decided a cycle
ahead, one for each value of `word_in`. `make ooc-systx BUILD=<build>
OOC_JOBS=1` on `3c820b6` against `039e6cf`, seeds 1 to 3. The event FIFO and
`mac_tx` are unchanged and gave the same figures.

| Unit | Before (MHz) | After (MHz) | Logic cells | FFs |
| --- | --- | --- | --- | --- |
| `packetizer` | 196.7, 194.1, 184.6 | 198.3, 187.5, 199.6 | 540 to 556 | 281 to 283 |
| `event_fifo` read side | 183.9, 195.2, 182.4 | 183.9, 195.2, 182.4 | (same) | (same) |

Here each unit is placed and routed alone, so the read strobe's path into
the FIFO is not timed, and `sys_top` (`ooc-sysrx.md`) gives the
effect on the path itself. Seed 4 and hold were not run.
