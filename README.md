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
| `make pnr` | synthesis, place and route and `ecppack` of the full design on the committed seed (41); `SEED=n` for another. A run is stopped after 120 minutes (`PNR_TIME_LIMIT`) |
| `make release` | from a clean checkout into an empty build folder: every result above, the out-of-context unit runs and place and route on seeds 44, 45 and 46 and the committed seed, with a summary in `build/release/summary.md` |

## Status

The figures below come from the release run `make release` on `b9d405b`
from a clean checkout into an empty build folder (`runs/release-13.md`),
unless a row names another run. `b9d405b` mends finding I15 of
`doc/design_review.rst`: a command pair ends the frame on the line at a
lane reset instead of cutting it, a `FAST_CMD` written right after a core
reset stands, and a frame built in the cycle before a core reset goes out.
`check-cmd_restart` fails on `92984ee` with 5,547 errors and passes on the
new RTL, and no check is listed as a known failure. Every release step
passed but one: the committed seed 41 meets every clock with no hold
violation and the bitstream packs, but seeds 44, 45 and 46 did not route,
so the requirement of a second seed is not met (known issues 1 and 2).
Seed 41 was the only one of 58 seeds of this netlist that routed
(`runs/pnr-20-lane-reset-drain.md`). The commits after `b9d405b` change
only this file and `runs/`. `v1.3` stays on the last release in which two
seeds met every clock (`97c8750`, `runs/release-12.md`), whose command
pairs have the faults of I15.
`.ci/run` on a clean export of `bedab96` with an empty HOME: 75 passed, 0
failed, exit status 0, in 15 minutes beside place and route runs. The
commits after it change only this file and `runs/pnr-20-lane-reset-drain.md`.

| Requirement | State | Figure and run |
| --- | --- | --- |
| Full size: 28 lanes, both ports, every pin | met | 105 user pins in `constraints/pins.csv`, checked against the device database by `check-pins` |
| Bit-exact model, every error pattern of weight up to two exhaustively | met | `check-model-code` (650,753 checks) |
| RTL decoder matches the model bit for bit, weight three included | met | `check-unit-decoder` (every message with every pattern of weight up to 3), `check-lanecore-decoder` (the image's shared decoder pair against it) |
| Self-checking top-level testbench against the model, in CI | met | `check-top-short`: 28 lanes, errors, drift, lane drop, core reset, reference loss, and the lock LED (`led[1]`) against the receivers' lock; `check-top-resets`: a lane side, a receive port and the system reset alone, ARP and echo on both ports; `check-top-oscillator`: the oscillator stopped for 20 us and restarted |
| CI lints, synthesizes the whole design and packs it | met | `make check` in the release run on `b9d405b`: 75 passed, 0 failed, no known failure; `.ci/run` as above |
| Planted faults caught by CI, one in the constraints | met | `check-faults`, four rows of `tests/faults.csv` |
| Sustained rate: 1.34 Gb/s in, about 1.7 Gb/s out | met | sustained run: 1.338 Gb/s of hit data in (band 1.277 to 1.411), 0.804 and 0.800 Gb/s out on ports 0 and 1 and 1.604 Gb/s together on the wire, with event headers and UDP framing (band 1.542 to 1.715), no busy |
| Burst of 500 us at full occupancy absorbed without busy | met, thin margin | highest lane at the end of the burst 1,455 / 1,374 / 1,173 words at 2.8 / 4 / 14 words an event against busy at 1,480, one word more than on `2d15c11` because `WORDS_HELD` now counts the buffer's head; single-hit 2.8-word events at 7.23 core cycles against the 7.69 needed (`check-core_merger_burst_single_hit`) |
| Busy before any overflow | met | overload run: busy 5,715 us after the first fragment (5,702 expected), no overflow word, headers up to 1,192 us old, all 132,874 events matching |
| Stall time-out while busy is asserted | met | stall run: lane 9 timed out 1,006.6 us after its stall, with busy asserted |
| Lost data marked: relock, uncorrectable headers, gap records in any order | met | relock run: lane 9 missing from 1,188 events; gap records against the specification's rule in `check-core_merger_gap_order`, `check-core_merger_gap_key_order` and `check-top-short`; frames sampled by a probe past the eye's edge flagged (`check-lane-edge`: no unflagged wrong frame in 200,000 at 7.5 ps/us and 30 ps/us, clean and 20 ps jittered edges) |
| Relock within 100 us | met | every lane locked again 14.8 to 25.6 us after a lane reset in the four long reset runs; 13.6 to 15.6 us in `check-lane-relocks` |
| Each reset alone in mid-traffic, with an access in the first cycle after it | met in simulation | `check-top-resets` and four long reset runs in `sim-top-full`: each lane side, both sides, each receive port and the system reset in design traffic, each followed by an access in its first cycle; every lane-event pair of an outage marked missing, the datagram sequence restarting at 0 after a system reset, only the frame in progress lost at a receive reset; on the current RTL, 1,295 core resets of 1 to 40 core cycles at every slot phase, 440 of them followed by a `FAST_CMD` write 0 to 21 cycles after the release, 1,934 lane resets (every length from 1 to 60 lane cycles at every lane cycle of the frame, long, back to back, with core resets and as clock restarts), every frame decoded as a hybrid's receiver decodes it, correcting two errors a codeword: no cut frame and no good frame with content the encoder did not build (`check-cmd_restart`); only the core reset and the lane reset of both sides can be asserted alone on the board (known issue 15) |
| Forwarded clocks at a fixed phase to the reference on both sides | met by structure | `check-fwd-clock` on the synthesized netlist; routed delay 0.250 ns on each side and no skew between them on seeds 1 to 4 of `65bcf45`, with nextpnr's clock trees at zero delay (known issue 9) |
| Every unit timed alone at a third above its clock | not met for the system side timed whole on one seed | lane receiver 200.8 to 217.6 MHz against 160; hand-over 208.9 to 233.6, lane core 112.4 to 125.4, counter bank 119.9 to 123.0, merger 116.2 to 120.0, core registers 199.5 to 213.9 and command encoder 169.4 to 185.2 against 107; command serializer 286.3 to 297.2 against 160 (the out-of-context steps of the release run on `b9d405b`); system units 175.5 to 240.6 against 167. The system side timed whole meets 167 MHz on seeds 1 and 2 (171.4, 178.0) and misses on seed 3 (163.5 MHz) on the packetizer's `readout_enable` from the system registers |
| Testbench covers 90% of the RTL's lines | met | 95.5% (3,499 of 3,663 lines) in the release run on `b9d405b` |
| Smoke test of the synthesized netlist | met | `gate-smoke` in the release run on `b9d405b`: sustained scenario on the netlist, 5,883 events and 2,058,666 checks, 199 and 198 datagrams at the pins of the two ports; short scenario 413 events compared and 14 / 14 datagrams; every timestamped line equal to the RTL run's (76 and 99 lines); `led[1]` compared in 1 and 1 windows (sustained) and 3 and 3 (short) with no mismatch; a planted stuck-at bit caught |
| Four-state run: no unknown control output after reset | met | `xprop-top` in the release run on `b9d405b`: 150 us after the last reset, 21,610 system clock cycles and 85,143 pin changes with no unknown value; a planted control register without reset is caught |
| Size | above the estimate | 60,038 of 83,640 logic cells (71.8%), 44,059 flip-flops (52.7%), 193 of 208 block RAMs in the release run on `b9d405b` (60,021 and 44,043 on `97c8750`, before the command pair's lane reset rule and `DRAIN`), against the requirements' estimate of 50,600 LUTs |
| Every clock met with real I/O, hold too, on the committed seed and one other | met on the committed seed only | release run on `b9d405b` (`runs/release-13.md`): seed 41 (committed) lanes 131.4 / 131.3, core 81.7, system 140.5, RGMII receive 169.5 / 154.4 MHz, no hold violation, the forwarded clocks with no skew, every bounded crossing within its bound (core to lanes 3.14 and 2.66 ns against 16.7, core to system 6.17 ns against 8); seeds 44, 45 and 46 did not route (known issues 1 and 2). On `97c8750` seeds 12 and 7 met every clock (`runs/release-12.md`) |
| Bitstream | packed | seed 41 of the release run on `b9d405b`, SHA-256 `d895da0e600e3a0120b8d25066a61c9dba3d684e4c36092a290102ab3e1e45c9` (`runs/release-13.md`); not loaded on a board |
| Release | made, one step failed | `make release` on `b9d405b` (`runs/release-13.md`): every step passed but `pnr-seeds` (no second seed); not tagged. `v1.3` is on the release of `97c8750` (`runs/release-12.md`), which has the faults of I15, `v1.2` on that of `6b83558` (`runs/release-11.md`), which has the fault of I14 as well, `v1.1` on that of `2d15c11` (`runs/release-09.md`), which has the faults of I10 to I15, and `v1.0` on that of `031ad70` (`runs/release-08.md`) |

## Known issues

Misses, failing checks, parts not built and weaknesses, in one list.

1. Every clock meets on one seed of the current netlist (`0b35e3c1212d`):
   seed 41, the only one of its 58 seeds tried that routed
   (`runs/pnr-20-lane-reset-drain.md`). The release run on `b9d405b`
   (`runs/release-13.md`) therefore fails its requirement of a second seed:
   seeds 44, 45 and 46 did not route. Seed 41 reaches 81.7 MHz core (0.26
   ns of slack, one endpoint within 0.5 ns: the left splitter engine's
   `s1_head`, 12.24 ns with 6.55 ns on one buffer's head bit), 131.4 and
   131.3 MHz on the lane clocks and 140.5 MHz system. The release on
   `97c8750` (`runs/release-12.md`, tag `v1.3`) met every clock on seeds 12
   and 7, with the command pair faults of I15. The earlier netlists'
   figures and the attempts made on each clock are in the run records from
   `runs/pnr-05-floorplan.md` to `runs/pnr-20-lane-reset-drain.md`.
2. The design routes on few seeds. Of seeds 1 to 12 of `85a4845` router2
   finished on seeds 7 and 12, on one of 39 of `73b9451`, on one of 58 of
   the current netlist (seeds 1 to 46 and 50 to 61) and on none of 34 of
   the two netlists of the same RTL before it. The failing runs reach their
   lowest overuse at iterations 23 to 61 and rise again, and seed 58 came
   down to 9 overused wires and stayed between 17 and 42 for 190
   iterations; 16 of the 92 seeds of the current RTL's netlists stayed in
   the static placer's strict legaliser, for a reason not found. Tiny RTL changes give Yosys a different mapping of unrelated
   logic, so every netlist is a new draw, and the mean overuse at router2's
   20th iteration ranged from 1,565 to 2,538 over the last five netlists. A
   seed that does not route runs until the 120-minute limit, because
   router2's timing-driven rip-up keeps rerouting its failing arcs (item
   36). The image fills 71.8% of the logic cells, above the static placer's
   70% target, and 193 of the 208 block RAMs, so the floorplan has little
   room to move. The overuse sits beside the upper left lane box (rows 56 to
   79, columns 16 to 55), where the band of block RAM row 70, the left
   splitter engine's block RAMs and the receivers of lanes 7 to 13 meet, as
   on every netlist since `800e084` (`runs/pnr-15-routability.md`). A
   router2 margin of 12 tiles and sharing factors of 1.1 and 1.05 did not
   help, and no floorplan change was tried for that spot. The release's
   other seeds 44 to 46 were taken before any of them had routed.
3. The image is above the requirements' size estimate of 50,600 LUTs
   (60,038 logic cells on `b9d405b`, 71.8% of the device; 60,021 on
   `97c8750`; 60,080 on
   `4458e9b`; 59,852 on
   `e5220f8`; 59,478 on `3d2b150`; 63,121 on `00363db`). By unit (`make size-table` on `aed2cea`,
   `runs/synth-06-size-reduction.md`): the lane receivers take 14,438
   logic cells against 12,600, the splitters and buffers 16,334 against
   7,000 (583 a lane against 250), the merger 11,877 against 4,000, the
   register bus with counters, clocks and resets 4,817 against 1,800, the
   command path 1,761 against 800, the MACs and FIFOs 5,233 against 4,800,
   and the decoders 5,616 against 19,600. 15 block RAMs are left.
4. The burst margin at 2.8 words an event is thin: at the end of the
   header-only burst the highest lane holds 1,455 words against busy at
   1,480 (`runs/release-12.md`). The event FIFO's write port takes one 4-byte entry a core cycle,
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

29. nextpnr reports only the largest routed delay of each clock pair, so
    the report compares each pair's largest delay with its bound and does
    not read the holding-register paths below it one by one. Since
    `4458e9b` the lock LED's synchronizer takes one core flop, and the
    core-to-system pair's largest delay is on the register bridge's answer
    paths: 6.17 ns on seed 41 against 8 ns (`runs/release-13.md`; 5.27
    and 5.51 ns on seeds 12 and 7 of `97c8750`). Before it, the LED's AND of 28 lane lock flops
    and 28 enables set that pair's delay, 9.41 ns on seed 2 of `e5220f8`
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
    was run only in a bench of the sequencer alone. The splitter engine's
    room checks compare each buffer's `words_held` with one of two bounds
    picked by the head bit.
38. Weaknesses of the changes after `0b786b5`, found while making them.
    The floorplan leaves a cluster to the placer when its cells carry rules
    of two regions, for the links it knows (`DI`, `F1`, `FXA`, `FXB`,
    `FCI`, `WD`, `WAD`), taken from the ports of the packed netlist and not
    from nextpnr's own cluster list, which its Python interface does not
    show. It frees 6 to 10 cells on the netlists tried. Seed 5 of
    `4458e9b` still stayed in the strict legaliser, for a reason not
    found. router2's factor of 1.3 was chosen from four seeds of one
    netlist (`b554585`) against 2 and 1.5, with the floorplan before the
    cluster rule; no other value and none of router2's other weights were
    tried. A buffer now counts a word out a cycle after it leaves, so
    `words_held` and busy are one word high for that cycle. The drop search's flags are picked by side
    after their registers, equal to the old pick by the merger's own rule
    and checked by the merger's benches, not by a proof. The lock LED
    follows a lane's lock through the core's synchronizer, two core cycles
    and two system cycles later than before. `check-top-short` compares
    `led[1]` with the receivers' lock flops, so it checks how the LED
    combines and carries lock, not lock detection, and the bench never
    disables a lane, so the enable term of the LED is not exercised. It
    allows 2 us after each change and compares nothing within 25 us of a
    clock's return; during the system reset it expects `led[1]` to follow
    the lock, which the interface does not state. The sustained, burst and
    long reset runs and the netlist smoke test ran the check after the
    release run on `6b83558`, with no mismatch.

39. Weaknesses of the changes after `2473444`, found while making them.
    The command encoders count their own frame slots, which only the
    configuration reset restarts, so after the first core reset their slots
    no longer start where `slot_phase` is 0, and a frame's own crossing is
    any value, not a multiple of 10; the first frame after a release
    carries a crossing from 0 to 9. In the design only a lane reset now
    places a serializer's boundary afresh, so the serializer's guard
    window is exercised by `check-cmd_path` restarting the encoder's slots
    through `slot_rst`, which in the design only configuration does.
    `check-cmd_restart` runs one command pair at the unit level
    with 12 and 8 ns clocks, not `daq_top` with four pairs and `CONTROL`
    writes. The serializer's line share adds about 120 LUTs and 94
    flip-flops a pair out of context. The command frame crossing now passes
    an XOR into `sending`; the core-to-lane pairs' largest routed delays
    include it.
40. Weaknesses of the changes after `92984ee`, found while making them.
    A lane reset now waits for the end of the frame in progress, up to
    250 ns, before its pair goes low, and a reset shorter than that still
    holds the pair low for at least one lane cycle and places the frame
    boundary afresh. The serializer samples the lane reset, which asserts
    asynchronously, straight into its `stopping` and `reset` flops, as
    every lane-clock flop samples it; a capture that resolves late at a
    boundary could reset part of the serializer in the first cycle of a
    frame. The ODDRX2F's reset still pulses with the edge clock running at
    every lane reset, as before this change, and its effect on the cell's
    gearing is not modelled. `DRAIN` counts 64 system cycles, which is 512
    ns only at the nominal system clock; after a loss of the system PLL's
    lock that clock is undefined, and when the reference stops, the
    reference PLL runs on without its input for those 512 ns, so the frame
    ends at whatever rate the PLL then gives. `check-cmd_restart` models
    a clock restart by stopping the lane clock with the core clock
    running; the ODDRX2F and `daq_top`'s wiring of `stop` and `phy_rst`
    are not in that bench, and the top-level testbench does not decode the
    command pads.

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

