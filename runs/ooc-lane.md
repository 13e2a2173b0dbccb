# Lane receiver and hand-over, out of context

`lane_rx` and `lane_handover` were synthesized alone with Yosys 0.69
(`synth_ecp5`) and placed and routed with nextpnr-ecp5 0.11.1
(`--85k --package CABGA756 --speed 8 --out-of-context --placer static`),
`lane_rx` at 160 MHz and `lane_handover` at 107 MHz, a third above the lane
and core clocks. The commands are in `make lane-ooc`, seeds 1 to 4.

## First run and fix

The first version of `lane_rx` synthesized to 507 LUT4 and 82 CCU2C and
reached only 135 and 124 MHz (seeds 1 and 2). The critical path ran from the
run-count memory through the carry-chain compares of the counts, the sweep
totals and the lock condition into the request registers of the control
state machine:

    Info:   clk-to-q  0.40  0.40 Source run_read ...
    Info:      logic  0.19  7.03 Source step_request_up_..._L6MUX21_Z_D1_PFUMX_Z ...
    Warning: Max frequency for clock 'clk': 123.59 MHz (FAIL at 160.00 MHz)

A trace of the netlist showed 147 LUTs feeding the 7-bit `step_count`
register alone, because each branch of the state machine assigned it and
Yosys built a branch tree per bit. We rewrote the control as one set of
named event signals that every register decodes, replaced the carry chains
of the 5-bit run counts and their thresholds by plain logic, took the lock
decision from the registered sweep totals a cycle later, and dropped the
centre register, which always equals the tap outside a probe.

| `lane_rx` | LUT4 | CCU2C | PFUMX | DPR16X4 | FF | Fmax (routed) |
| --- | --- | --- | --- | --- | --- | --- |
| before | 507 | 82 | 94 | 10 | 415 | 135.4, 123.6 MHz |
| after | 326 | 52 | 52 | 10 | 423 | 187.6, 181.5, 192.4, 185.1 MHz |

## Figures after the fix

| Unit | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | TRELLIS_COMB | FF | RAMW |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| `lane_rx` | 160 MHz | 187.6 | 181.5 | 192.4 | 185.1 | 556 | 423 | 10 |
| `lane_handover` | 107 MHz | 161.0 | 158.4 | 164.3 | 174.8 | 65 | 150 | 0 |

    lane_rx_3.log:Info: Max frequency for clock 'clk': 192.38 MHz (PASS at 160.00 MHz)
    lane_handover_2.log:Info: Max frequency for clock 'clk': 158.40 MHz (PASS at 107.00 MHz)

The present critical path of `lane_rx` runs from the beat counter through
the distributed-RAM read of the run counts into `run_read` (5.33 ns).

In LUT terms `lane_rx` is 326 LUT4 plus 52 CCU2C, or 430 LUT sites counting
two per carry cell, against a budget of 450 a lane (`make check-lane-size`).
nextpnr packs it into 556 TRELLIS_COMB cells, because the ten DPR16X4 RAMs
and the wide-function muxes take combinational cells of their own. For 28
lanes that is about 15,600 combinational cells against the 12,600 LUTs that
the requirements estimate.

## Half-frame check

The probe fix added four serial dividers by g(x), which check each half
frame's codewords, and the logic that flags a probed frame with a bad
codeword. The first routed runs failed at 150.9, 150.8, 144.5 and 154.3 MHz
(seeds 1 to 4). The critical path ran from `lock_beat` through the beat
compare into `capture`, the loss-of-lock event and the `state` register:

    Info:   clk-to-q  0.40  0.40 Source lock_beat_TRELLIS_FF_Q_1.Q
    Info:      logic  0.18  3.25 Source capture_LUT4_Z.F
    Info:      setup  0.00  6.48 Source state_TRELLIS_FF_Q_2.M

The compares of the beat with `lock_beat` and with the half-frame beat are
now registered a cycle ahead from the next beat. The critical path is again
the distributed-RAM read of the run counts (5.33 ns).

| `lane_rx` | LUT4 | CCU2C | DPR16X4 | FF | TRELLIS_COMB | Fmax, seeds 1 to 4 (routed) |
| --- | --- | --- | --- | --- | --- | --- |
| before the check | 326 | 52 | 10 | 423 | 556 | 187.6, 181.5, 192.4, 185.1 MHz |
| check, first run | 357 | 39 | 10 | 454 | 545 | 150.9, 150.8, 144.5, 154.3 MHz |
| compares registered | 355 | 39 | 10 | 456 | 543 | 187.7, 182.3, 198.1, 189.1 MHz |

    lane_rx_2.log:Info: Max frequency for clock 'clk': 182.28 MHz (PASS at 160.00 MHz)

`lane_rx` is now 433 LUT equivalents (355 LUT4 and 39 CCU2C counted
twice) against the budget of 450. The figures of `lane_handover` did not
change (160.9, 158.4, 164.3 and 174.8 MHz at 107 MHz).

## Frame store (79b8f4f)

The lanes held each received frame three times over at 120 bits besides the
gather register: the receiver's holding register for the crossing, the
hand-over's capture in the core clock and the decoder's copy. The decoder
reads only one codeword a cycle, so `lane_rx` now keeps the last four frames
in a distributed RAM store (eight DPR16X4), written in the lane clock and
read by the decoder in the core clock, and the hand-over captures only the
bank and the flags. `lane_rx` grows by the store's write multiplexer and
loses its 120-bit holding register.

Hierarchical synthesis of the whole design (`synth_ecp5 -abc9 -noflatten`,
`stat`), per instance. Logic cells count LUT4 + 2 x CCU2C + 6 per DPR16X4.

| Unit | Commit | LUT4 | CCU2C | DPR16X4 | FF | Logic cells |
| --- | --- | --- | --- | --- | --- | --- |
| `lane_rx` | 4ac2ed0 | 348 | 39 | 10 | 456 | 486 |
| `lane_rx` | 79b8f4f | 372 | 35 | 18 | 344 | 550 |
| `lane_handover` | 4ac2ed0 | 27 | 9 | 0 | 150 | 45 |
| `lane_handover` | 79b8f4f | 26 | 9 | 0 | 32 | 44 |

`lane_rx` alone (`check-lane-size`) is 366 LUT4 and 35 CCU2C, 436 LUT
equivalents against the budget of 450. From `make lane-ooc` on 79b8f4f:

| Unit | Target | Fmax, 4ac2ed0 (MHz) | Fmax, 79b8f4f (MHz) |
| --- | --- | --- | --- |
| `lane_rx` | 160 MHz | 187.7, 182.3, 198.1, 189.1 | 177.3, 180.0, 183.6, 173.9 |
| `lane_handover` | 107 MHz | 161.0, 158.4, 164.3, 174.8 | 147.9, 154.3, 159.4, 158.0 |

Every seed meets its target. The store's depth and write pattern were chosen
against the crossing bound. With two banks in one 16-entry RAM the upper
half of a frame is rewritten 41 lane cycles (342 ns) after its toggle,
while the decoder may read it up to 450 ns after, so four banks are needed.
Writing all eight codewords on eight consecutive cycles would shorten a
frame's write window, but the two halves would then sit at different taps
and the write multiplexer would double. `check-lane-store` keeps a two-bank
receiver as its planted fault.

The lane testbench reads each frame out of the store on the eight cycles
after its release, not at the decoder's latest time. The store's reuse is
checked on the lane side in every lane scenario instead (no bank is written
within 54 lane cycles of its toggle). The latest core-side read (450 ns) is
worked out by hand in the clock and reset plan and is not simulated at its
worst case.

## Not checked

The runs are out of context, so the IOLOGIC cells of `lane_phy` (DELAYF and
IDDRX2F), the clock routing from CLKDIVF and the placement of 28 copies along
the two sides were not part of them. Hold time was not reported separately.
The routed-delay bounds of the crossings in `lane_handover`, the frame
store's included, are stated in its header and must be checked in the full
design.

## Sweep stage and probe interval (`3ca2d42` to `279ada0`)

The routed full design of `24afe4d` (`pnr-06-routed.md`) had both lane
clocks limited inside one receiver, on the synchronous reset of
`sweep_rivals`. `sweep_qualified` and `sweep_rivals` were written as
`tally(sweep_start ? 0 : total, flags)`, and Yosys turned bit 1 of each
into a flop with DI tied high and the whole tally on LSR. That net was six
LUT levels from `bits_last` and the run-count RAM read, and an LSR input
reaches only a few routing muxes, which is where the 7 ns of routing in the
pad box went. In `3ca2d42` each beat's qualify and rival flags are reduced
to "any" and "several" and registered, with `beat_first`, the candidate
flag and the first qualifying offset, before they are added to the sweep
totals, and `sweep_done` follows a cycle later.

LUT levels in front of each flop's pins, counted on the synthesized netlist
of `lane_rx` alone with a script that is not in the repository:

| Flop pin | `991110c` | `3ca2d42` |
| --- | --- | --- |
| `sweep_rivals[0]` LSR | 6 | 2 |
| `sweep_rivals[1]` LSR | 5 | 1 |
| `sweep_qualified[0]` LSR | 6 | 3 |
| `beat_rival_any` / `beat_qualified_any` D | (new) | 4 / 5 |

`fe6752d` then adds the probe cadence (a probe falls due at each change of
the core's `probe_toggle`) and `279ada0` decodes the delay request's size
and direction from the state. `make lane-ooc LANE_SEEDS="1 2"
LANE_OOC_UNITS=lane_rx` at 160 MHz on each commit:

| Commit | Seed 1 (MHz) | Seed 2 (MHz) | Critical path | LUT4 | CCU2C | FF | LUT eq. (`check-lane-size`) |
| --- | --- | --- | --- | --- | --- | --- | --- |
| `991110c` | 177.3 | 180.0 | run-count RAM read | 366 | 35 | 344 | 436 |
| `3ca2d42` | 198.0 | 196.4 | `steps_left` to `gap_count` LSR, 5.06 ns | 358 | 35 | 358 | 428 |
| `fe6752d` | 188.3 | 187.6 | `steps_left` to `step_count` LSR, 5.31 ns | 371 | 35 | 364 | 441 |
| `279ada0` | 189.6 | 191.2 | `at_lock_beat` to `state` / `miss_count`, 5.27 ns | 374 | 35 | 364 | 444 |

    lane_rx_1.log:Info: Max frequency for clock 'clk': 177.34 MHz (PASS at 160.00 MHz)   (991110c)
    lane_rx_1.log:Info: Max frequency for clock 'clk': 197.98 MHz (PASS at 160.00 MHz)   (3ca2d42)
    lane_rx_2.log:Info: Max frequency for clock 'clk': 191.17 MHz (PASS at 160.00 MHz)   (279ada0)

Out of context the sweep path was never the worst one, so these runs show
that the receiver kept its margin, not that the pad box path is gone. A
boxed trial, `lane_rx` alone held in a 12 x 10 tile region with
`--pre-place` and the same options, did not reproduce the sweep path either
and spread more between seeds than between commits (`991110c` 161.2 /
198.1 MHz, `3ca2d42` 185.4 / 185.8, `fe6752d` 186.7 / 193.1, `279ada0`
178.0 / 165.3, seeds 1 and 2). The full-design run on `279ada0` stalled in
the placer (`pnr-07-closure-attempts.md`), so the routed lane clocks after
this change are not measured.

`lane_rx` is at 444 of its 450 LUT equivalents. Seeds 3 and 4 were not run.

## Hand-over release spacing (`5ee0bef`)

The hand-over now holds a release until 17 core cycles after the lane's
previous one and registers the bank and flags at release (`761b6ec`,
`f4b11bd`). `lane_handover` synthesized alone (`synth_ecp5 -top
lane_handover`) and placed and routed with the options of `make lane-ooc`
at 107 MHz, typed by hand, seeds 1 and 2:

| Hand-over | LUT4 | CCU2C | FF | TRELLIS_COMB | Seed 1 (MHz) | Seed 2 (MHz) |
| --- | --- | --- | --- | --- | --- | --- |
| `991110c` | 27 | 9 | 32 | 65 | 147.9 | 154.3 |
| `5ee0bef` | 35 | 9 | 42 | 83 | 165.2 | 164.6 |

Over 28 lanes that is 224 LUT4 and 280 flip-flops more. The registered
outputs took the hold registers' fan-out off the decoder's paths, which is
why the unit alone got faster. Seeds 3 and 4 and the full design's timing
were not run for this change.

## Probe header checks and held steps (`a5fc900`, `476f41d`)

`a5fc900` fails a probed half whose neighbouring header is not 1010, and
`476f41d` holds a probe's outward delay steps in the 13 lane cycles up to
the middle of each frame. `make lane-ooc LANE_OOC_UNITS=lane_rx` at 160 MHz,
seeds 1 to 3 and then 4, on `9624ee3` and on `476f41d`:

| Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 | CCU2C | PFUMX | FF | TRELLIS_COMB |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| `9624ee3` | 182.8 | 193.4 | 208.3 | 200.0 | 335 | 15 | 32 | 385 | 491 |
| `476f41d` | 205.7 | 217.6 | 200.8 | 209.5 | 350 | 15 | 34 | 391 | 506 |

    lane_rx_3.log:Info: Max frequency for clock 'clk': 200.76 MHz (PASS at 160.00 MHz)   (476f41d)
    Info:      setup  0.00  4.98 Source step_request_TRELLIS_FF_Q.DI

The worst paths on `476f41d` end at `step_request`, `state` and
`miss_count` (4.60 to 4.98 ns), those on `9624ee3` at the resets of `state`
and `probe_state` (4.80 to 5.47 ns). Both are paths of the control state
that were there before, and none of the new terms (`header_missing`,
`step_hold`, `probe_past`) lies on a reported critical path. The spread
between seeds is larger than the change. `check-lane-size` gives 380 LUT equivalents against
the budget of 450. The hand-over was not rerun, because it did not change.
