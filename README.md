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
| `make pnr` | synthesis, place and route and `ecppack` of the full design on the committed seed (4); `SEED=n` for another. A run is stopped after 80 minutes (`PNR_TIME_LIMIT`) |
| `make release` | from a clean checkout into an empty build folder: every result above, the out-of-context unit runs and place and route on seeds 1 to 4, with a summary in `build/release/summary.md` |

## Status

Figures below come from commit `a724288` or later, as each run record
says: `.ci/run` on `4f2a108`, the release simulations on `4f2a108` and
`f8eba30` (`runs/sim-06-release.md`), the out-of-context lane core on
`a724288` (`runs/ooc-lanecore.md`), and size and place and route on
`24afe4d` (`runs/pnr-06-routed.md`). The RTL of `4f2a108` is that of
`24afe4d`. After `f8eba30` the RTL changed in the
fragment buffer, which now runs its block RAMs as 2048 x 9 true dual-port
RAMs, and in the merger, whose per-lane work moved into a stage for each
die side without changing its behaviour. `make check` passes on `24afe4d`
(49 passed), and all 21 release runs pass on `4f2a108` with the figures of
`f8eba30`. The merger's split was also shown equivalent to the single block
by a Yosys sequential equivalence run whose scripts are not in the
repository.

| Requirement | State | Figure and run |
| --- | --- | --- |
| Full size: 28 lanes, both ports, every pin | met | 105 user pins in `constraints/pins.csv`, checked against the device database by `check-pins` |
| Bit-exact model, every error pattern of weight up to two exhaustively | met | `check-model-code` (650,753 checks) |
| RTL decoder matches the model bit for bit, weight three included | met | `check-unit-decoder` (every message with every pattern of weight up to 3), `check-lanecore-decoder` (the image's shared decoder pair against it) |
| Self-checking top-level testbench against the model, in CI | met | `check-top-short`: 28 lanes, errors, drift, lane drop, core reset, reference loss (`runs/sim-01-top-testbench.md`) |
| CI lints, synthesizes the whole design and packs it | met | `.ci/run` on a clean export of `4f2a108` with an empty HOME: 49 passed, 0 failed in 7 minutes |
| Planted faults caught by CI, one in the constraints | met | `check-faults`, four rows of `tests/faults.csv` |
| Burst of 500 us at full occupancy absorbed without busy | met, thin margin | highest lane 1,456 / 1,375 / 1,172 words at 2.8 / 4 / 14 words an event against busy at 1,480 (`runs/sim-06-release.md`) |
| Busy before any overflow | met | overload run: busy at 5,716 us, no overflow word, headers up to 1,190 us old with every event matching |
| Stall time-out while busy is asserted | met | stall run: lane 9 timed out 1,007 us after its stall, busy on |
| Lost data marked: relock, uncorrectable headers | met | relock run: lane 9 missing from 1,237 events; gap records in `check-unit-frag-buffer` and `check-model-builder` |
| Relock within 100 us | met | lane relock in 13.6 to 15.6 us (`runs/ooc-lane.md`, `check-lane-relocks`) |
| Forwarded clocks at a fixed phase to the reference on both sides | met by structure | `check-fwd-clock` on the synthesized netlist; routed skew not checked |
| Every unit timed alone at a third above its clock | met | `runs/ooc-*.md`: lane 160 MHz, core 107 MHz, system 167 MHz; lane core 114.5 to 125.6 MHz on `a724288` |
| Testbench covers 90% of the RTL's lines | met | 94.2% (2,863 of 3,039 lines) on `38f65b6`, whose RTL is that of `24afe4d` |
| Size | above the estimate | 62,070 of 83,640 logic cells (74%), 38,585 flip-flops (46%), 165 of 208 block RAMs in `check-pack` on `24afe4d`, against the requirements' estimate of 50,600 LUTs |
| Full design placed, routed and packed | met on seeds 3 and 4 | `make pnr` on `24afe4d` routes and writes a bitstream on the committed seed 4 and on seed 3; seeds 1 and 2 do not finish (`runs/pnr-06-routed.md`) |
| Every clock met with real I/O, on four seeds | not met | seed 4: lane clocks 115.4 / 118.0 MHz against 120, core 71.0 against 80, system 79.7 against 125; RGMII receive 165.9 / 172.6 against 125 (`runs/pnr-06-routed.md`) |
| Gate-level smoke test, four-state run of the whole design | not built | see known issues |

## Known issues

Misses, failing checks, parts not built and weaknesses, in one list.

1. Four fabric clocks miss their targets after routing on seed 4
   (`runs/pnr-06-routed.md`). The system clock reaches 79.7 MHz against
   125: the responder's register write crosses 27 columns to the clock
   enables of the destination IP register, 11 of its 12.6 ns in routing,
   and the system side has no region. The core clock reaches 71.0 MHz
   against 80: the central `rejoin_check` register picks the watermark
   operand that the merger's groups share, and the operand crosses between
   the RAM-row bands in the same cycle (12 of 14.1 ns in routing). The lane
   clocks reach 115.4 and 118.0 MHz against 120, inside a receiver's pad
   box, on the synchronous reset of `sweep_rivals`. Two fixes were tried
   and left out: decoding the system register write a cycle early raised
   the system clock to 82.1 MHz but the new placement cost the core clock
   6 MHz, and a second watermark compare a lane that takes `rejoin_check`
   out of the data path added 1,278 logic cells and the design no longer
   routed on seed 4 (`runs/pnr-06-routed.md`).
2. The design routes on seeds 3 and 4 of four. On seed 1 router2 fell to 4
   overused wires and then rose again, and on seed 2 the placer's
   refinement stalled (`runs/pnr-06-routed.md`). The route depends on the
   floorplan's bands and on the merger groups' word shares being kept as
   cells of their own: without them router2's overuse turned back up at
   1,807 wires or more on every run. Hold, the pins' timing and
   the routed skew of the forwarded clocks are not reported by nextpnr and
   were not checked, and the bitstream was not loaded into a device.
3. The image is above the requirements' size estimate of 50,600 LUTs, at
   62,070 logic cells on `24afe4d`, 74% of the device against the static
   placer's 70% target (`runs/synth-04-size-reduction.md`). Out of context
   a lane takes about 1,460 logic cells: its receiver 550, hand-over 44,
   half a decoder pair 188 and a fourteenth of its side's splitter engine
   and buffers 675 (`runs/ooc-lanecore.md`, before the buffer's change to
   2048 x 9 RAMs, which took 62 LUTs off each buffer). The merger with its
   packer is about 10,000 cells.
4. The burst margin at 2.8 words an event is thin: 24 words measured under
   the busy level. The event FIFO's write port takes one 4-byte entry a core
   cycle (320 MB/s), so the FIFO fills only 83 MB/s faster than the ports
   drain it. A wider write port would return margin. Design traffic that
   follows a 2.8-word burst raises busy while the backlog drains.
5. Eye tracking costs data. Each probe that finds the eye edge damages its
   frame, which the decoder marks and the splitter turns into a gap record:
   about 0.3 to 1% of frames with no drift and 4 to 5.5% at 7.5 to 30 ps/us
   (`runs/ooc-lane.md`, `runs/sim-01-top-testbench.md`). The probe rate is
   fixed for the testbench's drift rates and is not a register.
6. Residual errors of the code: a pattern of three or more errors that is
   miscorrected passes unmarked with a wrong word, and so does the next
   frame through the descrambler. A hybrid that restarts while its lane
   stays locked gives one wrong word the same way. The splitter drops
   values above `bx_count`, which bounds the damage to a watermark.
7. The pin table was made from the architecture's pin plan against the
   device database. The board's own netlist was not available, so the
   assignment must be compared with it before the image is used.
8. Device assumptions not confirmed by a vendor document: IDDRX2F output
   Q0 is the earliest bit, DELAYF accepts a MOVE pulse every other cycle,
   the PHYs add the RGMII receive clock delay, and the PLL phase settings.
   Pin timing is a hand-worked budget in `doc/clocks_resets.rst`; nextpnr
   does not time the pins or report hold.
9. The forwarded clocks are checked in the netlist only (`check-fwd-clock`):
   both come from the reference PLL's 40 MHz feedback output through
   ODDRX1F with no reset or divider. The skew between the two sides after
   routing and the PLL's own phase to its input are not checked.
10. Not built for the release: a smoke test of the synthesized netlist and
    a four-state Icarus run of the whole design (four-state runs exist for
    the transmit path, the command path and the decoder's reset only). The
    routed crossings are checked through nextpnr's largest delay of each
    clock pair, which on seed 4 is below the smallest bound of the pair's
    crossings and so bounds all of them, the lane frame store (100 ns) and
    the command frame (58 ns) included (`runs/pnr-06-routed.md`). The frame
    store's latest core-side read is argued in `doc/clocks_resets.rst` but
    not simulated at its limit.
11. CI runs seed 1 of the short scenario; `make sim-top-full` runs 14 seeds.
12. The merger takes gap records in lowest lane first. A lane with two gap
    records can take both in before a fragment of another lane that falls
    inside the first shows at the head, and that event is then built
    without the lane marked missing. The reference builder follows the RTL,
    so the testbench cannot see it (`runs/sim-02-merger-faults.md`).
13. While lanes have a gap in force, the merger closes a tag only after
    its gap scan has covered each of them, up to g + 2 more cycles for g
    such lanes. The event rate in that state was not measured.
14. A lane that relocks while its data is more than 65,535 crossings old
    unwraps its first value a lap too high, because only that value is
    unwrapped against `bx_count`.
15. Lane counter reads lag the true count by up to one scan round (1.4 us),
    and read as unknown in four-state simulation until the first round
    after configuration. The counter bank's RAM kinds rely on the splitter
    engine pulsing at most one lane of a side in a cycle; simulation checks
    this, no proof does.
16. The shared splitter engine has no derived bound on how long a word
    waits to be taken; the 14-lane test saw 16 of the 20 cycles between a
    lane's words, with no word lost. The decoder pair needs a lane's frames
    at least 17 core cycles apart; a new slot decision could bring two to 11
    cycles, which is not tested.
17. The Murphi models are abstract: a 4-entry FIFO with pointers modulo 8,
    and a bridge with four request identities. They leave out data widths,
    the synchronizer depth and the time-out's length.
18. The adjacent-crossing mode (the requirements' later change) is not
    built.
19. Yosys merges the two `candidate_copy` registers of the merger's side
    stages into the central `candidate_q` flip-flops, although they are
    declared with `keep`, so the compares of both sides are fed from one
    register. The copies were meant to halve that fan-out.

## Layout

| Folder | Content |
| --- | --- |
| `rtl/` | SystemVerilog: `lane`, `decoder`, `core`, `sys`, `top`, `pkg`, and `phy/ecp5` device wrappers |
| `model/` | bit-exact C++ model with a C interface, its tests, and the Murphi models |
| `tb/` | unit and top-level testbenches, behavioural models of the device wrappers |
| `constraints/` | pin table and the generated LPF |
| `flow/` | synthesis, packing, floorplan and report scripts |
| `mk/` | one make fragment per area |
| `scripts/` | check runner, pin generator, planted-fault runner |
| `tests/` | generated decode table, planted-fault table, known failures |
| `runs/` | run records |
