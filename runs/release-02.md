# Release run on aed2cea

`make release` was run on commit `aed2cea` in a fresh worktree of the
repository, with an empty build folder (`make release BUILD=<empty folder>`),
from 06:48 UTC. `aed2cea` holds the size changes of
`synth-06-size-reduction.md`, whose RTL keeps every port cycle for cycle,
so the simulation figures repeat those of `release-01.md` to the event.
Every step passed except place and route, which did not finish on any seed,
and so no bitstream was packed.

| Step | Result | Minutes |
| --- | --- | --- |
| clean checkout | passed | |
| empty build folder | passed | |
| model | passed | |
| check | passed (61 passed, 0 failed) | |
| sim-top-full | passed | |
| coverage | passed | |
| gate-smoke | passed | |
| xprop-top | passed | |
| ooc-lanecore, ooc-merger, ooc-core-regs, ooc-systx, ooc-sysrx, ooc-cmd, lane-ooc | passed | |
| pnr-seeds | FAILED, no seed finished in 80 minutes | about 80 |
| release-bitstream | FAILED, no bitstream from seed 4 | 0 |

The table follows the release target's `summary.md`, which was read during
the run. The machine that held the build folder was replaced before this
record was written, so the summary, the logs and the step times were lost;
every figure below was taken down from them while the run was going. The
release run on the final commit is `release-03.md`.

## Simulations

`make sim-top-full`, 26 runs of the top-level testbench against the model:

| Run | Checks passed | Figures |
| --- | --- | --- |
| sustained | 2,058,341 | 1.338 Gb/s of hit data in (band 1.277 to 1.411); out 0.804 and 0.800 Gb/s on ports 0 and 1, 1.604 Gb/s together on the wire (band 1.542 to 1.715), records 190.3 MB/s; no busy |
| burst, 2.8 / 4 / 14 words an event | 6,939,461 / 5,642,211 / 3,667,139 | highest lane at the end of the burst 1,458 / 1,377 / 1,175 words against busy at 1,480; no busy in the burst |
| overload | 9,868,954 | busy 5,716 us after the first fragment (5,702 expected), 132,874 events, no overflow |
| relock in the 2.8-word burst | 6,912,371 | lane 9 missing from 1,409 events, tags 14,879 to 16,287 |
| stall | 5,685,065 | lane 9 timed out 1,007.7 us after its stall, with busy asserted |
| resets, seeds 1 to 4 | 1,527,424 to 1,536,160 | every lane locked again 14.5 to 26.5 us after a lane reset; every lane-event pair of an outage marked missing; 32 to 45 events lost at the system reset |
| short, seeds 1 to 14 | 224,871 to 242,615 | |
| planted rate fault | must fail | fails (4 checks) |

```
sustained  exit 0, 2058341 passed, 0 failed
    figures sustained: both ports outflow 1.604 Gb/s on the wire, records 190.3 MB/s
plant-rates exit 1, 2058337 passed, 4 failed
```

`make coverage`: 95.0% of the RTL's lines (3,089 of 3,250) over the same
runs.

`make xprop-top`: Icarus, four states, 150 us after the last reset, 21,610
system clock cycles and 85,127 pin changes, no unknown value at a control
pin; the planted control register without reset is caught. The lanes do not
lock in this run, so the event path is idle.

`make gate-smoke`: the netlist of `synth_ecp5` with the device cell models
under the sustained scenario (2,058,341 checks, 199 and 198 event datagrams
at the pins of ports 0 and 1, 73 timestamped lines equal to the RTL run) and
the short scenario (404 events, 235,165 checks, 92 lines equal); the planted
stuck-at bit is caught.

`make check`: 61 passed, 0 failed, no known failure.

## Units out of context

| Unit | Target (MHz) | Seeds 1 to 4 (MHz) |
| --- | --- | --- |
| lane receiver | 160 | 210.1, 207.7, 216.1, 217.4 |
| hand-over | 107 | 233.8, 240.7, 238.3, 237.8 |
| lane core | 107 | 113.1, 116.4, 123.0, 113.4 |
| counter bank | 107 | 122.5, 122.7, 125.0, 122.9 |
| merger | 107 | 115.0, 112.2, 108.7, 110.5 |
| core registers | 107 | 207.7, 206.4, 203.2, 201.7 |
| command encoder / serializer | 107 / 160 | 153.3, 168.0, 168.3, 156.1 / 241.1, 244.4, 266.3, 227.9 |
| system units (`ooc-sysrx`, `ooc-systx`) | 167 | 169.0 to 274.8 |
| whole system side | 167 | **147.7, 149.5, 147.2** (three seeds), receive clocks 183.3 to 210.0 |

The whole system side is limited by `sys_regs`' counter serve path
(`synth-06-size-reduction.md`); `ooc-sysrx` reports it but does not fail on
it, as in `release-01.md`.

## Place and route

`make pnr-seeds` ran seeds 1 to 4 side by side, each stopped by its
80-minute limit (`PNR_TIME_LIMIT`):

| Seed | Placement | Placement estimate, lane left / right, core, system (MHz) | router2, lowest overused wires (iteration) | Then |
| --- | --- | --- | --- | --- |
| 1 | placed | 102.3 / 98.5, 68.5, 103.0 | 2,226 (22) | rose until the limit |
| 2 | placed | 96.5 / 97.9, 61.9, 94.5 | 2,245 (19) | rose until the limit |
| 3 | still in the strict legaliser at the limit | | | |
| 4 | placed | 109.6 / 109.9, 67.6, 97.4 | 2,711 (21) | rose until the limit |

No seed routed, so there is no routed timing, hold figure, forwarded clock
delay or bitstream from this run. `pnr-08-legaliser-and-routability.md`
gives the trials made on this netlist beside it.

## Not checked

The bitstream was not made and not loaded into a device. Pin timing rests on
the budgets of `doc/clocks_resets.rst`.
