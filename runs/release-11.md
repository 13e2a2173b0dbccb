# Release run on 6b83558: every step passes, seeds 11 and 2 meet every clock

`6b83558` is the RTL of `e5220f8` with three timing changes (`4458e9b`: the
lock LED's source registered in the core, a buffer's release counted a
cycle late, the drop search's flags registered by side), the floorplan's
rule for clusters across regions (`f19dddf`), router2's sharing weight
growing by 1.3 an iteration (`7cda58f`) and the committed seed 11
(`runs/pnr-18-clusters-and-congestion.md`). `make release
BUILD=<empty folder>` ran on it in a fresh clone from 14:46 UTC on
2026-12-25, beside other runs for its first 30 minutes. Every step passed.

| Step | Result | Minutes |
| --- | --- | --- |
| clean checkout, empty build folder | passed | 0 |
| model | passed | 0 |
| check | passed (74 passed, 0 failed) | 13 |
| sim-top-full | passed | 5 |
| coverage | passed (95.5%, 3,472 of 3,635 lines) | 8 |
| gate-smoke | passed | 39 |
| xprop-top | passed | 3 |
| ooc-lanecore, ooc-merger, ooc-core-regs, ooc-systx, ooc-sysrx, ooc-cmd, lane-ooc | passed | 0 to 5 each |
| pnr-seeds | passed: seeds 11 and 2 meet every check; seeds 1 and 3 stopped by hand | 31 |
| release-bitstream | passed | 0 |

```
| Seed | Routed | lane_clk_left | lane_clk_right | core_clk | sys_clk | rx_clk0 | rx_clk1 | ref_clk | Hold | Forwarded skew (ns) | Result |
| 1 | no | none | none | none | none | none | none | none | unknown | none | FAILED |
| 2 | yes | 136.7 | 123.4 | 85.1 | 135.3 | 158.8 | 147.5 | 726.7 | met | 0.000 | met |
| 3 | no | none | none | none | none | none | none | none | unknown | none | FAILED |
| 11 | yes | 123.7 | 125.0 | 80.5 | 126.5 | 142.2 | 139.3 | 707.2 | met | 0.000 | met |
```

Synthesis `d5a50c2fcbd9`: 60,080 logic cells (71.8%), 43,845 flip-flops,
193 of 208 block RAMs. Every seed placed with the wire length of its trial
in `pnr-18-clusters-and-congestion.md`, and router2's overuse matched the
trials at every iteration compared (the first 50 of seeds 1 and 3). Seeds
1 and 3 rose past their lowest overuse as in their trials and were stopped
at iterations 67 and 54, 31 minutes after they started, rather than
left to the 120-minute limit. Seed 11's `report.json` is the trial's, byte for
byte but for run times. Both routed seeds have no hold violation, the
forwarded clocks at 0.250 ns with no skew, and the core-to-system pair at
5.36 ns (seed 11) and 6.20 ns (seed 2) against 8. Seed 11's margins are
small: 0.07 ns on the core clock, 0.09 ns on the system clock, 15 core
endpoints within 0.5 ns (`flow/endpoint_slack.py`):

```
| lane_clk_left | 8.332 | 9791 | 0 | 0 | 6.98 | 8.08 |
| lane_clk_right | 8.332 | 9791 | 0 | 2 | 8.00 | 8.00 |
| core_clk | 12.500 | 61049 | 0 | 15 | 12.33 | 12.43 |
| sys_clk | 8.000 | 9967 | 0 | 0 | 7.39 | 7.91 |
```

The bitstream of seed 11 has SHA-256
`475f7e31b1ddc0f40e558eb366385c450054d58a4541740a3f60f644e8647024`
(1,784,622 bytes). It was not loaded into a device.

The simulations give the figures of `release-10.md`:

```
74 passed, 0 failed
total rtl/                                 3635   3472   95.5
figures sustained: inflow of hit data 1.338 Gb/s against the specification's 1.344 (1.277 to 1.411)
figures sustained: both ports outflow 1.604 Gb/s on the wire, records 190.3 MB/s
figures burst at the end of the burst: ... highest buffer level 1455 words (lane 17) against busy at 1480 ...
figures burst at the end of the burst: ... highest buffer level 1374 words (lane 3) against busy at 1480 ...
figures burst at the end of the burst: ... highest buffer level 1173 words (lane 23) against busy at 1480 ...
figures overload: busy 5715 us after the first fragment
figures stall: lane 9 timed out 1006.7 us after its stall
gate-smoke sustained: 2058663 passed, 0 failed; event datagrams at the pins: port 0 199, port 1 198; 73 lines equal to the RTL run's
gate-smoke short: 91 lines equal to the RTL run's; planted stuck-at fault caught
xprop-top: 21610 system clock cycles, 85127 pin changes, 0 unknown pin values
merger-seed1 to 4: 120.0, 116.4, 116.2, 119.8 MHz against 107
lane_core seeds 1 to 4: 112.4, 124.9, 125.4, 121.0 MHz against 107
sys_top seed 3: Max frequency for clock 'sys_clk': 163.51 MHz (FAIL at 167.00 MHz)
```

The merger alone gained about 3 MHz from the drop search's registered
flags (113.2 to 116.8 MHz in `release-07.md`). The lane core's slowest
seed fell from 116.1 to 112.4 MHz (`release-10.md`), still above 107. The system side timed
whole still misses 167 MHz on its seed 3, as in every release since
`release-07.md`.

The lock LED's check in the top-level testbench (`62d9713`) came after
this run, so the release's simulations and netlist smoke test did not
run it. `make gate-smoke` on `6c58673`, which has it, passed in a fresh
clone:

```
sustained: led[1] check: 1 windows at 1 and 1 at 0 compared, 0 mismatches
sustained: 2058666 passed, 0 failed; 76 lines equal to the RTL run's
short: led[1] check: 3 windows at 1 and 3 at 0 compared, 0 mismatches
short: 231547 passed, 0 failed; 98 lines equal to the RTL run's
planted stuck-at fault caught
```

![Seed 11 of 6b83558: placed cells per tile, darker for more](release-11-placed-seed11.png)
