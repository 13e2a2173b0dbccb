# Release run on 00363db

`make release` was run on commit `00363db` in a fresh worktree of the
repository, with an empty build folder (`make release BUILD=<empty folder>`),
from 02:21 UTC. The steps ran in the release target's four queues side by
side. Every step passed except the merger's out-of-context run, which
misses 107 MHz on one seed of four, and place and route, which did not
finish on any seed. No bitstream was packed. A first release run on
`0a7e345` was stopped once the merger's hit requester changed; its
simulations, coverage, netlist smoke test and four-state run had passed.

| Step | Result | Minutes |
| --- | --- | --- |
| clean checkout | passed | 0 |
| empty build folder | passed | 0 |
| model | passed | 0 |
| check | passed | 10 |
| sim-top-full | passed | 5 |
| coverage | passed | 7 |
| gate-smoke | passed | 36 |
| xprop-top | passed | 3 |
| ooc-lanecore | passed | 4 |
| ooc-merger | FAILED, 105.1 MHz on seed 3 | 3 |
| ooc-core-regs | passed | 0 |
| ooc-systx | passed | 1 |
| ooc-sysrx | passed | 6 |
| ooc-cmd | passed | 0 |
| lane-ooc | passed | 0 |
| pnr-seeds | FAILED, no seed finished in 80 minutes | 80 |
| release-bitstream | FAILED, no seed met timing | 0 |

The table is the release target's `summary.md`, without its log paths.

## Simulations

`make sim-top-full`, 26 runs of the top-level testbench against the model:

| Run | Checks passed | Figures |
| --- | --- | --- |
| sustained | 2,058,341 | 1.338 Gb/s of hit data in (band 1.277 to 1.411); out 0.804 and 0.800 Gb/s on ports 0 and 1, 1.604 Gb/s together on the wire (band 1.542 to 1.715), records 190.3 MB/s; no busy |
| burst, 2.8 / 4 / 14 words an event | 6,939,461 / 5,642,211 / 3,667,139 | highest lane at the end of the burst 1,458 / 1,377 / 1,175 words against busy at 1,480; no busy in the burst |
| overload | 9,868,954 | busy 5,716 us after the first fragment (5,702 expected), oldest header 1,190 us, 132,874 events, no overflow |
| relock in the 2.8-word burst | 6,912,371 | lane 9 missing from 1,409 events, tags 14,879 to 16,287 |
| stall | 5,685,065 | lane 9 timed out 1,007.7 us after its stall, with busy asserted |
| resets, seeds 1 to 4 | 1,527,424 to 1,536,160 | relock 14.5 to 26.5 us after a lane reset; every lane-event pair of an outage marked missing; 32 to 45 events lost at the system reset |
| short, seeds 1 to 14 | 224,871 to 242,615 | |
| planted rate fault | must fail | fails, both planted faults caught |

```
sustained  exit 0, 2058341 passed, 0 failed
    figures sustained: both ports outflow 1.604 Gb/s on the wire, records 190.3 MB/s
burst-28   exit 0, 6939461 passed, 0 failed
    figures burst at the end of the burst: events 5645, stall time-outs 0, busy assertions 0, event FIFO free 6334, overflow words 0, highest buffer level 1458 words (lane 10) against busy at 1480, oldest header 141 crossings, datagrams 85, hybrid frames under busy 0
```

`make coverage`: 95.4% of the RTL's lines (3,093 of 3,242) over the same runs.

`make xprop-top`: Icarus, four states, 150 us after the last reset, 21,610
system clock cycles and 85,127 pin changes, no unknown value at a control
pin. In this run the lanes do not lock, so the event path is idle.

`make gate-smoke`: the netlist of `synth_ecp5` with the device cell models,
everything but the five device wrappers at gate level, under the sustained
scenario (5,882 events compared, 2,058,341 checks passed, 199 and 198 event
datagrams at the pins of ports 0 and 1, configured over the register bus)
and the short scenario (404 events, 235,165 checks). Every timestamped line
matches the RTL run with the same arguments, and a planted stuck-at bit on
port 0's transmit data is caught.

`make check`: 61 passed, 0 failed, no known failure.

## Units out of context

| Unit | Target (MHz) | Seeds 1 to 4 (MHz) |
| --- | --- | --- |
| lane receiver | 160 | 189.6, 191.2, 193.9, 176.6 |
| hand-over | 107 | 165.2, 164.6, 163.2, 164.7 |
| lane core | 107 | 113.1, 116.4, 123.0, 113.4 |
| decoder pair | 107 | 196.4, 198.5, 196.9, 191.8 |
| merger | 107 | 108.9, 113.7, **105.1**, 107.1 |
| core registers | 107 | 207.7, 206.4, 203.2, 201.7 |
| command encoder / serializer | 107 / 160 | 146.5 to 159.6 / 211.5 to 278.6 |
| system units (`ooc-sysrx`, `ooc-systx`) | 167 | 170.2 to 238.8; receive clocks 168.9 to 203.8 |
| whole system side | 167 | 112.4, 116.5, 119.4 (three seeds), limited by the packetizer's read strobe into the event FIFO |

The merger misses on seed 3 since its hit requester changed (`6d6ffa1`);
the two seeds run with that change both met.

## Place and route

`make pnr-seeds` ran seeds 1 to 4 side by side on synthesis
`92dca9b4f60b` with the committed floorplan, each stopped at the 80-minute
limit (nextpnr exit status 124). Seeds 1, 2 and 3 reached "Strict
legalising 63951 cells..." about 15 minutes in and printed nothing more.
Seed 4 finished placement after 20 minutes with these estimates:

| Clock | Target (MHz) | Placement estimate (MHz) |
| --- | --- | --- |
| lane_clk_left / lane_clk_right | 120 | 108.7 / 95.2 |
| core_clk | 80 | 53.8 |
| sys_clk | 125 | 114.8 |
| rx_clk0 / rx_clk1 | 125 | 202.1 / 177.4 |

Its router2 fell to 5,935 overused wires at iteration 14 and rose to 26,060
by iteration 34, when the limit stopped it. No seed routed, so there is no
timing, hold, crossing or forwarded clock figure of this RTL. The system
clock's estimate is the highest so far (79.2 MHz on `24afe4d`), and the core
clock's the lowest. The trials that looked for a floorplan that places this
design are in `pnr-07-closure-attempts.md`.

```
Info: Max frequency for clock                  '$glbnet$sys_clk': 114.84 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock                 '$glbnet$core_clk': 53.80 MHz (FAIL at 80.00 MHz)
Info:     iter=14 wires=1282127 overused=5935 overuse=5975 archfail=NA
Info:     iter=34 wires=1365002 overused=26060 overuse=26569 archfail=NA
```

![Placement of seed 4](release-01-placed-seed4.png)

## Not checked

The bitstream was not made and not loaded into a device. Pin timing rests on
the budgets of `doc/clocks_resets.rst`.
