# Router2's timing-driven rip-up: seed 2 meets every clock beside seed 8

`release-08.md` met every clock on the committed seed 8 only: seeds 1 and 2
routed and missed the core clock (66.6 and 74.3 MHz), mostly on paths that
start on the single core reset net, and seed 3 did not route. This record
routes the same netlist, synthesis `06b90ff65697` of the final RTL
(`3d2b150`), with nextpnr's `--tmg-ripup` added to the flow's options. The
trials ran nextpnr-ecp5 0.11.1 directly with the flow's command line
(`--placer static --router router2`, the committed floorplan, router2's
margin of 8 tiles from `flow/pnr_settings.py`) and a time limit of 150
minutes, side by side on 15 cores, from 15:07 UTC on 2026-12-24.

## What the option does

`--tmg-ripup` sets nextpnr's `router/tmg_ripup`. router2's source (the
main loop and `arc_failed_slack` of `common/route/router2.cc`, read in the
nextpnr repository, not in the 0.11.1 release itself) then counts, after
each iteration, the arcs whose setup slack is below twice the delay epsilon,
queues their nets for rerouting, and weighs such arcs as fully critical. The
loop ends only when no wire is overused and no arc fails, so a placement
that cannot meet timing runs on until the time limit (or router2's 1,000
iteration limit). The log prints the count as `tmgfail`.

## Results

The placements are those of `release-08.md`: the static placer does not
read the option, and each seed's wire length after placement is the same.

| Seed | Wire length after placement | Overused wires at iteration 16 / 26 / 50 | Iterations with failing arcs | Routing |
| --- | --- | --- | --- | --- |
| 1 | 525,888 | 1,248 / 358 / 69 | 93 | fewest 2 at iteration 135, then rising to 601 at 231 (`tmgfail` 500); stopped at 64 minutes |
| 2 | 527,355 | 1,135 / 223 / 35 | 5 (at most 36 arcs) | 0 at iteration 181, router2 23 minutes |
| 8 (committed) | 536,970 | 1,260 / 314 / 38 | 0 | 0 at iteration 133, router2 19 minutes |

| Clock (target MHz) | Seed 2 | Seed 2 without the option (`release-08.md`) | Seed 8 | Seed 8 without the option |
| --- | --- | --- | --- | --- |
| lane, left (120) | 129.2 | 126.4 | 125.2 | 125.2 |
| lane, right (120) | 128.6 | 138.3 | 141.9 | 141.9 |
| core (80) | 85.3 | **74.3** | 81.1 | 81.1 |
| system (125) | 142.7 | 134.6 | 130.9 | 130.9 |
| RGMII receive 0 / 1 (125) | 159.6 / 167.7 | 160.3 / 161.2 | 145.9 / 160.3 | 145.9 / 160.3 |

On seed 8 no arc failed in any iteration, and router2 ended at the same
iteration with the same clock figures (1,277,844 wires bound against
1,277,839 without the option). On seed 2 every clock meets its target.
`flow/pnr_report.py` on the seed 2 trial's files found no hold violation,
the forwarded clocks at 0.250 ns on each side with no skew, and every clock
pair with a bound within it (core to system 6.93 ns against 8). Its result
line reads FAILED only because a trial records no make command and packs no
bitstream. `flow/endpoint_slack.py` with a margin of 0.5 ns:

```
| Clock | Period (ns) | Endpoints | Failing | Within margin | Worst path (ns) | nextpnr's worst (ns) |
| lane_clk_left | 8.332 | 9665 | 0 | 0 | 7.74 | 7.74 |
| lane_clk_right | 8.332 | 9665 | 0 | 0 | 7.78 | 7.78 |
| core_clk | 12.500 | 61059 | 0 | 0 | 11.72 | 11.72 |
| sys_clk | 8.000 | 9976 | 0 | 0 | 6.98 | 7.01 |
```

The core reset net's routed delays on seed 2 (`net_delays.json`, 7,856
sinks): largest 9.31 ns and median 4.54 ns, against 10.21 and 4.95 ns
without the option. The worst core clock path no longer starts on it:
`core.g_side[1].splitter.s5_lane` to the counter bank's `event_valid`,
11.72 ns with 9.86 ns of routing.

Seed 1 still does not meet timing on this placement: with the option its
failing arcs kept router2 iterating, and the overuse rose from iteration
135, as on the seeds that diverged in earlier records.

![Seed 2 placement: placed cells per tile, darker for more](pnr-17-placed-seed2.png)

## Kept

`--tmg-ripup` is in the flow's options (`mk/flow.mk`). The small place and
route checks that use the same options (`check-pnr-hold`,
`check-pnr-net-delays`, `check-endpoint-slack`, `check-pnr-settings`)
passed with it.

## Stopped without a result

A netlist with 1,370 fewer core reset loads (the decoder's descrambler
state taps without reset, and the hand-over's arrivals without the core
reset gate of `release-08.md`) was placed on seeds 1 to 10 beside these
runs, without the option, and stopped in its first router iterations when
the seed 2 result came, to free the cores for the release run. It has no
result and is not in the design.
