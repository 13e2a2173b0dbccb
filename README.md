# massasauga-daq

The production FPGA image of a 28-lane tracker readout concentrator on a
Lattice LFE5U-85F, speed grade 8, CABGA756. Each front-end hybrid sends
BCH(15,7)-protected, scrambled, interleaved 120-bit frames at 480 Mb/s over
LVDS. The image trains and locks every lane, corrects and counts errors,
buffers hit packets per lane, merges them in bunch-crossing tag order and
ships events as UDP over two RGMII gigabit ports. It sends command frames
and busy back to the hybrids, forwards the 40 MHz bunch-crossing clock, and
serves a register bus over UDP.

| Document | Content |
| --- | --- |
| `doc/specification.rst` | frame, decoder, buffering, merger, event and datagram formats, resets, rates |
| `doc/interface.rst` | pins, Ethernet behaviour, register map, outcome where requests meet |
| `doc/microarchitecture.rst` | unit boundaries, internal formats and ports |
| `doc/clocks_resets.rst` | clock and reset plan, every crossing with its bound, pin timing budgets |
| `doc/pins.rst` | pin and bank plan, generated from `constraints/pins.csv` |
| `doc/floorplan.rst` | placement regions |
| `doc/design_review.rst` | review findings, their fixes and the tests that show them |
| `runs/` | run records: unit timing, full-design runs, release simulations |

## Build and test

The test command, which `.ci/run` calls, is

    make check

It runs every registered check through `scripts/run_checks.py` and ends
with one `N passed, N failed` line. The checks lint the RTL, run the model's
exhaustive code tests, the unit testbenches, the short self-checking
top-level testbench on the full design (28 lanes, both ports), the planted
faults of `tests/faults.csv`, synthesize the whole design and pack it for the
device. Every check also runs a planted bad case that it must catch.
A check listed in `tests/known_failures.txt` is reported as a known failure
and does not fail the run; the list is empty when every check passes.

The tools are Yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11.1 with
ecppack, Verilator 5.046, Icarus Verilog 13, g++ and Python 3. `.ci/run`
installs Debian's packages for any that are missing. `build/` may be a link
to a folder elsewhere; every stage is keyed on the content of its inputs.

| Target | What it does (outside CI) |
| --- | --- |
| `make model` | builds the C++ reference model and runs the Murphi models of the event FIFO crossing and the register bridge (`apt-get install rumur`) |
| `make sim-top-full` | the release scenarios of the top-level testbench: sustained rate, bursts at 2.8, 4 and 14 words an event, overload, stall, relock, every reset alone, 14 seeds of the short scenario and a planted rate fault |
| `make coverage` | line coverage of `rtl/` over those runs |
| `make gate-smoke` | the synthesized netlist with the device cell models under the sustained and short scenarios |
| `make xprop-top` | a four-state Icarus run of the whole design, checking that no control pin is unknown after reset |
| `make size-table` | logic cells and flip-flops of every unit from a synthesis that keeps the hierarchy, beside the requirements' estimates |
| `make pnr` | synthesis, place and route and `ecppack` of the full design on the committed seed (8); `SEED=n` for another. A run is stopped after 120 minutes (`PNR_TIME_LIMIT`) |
| `make release` | from a clean checkout into an empty build folder: every result above, the out-of-context unit runs and place and route on seeds 1 to 3 and the committed seed, with a summary in `build/release/summary.md` |

## Status

The figures below come from the release run `make release` on `e5220f8`
from a clean checkout into an empty build folder (`runs/release-10.md`),
unless a row names another run. `e5220f8` mends four faults found in the
RTL of `2d15c11` (findings I10 to I13 in `doc/design_review.rst`): a probe
past the eye's edge could deliver a wrong word unflagged, a core reset
could send a command frame with a cleared payload, `WORDS_HELD` left out
the buffer's head, and an oscillator stop gave no system reset. Every
simulation, coverage, netlist smoke, four-state and unit timing step
passed. Place and route did not: seed 2 routed and missed the core clock
by 0.16 ns, and seeds 1, 3 and 8 did not route (known issue 1), so there
is no bitstream of this RTL. `v1.1` (`2d15c11`) is the last release that
met every clock, and it has the four faults.
`.ci/run` on a clean export of `e5220f8` with an empty HOME: 73 passed, 0 failed, exit status 0, in 12 minutes. The commits after `e5220f8` change only this file and `runs/`, apart from `9669bfb`, which was merged and reverted (`runs/release-10.md`), so the RTL, flow and tests are those of the release run.

| Requirement | State | Figure and run |
| --- | --- | --- |
| Full size: 28 lanes, both ports, every pin | met | 105 user pins in `constraints/pins.csv`, checked against the device database by `check-pins` |
| Bit-exact model, every error pattern of weight up to two exhaustively | met | `check-model-code` (650,753 checks) |
| RTL decoder matches the model bit for bit, weight three included | met | `check-unit-decoder` (every message with every pattern of weight up to 3), `check-lanecore-decoder` (the image's shared decoder pair against it) |
| Self-checking top-level testbench against the model, in CI | met | `check-top-short`: 28 lanes, errors, drift, lane drop, core reset, reference loss; `check-top-resets`: a lane side, a receive port and the system reset alone, ARP and echo on both ports; `check-top-oscillator`: the oscillator stopped for 20 us and restarted |
| CI lints, synthesizes the whole design and packs it | met | `make check` in the release run on `e5220f8`: 73 passed, 0 failed, no known failure; `.ci/run` as above |
| Planted faults caught by CI, one in the constraints | met | `check-faults`, four rows of `tests/faults.csv` |
| Sustained rate: 1.34 Gb/s in, about 1.7 Gb/s out | met | sustained run: 1.338 Gb/s of hit data in (band 1.277 to 1.411), 0.804 and 0.800 Gb/s out on ports 0 and 1 and 1.604 Gb/s together on the wire, with event headers and UDP framing (band 1.542 to 1.715), no busy |
| Burst of 500 us at full occupancy absorbed without busy | met, thin margin | highest lane at the end of the burst 1,455 / 1,374 / 1,173 words at 2.8 / 4 / 14 words an event against busy at 1,480, one word more than on `2d15c11` because `WORDS_HELD` now counts the buffer's head; single-hit 2.8-word events at 7.23 core cycles against the 7.69 needed (`check-core_merger_burst_single_hit`) |
| Busy before any overflow | met | overload run: busy 5,715 us after the first fragment (5,702 expected), no overflow word, headers up to 1,192 us old, all 132,874 events matching |
| Stall time-out while busy is asserted | met | stall run: lane 9 timed out 1,006.7 us after its stall, with busy asserted |
| Lost data marked: relock, uncorrectable headers, gap records in any order | met | relock run: lane 9 missing from 1,188 events; gap records against the specification's rule in `check-core_merger_gap_order`, `check-core_merger_gap_key_order` and `check-top-short`; frames sampled by a probe past the eye's edge flagged (`check-lane-edge`: no unflagged wrong frame in 200,000 at 7.5 ps/us and 30 ps/us, clean and 20 ps jittered edges) |
| Relock within 100 us | met | every lane locked again 14.8 to 25.6 us after a lane reset in the four long reset runs; 13.6 to 15.6 us in `check-lane-relocks` |
| Each reset alone in mid-traffic, with an access in the first cycle after it | met in simulation | `check-top-resets` and four long reset runs in `sim-top-full`: each lane side, both sides, each receive port and the system reset in design traffic, each followed by an access in its first cycle; every lane-event pair of an outage marked missing, the datagram sequence restarting at 0 after a system reset, only the frame in progress lost at a receive reset; only the core reset and the lane reset of both sides can be asserted alone on the board (known issue 15) |
| Forwarded clocks at a fixed phase to the reference on both sides | met by structure | `check-fwd-clock` on the synthesized netlist; routed delay 0.250 ns on each side and no skew between them on seeds 1 to 4 of `65bcf45`, with nextpnr's clock trees at zero delay (known issue 9) |
| Every unit timed alone at a third above its clock | not met for the system side timed whole on one seed | lane receiver 200.8 to 217.6 MHz against 160; hand-over 208.9 to 233.6, lane core 116.1 to 126.8, counter bank 119.9 to 123.0, merger 113.2 to 116.8, core registers 199.5 to 213.9 and command encoder 162.8 to 169.9 against 107; command serializer 287.9 to 316.2 against 160; system units 175.5 to 240.6 against 167. The system side timed whole meets 167 MHz on seeds 1 and 2 (171.4, 178.0) and misses on seed 3 (163.5 MHz) on the packetizer's `readout_enable` from the system registers |
| Testbench covers 90% of the RTL's lines | met | 95.5% (3,461 of 3,624 lines) in the release run on `e5220f8` |
| Smoke test of the synthesized netlist | met | `gate-smoke` in the release run on `e5220f8`: sustained scenario on the netlist, 5,883 events and 2,058,663 checks, 199 and 198 datagrams at the pins of the two ports; short scenario 390 events compared and 13 / 13 datagrams; every timestamped line equal to the RTL run's (73 and 91 lines); a planted stuck-at bit caught |
| Four-state run: no unknown control output after reset | met | `xprop-top` in the release run on `e5220f8`: 150 us after the last reset, 21,610 system clock cycles and 85,127 pin changes with no unknown value; a planted control register without reset is caught |
| Size | above the estimate | 59,852 of 83,640 logic cells (71.6%), 43,785 flip-flops (52.3%), 193 of 208 block RAMs in `check-pack` in the release run on `e5220f8` (59,478 and 43,587 on `2d15c11`, before the mends of I10 to I13; 60,556 and 44,063 on `c44e713`, with two word counts a buffer), against the requirements' estimate of 50,600 LUTs; 63,121 on `00363db` (`runs/synth-06-size-reduction.md` for each unit) |
| Every clock met with real I/O, hold too, on the committed seed and one other | not met on the current RTL | release run on `e5220f8` (`runs/release-10.md`): seed 2 routes, with no hold violation, and misses the core clock (79.0 MHz against 80, on the merger's drop search), the right lane clock (119.2 against 120) and the core-to-system bound (9.41 ns against 8, on the lock LED's synchronizer); seeds 1, 3 and 8 do not route, and neither do seeds 4 to 7 and 9 to 12 in trials. On `c44e713` no seed of 1 to 14 routed. Before the mends, `2d15c11` met every clock on seeds 8 and 2 (`runs/release-09.md`: core 81.1 and 85.3 MHz) (known issues 1 and 2) |
| Bitstream | none of the current RTL | no placement of `e5220f8` met every clock, so `release-bitstream` failed. The last bitstream is that of `v1.1` (`2d15c11`, seed 8, SHA-256 `e696babe28420b5b5fccd19778bc3a797126735105b041425f112159e8d07ba5`, `runs/release-09.md`), whose RTL has the faults of I10 to I13; not loaded on a board |
| Release | not made on the current RTL | `make release` on `e5220f8` (`runs/release-10.md`): every step passed but `pnr-seeds` and `release-bitstream`. `v1.1` stays on the release of `2d15c11` (`runs/release-09.md`) and `v1.0` on that of `031ad70` (`runs/release-08.md`) |

## Known issues

Misses, failing checks, parts not built and weaknesses, in one list.

1. No placement of the current RTL meets every clock. In the release run
   on `e5220f8` (`runs/release-10.md`) seed 2 routed with no hold
   violation and missed three checks: the core clock at 79.0 MHz (one
   failing endpoint, the merger's drop search at 12.67 ns, and 22 within
   0.5 ns, the buffers' `words_held` at 12.40 ns, which now counts down on
   the merger's pop), the right lane clock at 119.2 MHz (lane 25's
   `sweep_qualified` into `sweep_offset`'s reset, 8.28 ns, 5.12 of it on
   one net) and the core-to-system bound, which the lock LED's
   synchronizer sets at 9.41 ns (item 29). Seeds 1, 3 and 8 did not route,
   and trials of seeds 4 to 7 and 9 to 12 did not either. The netlist
   before the buffer's head bit (`c44e713`) routed on none of seeds 1 to
   14 with the timing-driven rip-up, nor on seeds 1 to 8 without it. A
   change that registered the lock LED's source in the core clock and
   counted a buffer's release a cycle late (`9669bfb`) left the static
   placer's strict legaliser without progress on all fourteen seeds tried,
   and was reverted; the lock LED flop alone stalled it on nine seeds too. So the committed seed 8 gives no bitstream of this
   RTL, and the release target of the committed seed and one other of
   seeds 1 to 3 is not met. The paragraphs
   below are of `2d15c11`, the RTL of `v1.1`, before the mends of I10 to
   I13.

   On `2d15c11` every clock meets on two seeds, 8 (committed) and
   2, and on no other seed tried. In the release run on `2d15c11`
   (`runs/release-09.md`) seeds 1 and 3 did not route within the
   120-minute limit, and trials of seeds 5, 7, 9 and 10 with the same
   options did not route either. With router2's timing-driven rip-up a
   placement that cannot meet timing no longer ends with a routed report:
   router2 keeps the nets of failing arcs in its queue until the limit
   stops it, so seeds 1 and 3 now give no clock figures. Without the
   option (`runs/release-08.md`) seed 1 routed at 66.6 MHz core (the
   splitters' script steps and port owners, the decoder engines' lane
   fields), 109.6 MHz on the right lane clock (the right lane reset copy
   into a command serializer, 9.12 ns) and 124.5 MHz system, and seed 2 at
   74.3 MHz core, limited by the single core reset net (9.18 to 9.28 ns on
   the net alone) into the hand-overs' phase enables and the splitters'
   port owners. The rip-up brought seed 2's largest core reset delay from
   10.21 to 9.31 ns and its core clock to 85.3 MHz, with no failing
   endpoint and none within 0.5 ns of its period
   (`runs/pnr-17-timing-ripup.md`). On seed 8 the core clock has 0.17 ns
   of slack and three endpoints within 0.5 ns of the period, so a small
   change of the netlist can lose it. Attempts on the core reset net
   before the rip-up: 76 copies with floorplan rules (routed on no seed,
   `runs/release-07.md`, `runs/pnr-15-routability.md`), one flop with
   router2's margin (`runs/pnr-16-router-margin.md`), twelve copies
   without floorplan rules (no seed of five routed) and the hand-overs'
   arrivals without the reset gate (routed on seeds 1 and 5 of ten, lane
   clocks missed, `runs/release-08.md`). A netlist with the decoder's
   state taps without reset as well, 1,370 fewer core reset loads, was
   placed and stopped in its first router iterations
   (`runs/pnr-17-timing-ripup.md`). The
   history below is of earlier netlists.

   On the committed seed 2 of `65bcf45` (`runs/release-06.md`) both
   lane clocks meet 120 MHz (130.9 / 131.8), the core clock reaches 76.6
   MHz against 80 and the system clock 120.0 against 125. Seeds 1, 3 and 4
   reach 130.1 / 135.3, 71.9 and 113.5; 117.3 / 123.2, 70.9 and 112.8; and
   120.6 / 136.0, 73.8 and 110.5. On the netlist before the receivers'
   reset copies, the staging RAM read ahead, the buffer's head decode and
   the counter flush, one trial met the core clock (82.4 MHz, seed 4) and
   another reached 79.8 MHz core and 124.2 MHz system with both lane clocks
   met (seed 2), but no placement met both
   (`runs/pnr-12-boxes-and-ram-registers.md`). Each clock has had three or
   more attempts on its own cause, recorded in the run records:

   | Clock | Attempts | Best figure and limit |
   | --- | --- | --- |
   | lane, 120 MHz | receivers boxed beside their pads (`pnr-05-floorplan.md`), the sweep path registered (`pnr-07-closure-attempts.md`), the receiver reduced by 72 logic cells (`synth-06-size-reduction.md`), the lane reset copied for each box and each receiver, the command serializer's bit picked ahead, boxes 35 columns deep (`pnr-12-boxes-and-ram-registers.md`) | met on seeds 1, 2 and 4 of the release; seed 3's left side reaches 117.3 MHz inside lane 12's receiver (`remainder` into `probe_fail`'s enable, 8.52 ns, 7.41 of it routing) |
   | core, 80 MHz | a second watermark compare (`pnr-06-routed.md`), each merger group's own operand copies and a central operand bus (`pnr-07-closure-attempts.md`), one copy a side stage (`synth-06-size-reduction.md`), the hit request in two registers, each hand-over's own slot phase, a four-way pick (reverted) (`pnr-11-closure-trials.md`), the registered pair compares, the buffer's own head decode and the counter bank's registered flush (`pnr-12-boxes-and-ram-registers.md`) | 82.4 MHz on trial N35 seed 4; on the release 76.6 MHz on seed 2. The worst paths move with every placement and are long nets in the congested middle of the die: the splitter engine's stage 5 and pick (13.91 and 14.11 ns), the merger's side-valid bookkeeping (13.05 ns), the unregistered gap end bits from a buffer into the merger (13.54 ns, 6.63 on one net) and a buffer's head through the new pair compare (17.01 ns on a trial, 9.38 on one net) |
   | system, 125 MHz | early write decode (`pnr-06-routed.md`), registered write decode, reset copies and a system box (`pnr-07-closure-attempts.md`), the packetizer's read strobe and the responder's and MACs' paths (`synth-06-size-reduction.md`), the MAC's descriptor copy, the receive FIFO's read stage, the system RAMs in rows 22 and 46 (`pnr-11-closure-trials.md`), every system block RAM with its output register, the flush timer's registered restart, the staging RAM read ahead and the responder's registered RAM reads (`pnr-12-boxes-and-ram-registers.md`) | 124.2 MHz on trial N35 seed 2; on the release 120.0 MHz on seed 2, on the MAC's 54-way header byte pick (8.34 ns, 4.41 on one `header_hot` bit); the receive FIFO's read enable into its RAM (8.86 and 9.05 ns) and the MAC's CRC carry (8.81 ns) on the other seeds |

   After the release, `flow/endpoint_slack.py` lists every failing
   endpoint of a routed run, and the fixes made from its lists
   (`runs/pnr-13-endpoint-slack.md`) gave the first placement with the
   core and system clocks both met: 81.9 and 129.0 MHz on seed 2 of the
   netlist of `c6c380e` without the buffer's head registers, where the
   lane clocks miss by 0.33 and 0.08 ns on two long nets inside their pad
   boxes. With the merger's fixes added (`800e084`) seeds 1 and 2 meet both
   lane clocks but reach only 71.0 / 68.0 MHz core and 106.9 / 113.9 MHz
   system, limited by the central core reset into the hand-overs (9.04 ns
   on one net), the splitter's status RAM into a lane's watermark (10.61
   ns) and the register bridge's answer multiplexers (9.36 ns). The final
   RTL gives the core reset a copy for each group of its loads, registers
   the status word beside its RAM, gives each side its own lane select and
   adds the merger, system, serializer and receiver fixes of
   `runs/pnr-14-final-netlist.md`, but it routes on no seed (item 2), so
   none of these fixes has a routed figure.

   The merger meets 107 MHz alone on four seeds (113.2 to 116.8 MHz on
   `ae5d9f3`, `runs/release-07.md`), and
   its `head_pop` is one LUT after its decision registers into all 28
   buffers, which only a full-design route can time.
2. The design routes on few seeds. The current RTL (`e5220f8`) routed on
   one seed of twelve tried (`runs/release-10.md`), and its placements
   came out 1,800 to 16,500 wire units longer than those of `2d15c11`. With
   the second 11-bit word count that each buffer first sent to its
   splitter engine (`c44e713`) none of fourteen seeds routed; the head bit
   that replaced it cut 704 logic cells. On `2d15c11`, with router2's timing-driven
   rip-up it routed on seeds 2 and 8 of seeds 1, 2, 3, 5, 7, 8, 9 and 10
   (`runs/release-09.md`); on the others router2's overuse turned back up
   with the failing arcs it kept rerouting. Without the rip-up, with the
   core reset's copies taken out, the narrower lane register read and
   router2's search margin at 8 tiles (`runs/pnr-16-router-margin.md`), it
   routed on seeds 1, 2 and 8 of seeds 1, 2, 4, 6, 8 and 12; seeds 4, 6
   and 12 diverged, and so did seed 3 in the release run
   (`runs/release-08.md`).
   Without the narrower read it routed on seeds 6 and 8 of 1 to 12. The
   margin lowered router2's overuse at its 26th iteration on every seed of
   every netlist tried, but the netlist with the copies still routed on
   none of four seeds with it. The static placer's wire length no longer
   separates the outcomes: 525.6k to 537.0k routed, 524.2k to 534.4k did
   not. The rest of this item is the history of the netlist with the
   copies.

   The final RTL of `ae5d9f3` did not route. There router2 diverged on seeds 1
   to 4 of the release run (`runs/release-07.md`) and on seeds 5 to 7 of
   the trials, and seed 8 stayed in the static placer's strict legaliser;
   with `--router2-alt-weights` it did not diverge but was still at 934 to
   2,493 overused wires after about 50 minutes, and keeping each decoder
   pair in its lanes' pad box made it worse
   (`runs/pnr-14-final-netlist.md`). The last netlist that routed is
   `800e084` (seeds 1 and 2 of four); from there the system side's fixes
   of `af816b2` raised the overuse at router2's 26th iteration about
   tenfold on every seed, and neither half of that change alone explained
   it. The hot spot of every netlist since is the left half between
   columns 16 and 40 and rows 40 to 68, where the merger's side stage
   groups, the buffers' assembled words, the side read's lane fields, the
   watermark bus and the decoder engines cross on the second block RAM
   row's band. The release run on `65bcf45` (`runs/release-06.md`) was
   made before these changes, and on it every seed placed and routed. With lane boxes 30
   columns deep the static placer's strict legaliser ran without end on
   many seeds (23 of 42 trial runs in `runs/pnr-11-closure-trials.md`, and
   all four seeds of one netlist), because the boxes were too full: with
   only the pad boxes as regions it still stalled, and with no region it
   finished. At 35 columns it finished on every seed tried (4 netlists, 22
   runs), and at 40 columns router2 no longer converged on three of four
   seeds (`runs/pnr-12-boxes-and-ram-registers.md`). Which cell the
   legaliser could not place was not found. The image fills 71.2% of the
   logic cells, above the static placer's 70% target, and 193 of the 208
   block RAMs, so the floorplan has little room to move.

   The trials of `runs/pnr-15-routability.md` looked for the cause on
   variants of the final RTL (`a4f37b7`, `689b7cc`), and none of them
   routed either. The static
   placer's final wire length separated the placements that routed (518.6k
   and 522.2k on `800e084`) from those that did not (522.5k and more).
   Of the last changes, only the core reset's 76 copies raised it, by 12k
   to 25k; without them (netlist A) the placements came to 525.6k to
   540.3k and router2 still turned back up on all four seeds, from 644 to
   1,105 overused wires at iterations 30 to 33. Router2's congestion maps
   on A put 48% of the overuse in columns 24 to 39 and rows 40 to 63, led
   by the side read's lane choice (11.6%) and the watermark bus (10.2%),
   which both end in the side read's 101-bit AND-OR of each side's 14
   lanes. A lane register read that registers a 32-bit word beside every
   lane left the static placer's strict legaliser without progress on all
   four seeds, with and without wide LUT clusters; one that forms the word
   unregistered on per-lane selects legalised, but router2's overuse at its
   16th iteration was about five times A's, with or without the reset
   copies.
   Synthesis with `-nowidelut`, fewer floorplan rules, the heap placer with
   a density cap, router2 without timing weights or with its alternate
   weights made routing worse or did not finish. A core reset carried on a
   global clock network cannot be used: with the image's eight clocks,
   nextpnr 0.11.1 leaves such a net unrouted without a message. The
   post-route script now fails a run with a net that has sinks and no
   routed wire; it has run on two small test designs only, not on a routed
   full design.
3. The image is above the requirements' size estimate of 50,600 LUTs
   (59,478 logic cells on `3d2b150`, 71.1% of the device; 59,551 on `ae5d9f3`; 59,106 on
   `65bcf45`; 63,121 on `00363db`). By unit (`make size-table` on `aed2cea`,
   `runs/synth-06-size-reduction.md`): the lane receivers take 14,438
   logic cells against 12,600, the splitters and buffers 16,334 against
   7,000 (583 a lane against 250), the merger 11,877 against 4,000, the
   register bus with counters, clocks and resets 4,817 against 1,800, the
   command path 1,761 against 800, the MACs and FIFOs 5,233 against 4,800,
   and the decoders 5,616 against 19,600. 15 block RAMs are left.
4. The burst margin at 2.8 words an event is thin: at the end of the
   header-only burst the highest lane holds 1,456 words against busy at
   1,480. The event FIFO's write port takes one 4-byte entry a core cycle,
   and the merger needs 7.23 core cycles an event of single-hit fragments
   against the 7.69 that keeps the burst under busy
   (`check-core_merger_burst_single_hit` on `836711d`), with the
   testbench's buffer model showing the next head two cycles after the
   last hit has entered the output register. Design traffic that follows
   a 2.8-word burst raises busy while the backlog drains.
5. Eye tracking follows drift up to about three times the specification's
   largest rate (0.05 ps/us) at the default probe interval of 8,000 frames.
   At that rate about 1 frame in 10,000 is lost (0.98 to 1.12 x 10^-4 in
   the lane bench on `279ada0`), and at 0.2 ps/us wrong frames pass
   unflagged. With no drift no frame was lost in 400,000 on five seeds at
   up to 300 errors per million codewords, and up to 5 x 10^-6 at 1,000 per
   million. Every figure of the drift estimate is assumed. A faster drift
   needs a shorter `PROBE_INTERVAL`, which, unlike the other core
   registers, keeps its value through a core reset.
6. Residual errors of the code: a pattern of three or more errors that is
   miscorrected passes unmarked with a wrong word, and so does the next
   frame through the descrambler.
   A hybrid that restarts while its lane stays locked gives one wrong word
   the same way. The splitter drops values above `bx_count`, which bounds
   the damage to a watermark. Up to `3168bd5` a relock at a new offset
   could announce a first frame partly gathered with the previous lock's
   shift, unflagged, when the previous lock was at beat 2; its corrected
   blocks then became the descrambler state of the next frame. Since
   `10e6e99` the receiver clears its frame offset while unlocked, and
   `check-lane-realign` relocks from beat 2 at 52 offsets of another shift
   and beat and fails on the receiver without the clear. The full-size
   simulations and coverage in the status table were run with this
   change (`runs/release-06.md`).
7. The pin table was made from the architecture's pin plan against the
   device database. The board's own netlist was not available, so the
   assignment must be compared with it before the image is used.
8. Device assumptions not confirmed by a vendor document: IDDRX2F output
   Q0 is the earliest bit, DELAYF accepts a MOVE pulse every other cycle,
   the PHYs add the RGMII receive clock delay, and the PLL phase settings.
   Pin timing is a hand-worked budget in `doc/clocks_resets.rst` with its
   assumed figures marked. nextpnr does analyse hold (`check-pnr-hold`),
   and the routed logs of seeds 1 to 4 of `65bcf45` have no hold
   violation, but it models
   the global and edge clock trees at zero delay and times no path on the
   240 MHz edge clocks, so hold from clock skew and the gearboxes' edge
   clock side are covered only by the budget. The bitstream was never
   loaded into a device.
9. The forwarded clocks are checked in the netlist (`check-fwd-clock`) and
   by their routed delays, 0.250 ns on each side with no skew on seeds 1
   to 4 of `65bcf45`, against a bound of 0.5 ns derived in
   `doc/clocks_resets.rst`. Because the clock trees count as zero delay,
   the real skew rests on the budget's assumed figures.
10. The netlist smoke test simulates everything but the five device
    wrappers, which are replaced by the testbench's models, without delays
    and in two states. Its netlist keeps the nets the testbench probes (171
    LUT4 and 168 flip-flops more), so it is not bit for bit the netlist that
    is placed. The reset scenarios are not run on it, and its DP16KD model
    is the project's own. Its synthesis runs the block RAM output register
    step, as the placed netlist's does (`runs/release-07.md`). In the
    four-state run the lanes never lock, so the
    event path is checked idle only. Three registers that feed crossings
    without a reset have initial values, which the four-state run needs.
11. CI runs seed 1 of the short scenario; `make sim-top-full` runs 14 seeds.
12. A lane whose gap record is taken in while its previous one has not been
    passed by a close keeps the earlier start, so a lane that is down or
    timed out and later brings a fragment between the two records has the
    other lane marked missing where its data was complete. No case covers
    it. The merger's hit requester asks the next lane ahead on a property
    argued in the RTL and worked cycle by cycle in the design review, but
    not asserted; a planted requester that breaks it is caught by
    `one_hit_ahead`.
13. While lanes have a gap in force, the merger closes a tag only after
    its gap scan has covered each of them, up to g + 2 more cycles for g
    such lanes. The event rate in that state was not measured.
14. A relocking lane's first value is unwrapped from the lag of its
    watermark before the loss, which is exact only if the age of its data
    changes by less than about 817 us across the outage. The first lock of
    an epoch still needs data younger than 1.64 ms, and unwrapping while
    locked assumes consecutive values less than 32,767 crossings apart.
15. Only the core reset (`CONTROL` bit 1) and the lane reset of both sides
    (bit 2) can be asserted alone. A system reset comes only with power-up
    or a loss of the system PLL and restarts the sequencer, so the core, the
    lanes and the reference PLL are reset with it; a receive port's reset
    and one side's lane reset have no control of their own. The top-level
    testbench forces them. A system reset drops the event FIFO's committed
    entries not yet read (26 to 46 events in the reset runs). Whether the
    system PLL's output stops or runs on when it loses lock is not known.
    `check-top-oscillator` simulates the case in which it stops; the case in
    which it runs on was run only in a bench of the sequencer alone, which
    is not kept.
16. `phy_reset_n` is low for about 2 us after power-up, where PHYs commonly
    ask for 10 ms; the host can hold a PHY in reset with `PHY_CONTROL`. On a
    reference loss the PLL is reset one cycle before the core reset request,
    so busy may keep its last value (read from the RTL, not simulated).
17. Register replies took 2 to 22 us under design traffic and a 1,500-byte
    echo up to 84 us. The testbench's "backlog drained" step compares
    against the reference, which follows the merger's closes, so it cannot
    see a merger that stops closing.
18. Lane counter reads lag the true count by up to one scan round (1.4 us),
    and read as unknown in four-state simulation until the first round
    after configuration. The counter bank's RAM kinds rely on the splitter
    engine pulsing at most one lane of a side in a cycle; simulation checks
    this, no proof does.
19. The shared splitter engine has no derived bound on how long a word
    waits to be taken; the 14-lane test saw 16 of the 20 cycles between a
    lane's words, with no word lost. The hand-over holds a frame up to 6
    cycles to keep the decoder pair's 17-cycle spacing, and the frame
    store's read window with that hold is argued, not simulated at its
    limit.
20. The Murphi models are abstract: a 4-entry FIFO with pointers modulo 8,
    and a bridge with four request identities. They leave out data widths,
    the synchronizer depth and the time-out's length.
21. The adjacent-crossing mode (the requirements' later change) is not
    built.

22. Since `836711d` the merger's hit request crosses the die in two
    registers and each buffer moves its hits into an output register on
    its own, so the requester's decision is no longer a full-design worst
    path. Since `a5507ec` the candidate tree's first-level compares are
    registered from the lane ports, so one subtraction is left before
    `group_q`, and the merger alone meets 113.1 to 116.2 MHz, limited by
    `group_q` into `side_q` and `forcing` into `group_q`
    (`runs/ooc-core.md`). The moved compare ends the buffer's head path,
    which reached 17.01 ns on one trial placement with 9.38 ns on
    `head_is_gap` (`runs/pnr-12-boxes-and-ram-registers.md`). A pick from
    six parallel compares made the tree one subtraction deep but no
    placement with it routed (`e90ffad`, reverted,
    `runs/pnr-11-closure-trials.md`). With one candidate copy a side stage,
    the path from the copies to the compares of a side's four groups
    crosses the four bands of its half in one cycle.
23. The merger's request queue (32 entries, at most 28 counts) and tag
    queue (16 entries, at most 12 closes) have bounds argued from
    `pending` and the queue levels, not proven. A push into a full merger
    queue stops a simulation, and a planted two-entry request queue is
    caught, but the check is left out of synthesis, so the netlist runs do
    not have it. The saturating counters (`events`, `late_drops`,
    `stall_timeouts`) hold on their carry, which no test reaches.
24. A probe can start with the span computed for the other side: when a
    verdict flips `probe_up` and the next sweep ends in the following
    cycle, the probe uses the span of the side just finished. The lane
    runs saw 68 such probes, all at taps 29 to 54, where both spans are 24.
    With the tap within 24 of an end of the delay line the probe could ask
    for more taps than the line has, and the tap counter would then differ
    from the cell until the next load. Found by reading the RTL; the fix
    changes behaviour and was not made.
25. The command path is 1,761 logic cells against the estimate's 800.
    Its crossing now carries the encoder's 52 scrambler flip-flops; in the
    routed full design the core-to-lane pairs' largest delays are 3.29 to
    4.01 ns on the seeds of `65bcf45`, against 16.7 ns. The serializer's
    serial parity was compared with the old parallel parity over 1,241,577
    cycles in a bench outside the repository; inside it,
    `check-cmd_path` checks the frames on the line.
26. `mac_rx` samples each byte of `own_mac` one byte time before it
    compares it, so a change of the address during a frame's address field
    gives an undefined match. The responder takes `own_ip` a cycle late
    for its address compares and assumes it does not change between the
    frame's start and its sums; no test changes it there.
27. Yosys maps every compare with a constant wider than four bits onto a
    carry chain, and some LUT4s are plain inverters feeding synchronous
    resets, which cost cells in several units. abc9 moves a unit by about
    10 to 70 cells when only a name changes, so unit-alone sizes are good
    to that much.
28. `lane_handover`'s decoder feedback registers (8 flip-flops a lane)
    have no load; synthesis removes them in the flat design, but
    `make size-table` counts them. `make lane-ooc` starts every seed of
    both units at once.

29. nextpnr reports only the largest routed delay of each clock pair. On
    the seeds of `65bcf45` the core-to-system pair's is 6.39 to 6.53 ns
    against 8 ns, and the right lane clock to system pair's 7.36 ns on the
    LED synchronizer `all_locked_sync`, which the clock and reset plan
    leaves without a bound. On seed 2 of `e165236` the core-to-system pair
    reached 8.02 ns on that synchronizer, and its holding-register paths
    were not read against their bound on that seed (`runs/release-04.md`).
    On seed 8 of `4cde5c6`, the netlist before the narrower lane read
    (`make pnr`, `runs/pnr-16-router-margin.md`), it is 8.26 ns on the same
    synchronizer, from lane 20's enable flop, so `make pnr` failed on the
    pair as well as on the core clock; the holding-register paths of that
    pair were not read against their 8 ns bound there either. On the
    committed seed 8 of `3d2b150` the pair's largest delay is 6.70 ns.
    On seed 2 of `e5220f8` it is 9.41 ns on the same synchronizer, from
    lane 20's enable flop, and `make pnr` fails on the pair
    (`runs/release-10.md`).

30. The floorplan keeps every system flop in the system box (rows 1 to
    21), while the placer may put the system block RAMs in rows 70 and 82.
    Since `7a728a8` every system RAM's read port has its output register
    (0.72 ns clock to output instead of 4.26), which removed the RAM
    outputs from the worst paths, but a RAM's address, clock enable and
    output enable still make the hop from the box in one cycle (the receive
    FIFO's read enable, 8.86 and 9.05 ns on seeds 3 and 4 of `65bcf45`).
31. The block RAM output register step (`flow/bram_outreg.py`) changes
    the netlist after synthesis. Its test design is compared before and
    after the step under random stimulus (`check-bram-outreg`). The
    release's netlist smoke test ran on a netlist without the step, because
    that flow made its own synthesis; it now runs the step too and passes
    with it (known issue 10). No core RAM qualifies, because their outputs
    feed logic directly.
32. The counter bank now acts on a clear one cycle after the strobe, while
    `most_words_held` and the merger still act on the strobe itself. The
    interface gives no exact cycle for a clear, and the lane-core bench
    allows 64 pulses of slack, so it could not see a one-cycle shift either
    way.
33. `13a1af2`, after the release, rewrites the splitter engine's pick (a
    plain data path instead of a reset through LSR, lanes taking their
    events from `grant`, a shorter arrival compare), shown equal to the old
    engine by Yosys `equiv_induct` at four lanes only, with the new reset
    argued. The lane core alone then met 117.1 to 125.6 MHz (112.0 to 123.7
    MHz on `ae5d9f3`, with the status copy). The routed figures of
    `runs/release-06.md` do not include it. In trials of the full design with it
    (netlist P in `runs/pnr-12-boxes-and-ram-registers.md`) seeds 1, 2 and
    4 routed at 52.5 to 75.1 MHz core and 95.7 to 105.1 MHz system, no
    better than the release, and the `ready` to `pick` path keeps its
    eight logic levels. On one of them the event FIFO's `fetch`, which
    drives the read enable of all 32 bank RAMs, was the system clock's
    worst path (10.45 ns).
34. Weaknesses of the changes after `ffa03d5`, found while making them: the
    receive FIFO's `rd_more` flag relies on a commit being ahead of the
    read pointer and within the depth, which simulation assertions check
    and no proof covers; the responder's split replay compare has an
    assertion but no planted fault; with its 2:3 clock ratio the
    `check-cmd_path` bench never starts a command at serializer positions
    8, 11, 14, 17, 18 or 21; Yosys merges two equal flops when only one of
    them carries `keep`, so every copy must carry it; the planted synthesis
    of `check-core_merger_copies` has no time-out; the responder answers
    every frame one cycle later than before, and a freed MAC slot is taken
    a cycle later by the packetizer. `flow/endpoint_slack.py` missed a
    9.36 ns path through the register bridge that nextpnr reported (it gave
    7.74 ns) and takes 4.26 ns for every unregistered block RAM read, where
    nextpnr gave 4.10 ns on one port; it does not time I/O registers, the
    PLLs or the clock trees. Until `f29c7ee` the post-route dump of `make
    pnr` failed on every block RAM (nextpnr's parameter map has no `get`),
    so the endpoint lists of `runs/pnr-13-endpoint-slack.md` came from a
    trial copy of the script that differed only there;
    `check-pnr-net-delays` now runs the flow's own scripts on a small
    routed design.
35. Weaknesses of the changes after `039e6cf`, found while making them:
    the status copy makes the watermark and lane up flags reach the merger
    a cycle later, which was argued safe from the watermark's rules and
    passes the unit and top-level testbenches but has had no separate
    design review; `keep` on the status copies and the side read's select
    does not guard against merging, because they are not duplicates, so
    their checks count the copies' loads and planted removals instead; the
    merger's drop search still runs from the bands' match bits through a
    central search (7.9 to 8.8 ns out of context); the core reset copies of
    this change have since been taken out again
    (`runs/pnr-16-router-margin.md`); the command serializer's
    position copies share one LUT a position bit across the four copies;
    the lane receiver's state and probe resets map to five to seven LUT
    levels depending on Yosys's ordering, and the receiver alone fell from
    206.8 to 222.3 MHz to 182.8 to 208.3 MHz on it, still above 160.
36. Weaknesses of the changes after `d8da89e`, found while making them:
    the narrower lane register read (`3d2b150`) moves the register offset's
    pick from `core_regs` into each `side_read`, which now decodes the
    offset itself; it passes `check-core_regs` (with a planted wrong
    offset), `check-register_map`, `check-core_top_read` and the top-level
    testbenches but has had no separate design review. The release run on
    `031ad70` placed and routed seeds 1, 2, 3 and 8 exactly as the trials
    of the same seeds (`runs/release-08.md`), and the one on `2d15c11`
    seeds 2 and 8, and seed 1 as far as its trial ran, exactly as the
    trials with the same options (`runs/release-09.md`). Router2's margin of 8 tiles was chosen from the first trials
    and not compared with other values on a full run; margins of 8 and 16
    behaved alike on a placement routed without timing.
    Router2's timing-driven rip-up (`2d15c11`) was tried on the committed
    netlist only, on seeds 1, 2, 3, 5, 7, 8, 9 and 10
    (`runs/pnr-17-timing-ripup.md`, `runs/release-09.md`); how it was
    changed between the nextpnr source read for it and the 0.11.1 release
    that runs it was not checked. With it a run that cannot meet timing
    ends only at the time limit, so a failing seed costs the full 120
    minutes and leaves no routed report to diagnose it from. The small
    place and route checks (`check-pnr-hold`, `check-pnr-net-delays`) use
    the same options and passed, but none of their designs fails setup
    timing, so none shows how the option ends on such a design.
37. Weaknesses of the changes after `9624ee3`, found while making them.
    The probe's held outward steps keep a probe from crossing the eye's
    edge within four lane cycles of the middle of a frame, but a shift can
    still start there in two ways: on a jittered edge, when every sample
    of the tap held over the middle falls the right way (at most 4^-n for
    n samples each side), and when drift carries the edge across the held
    tap (about one hold in 30 on the edge tap at 7.5 ps/us). Either frame
    passes unflagged only if the shift also ends exactly with it. The hold
    assumes that a delay step reaches the capture within 9 lane cycles,
    which is the receiver's own allowance and not a hardware figure, and no
    testbench assertion checks the hold window. `check-lane-edge` runs seed
    1 only and sets no limit on the frames lost to flags (1.8% at
    7.5 ps/us with `PROBE_INTERVAL` 53, 7.0% at 30 ps/us with 13, against
    1.6% and 6.2% before); `check-lane-tracking` and `check-lane-probes`
    hold the loss at the specification's rates. The top-level bench's line
    model still samples random bits within 150 ps of every edge, so only
    the lane bench has a clean edge. `check-cmd_reset` runs one command
    pair at the unit level with 12 and 8 ns clocks, not `daq_top` with
    four pairs and `CONTROL` writes, and the hand-over's decoder feedback
    toggle, which has no load, is not tested. A lane reset still flips
    `lane_rx`'s frame toggle, on purpose, and the frame it announces is
    flagged; `core_regs`'s probe toggle can change on the configuration
    reset, which costs at most one extra probe. Any low pulse on the
    system PLL's lock, however short, now gives a full system reset. While
    the oscillator is stopped the reference side runs on and is reset by
    the first system clock edges after the return; `PROBE_INTERVAL` and the
    hand-overs' slot decisions, which only configuration sets, keep their
    values. The case of the system PLL's outputs running on while unlocked
    was run only in a bench of the sequencer alone. Each buffer's
    `words_held` now counts down on the merger's pop, which reaches it
    from across the die, and the splitter engine's room checks compare it
    with one of two bounds picked by the head bit.

## Layout

| Folder | Content |
| --- | --- |
| `rtl/` | SystemVerilog: `lane`, `decoder`, `core`, `sys`, `top`, `pkg`, and `phy/ecp5` device wrappers |
| `model/` | bit-exact C++ model with a C interface, its tests, and the Murphi models |
| `tb/` | unit, top-level, netlist and four-state testbenches, behavioural models of the device wrappers |
| `constraints/` | pin table and the generated LPF |
| `flow/` | synthesis, packing, floorplan and report scripts |
| `mk/` | one make fragment per area |
| `scripts/` | check runner, pin generator, planted-fault runner |
| `tests/` | generated decode table, planted-fault table, known failures |
| `runs/` | run records |

