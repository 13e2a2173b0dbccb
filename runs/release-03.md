# Release run on 22aa27f

`make release BUILD=<empty folder>` was run on commit `22aa27f` in a fresh
worktree of the repository, from 16:59 UTC on 2026-12-22. `22aa27f` holds
the final RTL of this record: the receiver's frame offset clear at a relock
(`10e6e99`) and the splitter engines' block RAM regions in the floorplan
(`2e1e857`) are the changes since the release run on `aed2cea`
(`release-02.md`). Every step passed except place and route, which did not
finish on any seed, and so no bitstream was packed.

| Step | Result | Minutes |
| --- | --- | --- |
| clean checkout | passed | 0 |
| empty build folder | passed | 0 |
| model | passed | 0 |
| check | passed (62 passed, 0 failed) | 10 |
| sim-top-full | passed | 4 |
| coverage | passed | 8 |
| gate-smoke | passed | 34 |
| xprop-top | passed | 3 |
| ooc-lanecore, ooc-merger, ooc-core-regs, ooc-systx, ooc-sysrx, ooc-cmd, lane-ooc | passed | 0 to 6 each |
| pnr-seeds | FAILED, exit status 2: no seed finished in 80 minutes | 80 |
| release-bitstream | FAILED, exit status 2: no bitstream from seed 4 | 0 |

The table is the release target's `summary.md`; its minutes are rounded
per step and count from the step's own start, and the steps ran in four
queues side by side.

## Simulations

`make sim-top-full`, 26 runs of the top-level testbench against the model.
The simulation figures equal those of `release-02.md` run for run: the
receiver change acts only on the first frame after a relock from beat 2,
which these scenarios do not make.

| Run | Checks passed | Figures |
| --- | --- | --- |
| sustained | 2,058,341 | 1.338 Gb/s of hit data in (band 1.277 to 1.411); out 0.804 and 0.800 Gb/s on ports 0 and 1, 1.604 Gb/s together on the wire (band 1.542 to 1.715), records 190.3 MB/s; no busy |
| burst, 2.8 / 4 / 14 words an event | 6,939,461 / 5,642,211 / 3,667,139 | highest lane at the end of the burst 1,458 / 1,377 / 1,175 words against busy at 1,480; no busy in the burst |
| overload | 9,868,954 | busy 5,716 us after the first fragment (5,702 expected) |
| relock in the 2.8-word burst | 6,912,371 | lane 9 missing from 1,409 events, tags 14,879 to 16,287 |
| stall | 5,685,065 | lane 9 timed out 1,007.7 us after its stall |
| resets, seeds 1 to 4 | 1,527,424 to 1,536,160 | every lane locked again 14.5 to 26.5 us after a lane reset; every lane-event pair of an outage marked missing; 32 to 45 events lost at the system reset |
| short, seeds 1 to 14 | 224,871 to 242,615 | |
| planted rate fault | must fail | fails (2,058,337 passed, 4 failed) |

```
sustained  exit 0, 2058341 passed, 0 failed
    figures sustained: both ports outflow 1.604 Gb/s on the wire, records 190.3 MB/s
plant-rates exit 1, 2058337 passed, 4 failed
resets-4   exit 0, 1530220 passed, 0 failed
```

`make coverage`: 95.0% of the RTL's lines (3,089 of 3,250) over the same
runs.

```
total rtl/                                 3250   3089   95.0
line coverage 95.0% meets 90%
```

`make xprop-top`: 150 us after the last reset, 21,610 system clock cycles
and 85,127 pin changes, no unknown value at a control pin; the planted
control register without reset is caught.

`make gate-smoke`: the netlist with the device cell models under the
sustained scenario (5,882 events compared, 199 and 198 event datagrams at
the pins of ports 0 and 1) and the short scenario (404 events, 14 datagrams
at each port); the planted stuck-at bit is caught.

`make check`: 62 passed, 0 failed, no known failure.

## Units out of context

| Unit | Target (MHz) | Seeds 1 to 4 (MHz) |
| --- | --- | --- |
| lane receiver | 160 | 203.0, 201.6, 205.6, 202.0 |
| hand-over | 107 | 233.8, 240.7, 238.3, 237.8 |
| lane core | 107 | 113.1, 116.4, 123.0, 113.4 |
| counter bank | 107 | 122.5, 122.7, 125.0, 122.9 |
| merger | 107 | 115.0, 112.2, 108.7, 110.5 |
| core registers | 107 | 207.7, 206.4, 203.2, 201.7 |
| command encoder / serializer | 107 / 160 | 153.3, 168.0, 168.3, 156.1 / 241.1, 244.4, 266.3, 227.9 |
| system units (`ooc-sysrx`, `ooc-systx`), their 167 MHz clocks | 167 | 169.0 to 226.0 |
| whole system side | 167 | **147.7, 149.5, 147.2** (three seeds) |

The lane receiver is 6 to 15 MHz below its figures in `release-02.md`
(207.7 to 217.4 MHz) after the frame offset clear of `10e6e99`, still a
quarter above its 160 MHz. The whole system side still misses 167 MHz on
`sys_regs`' counter serve path; `ooc-sysrx` reports it without failing, as
in the earlier release runs.

## Place and route

`make pnr-seeds` ran seeds 1 to 4 side by side, each stopped by its
80-minute limit (`PNR_TIME_LIMIT`). Packed: 58,754 of 83,640 logic cells
(70%), 40,739 flip-flops, 1,073 LUT RAMs, 193 of 208 block RAMs.

| Seed | Placement | Placement estimate, lane left / right, core, system (MHz) | router2, lowest overused wires (iteration) | At the limit |
| --- | --- | --- | --- | --- |
| 1 | placed | 97.7 / 95.9, 63.6, 100.4 | 550 (29) | 32,860 (85), rising |
| 2 | still in the strict legaliser of the logic cells | | | |
| 3 | still in the strict legaliser of the logic cells | | | |
| 4 | placed | 101.0 / 98.5, 63.2, 109.2 | 462 (33) | 24,454 (88), rising |

Seeds 1 and 4 reached lower congestion than on `aed2cea` (2,226 and 2,711
overused wires at best in `release-02.md`), which is the gain of the engine
RAM regions, and then rose as before. `pnr-09-router-and-floorplan.md`
gives the trials made on this netlist beside the run, on the same
placements.

![Seed 4 placement: placed cells per tile, darker for more](release-03-placed-seed4.png)

No seed routed, so this run gives no routed timing, hold figure, forwarded
clock delay or bitstream.

## Not checked

The bitstream was not made and not loaded into a device. Pin timing rests on
the budgets of `doc/clocks_resets.rst`.
