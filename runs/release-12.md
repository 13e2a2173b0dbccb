# Release run on 97c8750: every step passes, seeds 12 and 7 meet every clock

`97c8750` has the command pair of `fd5c5e5` and `85a4845`: every command
frame is scrambled against the frame before it on the line, and the
encoders keep their frame slots through core resets (design review I14,
`runs/pnr-19-command-slots.md`). It adds `check-cmd_restart`, listed as a
known failure for the two encoder cases that the image leaves open, the
committed seed 12 and the release seeds 1, 2, 7 and 12. `make release
BUILD=<empty folder>` ran on it in a fresh clone from 20:32 UTC on
2026-12-25. Every step passed.

| Step | Result | Minutes |
| --- | --- | --- |
| clean checkout, empty build folder | passed | 0 |
| model | passed | 0 |
| check | passed (74 passed, 0 failed, one known failure: `cmd_restart`) | 10 |
| sim-top-full | passed | 5 |
| coverage | passed (95.5%, 3,477 of 3,641 lines) | 6 |
| gate-smoke | passed | 30 |
| xprop-top | passed | 4 |
| ooc-lanecore, ooc-merger, ooc-core-regs, ooc-systx, ooc-sysrx, ooc-cmd, lane-ooc | passed | 0 to 5 each |
| pnr-seeds | passed: seeds 12 and 7 meet every check; seeds 1 and 2 stopped by hand | 28 |
| release-bitstream | passed | 0 |

```
| Seed | Routed | lane_clk_left | lane_clk_right | core_clk | sys_clk | rx_clk0 | rx_clk1 | ref_clk | Hold | Forwarded skew (ns) | Result |
| 1 | no | none | none | none | none | none | none | none | unknown | none | FAILED |
| 2 | no | none | none | none | none | none | none | none | unknown | none | FAILED |
| 7 | yes | 122.7 | 134.9 | 81.3 | 137.8 | 158.6 | 162.8 | 707.2 | met | 0.000 | met |
| 12 | yes | 129.3 | 128.0 | 84.9 | 136.1 | 143.9 | 138.4 | 478.2 | met | 0.000 | met |
```

Synthesis `614f5b5757ed`: 60,021 logic cells (71.8%), 44,043 flip-flops,
193 of 208 block RAMs. Every seed placed and routed as its trial in
`pnr-19-command-slots.md`: seeds 7 and 12 with the same wire length after
placement (527,794 and 543,045) and the same clock figures, seed 12's
placement picture byte for byte the trial's, seed 1 with the same overuse
at iteration 50 (2,719 on 1,306,611 wires). Seed 1 rose past its lowest
overuse as in its trial and was stopped at iteration 56, and seed 2 stayed
in the strict legaliser as in its trial; both were stopped 28 minutes after
they started, rather than left to the 120-minute limit. Seed 3 of this
netlist does not route either (its trial), and seed 7 is among the
release's seeds because it routed in the trials.

Both routed seeds have no hold violation, the forwarded clocks with no
skew, the core-to-lane pairs at 2.37 to 3.65 ns against 16.7 (the command
frame crossing) and the core-to-system pair at 5.51 ns (seed 7) and
5.27 ns (seed 12) against 8. Seed 12 has no endpoint within 0.5 ns of its
period (`flow/endpoint_slack.py`):

```
| lane_clk_left | 8.332 | 10030 | 0 | 0 | 7.73 | 7.73 |
| lane_clk_right | 8.332 | 10035 | 0 | 0 | 7.81 | 7.81 |
| core_clk | 12.500 | 61049 | 0 | 0 | 11.79 | 11.78 |
| sys_clk | 8.000 | 9931 | 0 | 0 | 7.35 | 7.35 |
```

The bitstream of seed 12 has SHA-256
`52be5d7fac8856600be6a34d2aef36fc6089637cd5c79163133b4697bc7aeba5`
(1,779,001 bytes). It was not loaded into a device.

```
74 passed, 0 failed
known failures, listed in README: 1 (cmd_restart)
total rtl/                                 3641   3477   95.5
figures sustained: inflow of hit data 1.338 Gb/s against the specification's 1.344 (1.277 to 1.411)
figures sustained: both ports outflow 1.604 Gb/s on the wire, records 190.3 MB/s
figures burst at the end of the burst: ... highest buffer level 1455 words (lane 17) against busy at 1480 ...
figures burst at the end of the burst: ... highest buffer level 1374 words (lane 3) against busy at 1480 ...
figures burst at the end of the burst: ... highest buffer level 1173 words (lane 3) against busy at 1480 ...
figures overload: busy 5715 us after the first fragment
figures stall: lane 9 timed out 1006.6 us after its stall
gate-smoke sustained: led[1] check: 1 windows at 1 and 1 at 0 compared, 0 mismatches; 2058666 passed, 0 failed; event datagrams at the pins: port 0 199, port 1 198; 76 lines equal to the RTL run's
gate-smoke short: led[1] check: 3 windows at 1 and 3 at 0 compared, 0 mismatches; 239077 passed, 0 failed; 99 lines equal to the RTL run's; planted stuck-at fault caught
xprop-top: 21610 system clock cycles, 85143 pin changes, 0 unknown pin values
cmd_encoder seeds 1 to 4: 180.5, 195.6, 182.0, 174.6 MHz against 107; cmd_serializer: 303.7, 283.9, 280.0, 307.3 MHz against 160
merger-seed1 to 4: 120.0, 116.4, 116.2, 119.8 MHz against 107
lane_core seeds 1 to 4: 112.4, 124.9, 125.4, 121.0 MHz against 107
sys_top seed 3: Max frequency for clock 'sys_clk': 163.51 MHz (FAIL at 167.00 MHz)
```

The figure lines above equal those of `release-11.md` but for the stall
time-out (1,006.6 us instead of 1,006.7), the lines counted by coverage,
which grew with the serializer's line share and the encoder's slot count,
and the netlist smoke test's counts of checks and equal lines. The system side timed whole still misses 167 MHz on its seed 3, as
in every release since `release-07.md`.

`check-cmd_restart` ran in `check` and was reported as its listed known
failure: 63 frames built the cycle before a core reset not sent and 301
frames carrying the automatic BX sync over a `FAST_CMD` written after a
release, no frame with content the encoder did not build.

![Seed 12 of 97c8750: placed cells per tile, darker for more](pnr-19-placed-seed12.png)
