# The final RTL routes: buffer bands in lane order

The netlist of `22aa27f`, unchanged, routes on seeds 2 and 3 once the
merger's tree groups take the block RAM rows in lane order. This record
gives the trial that found it; the release run on the commit that holds the
new floorplan (`e165236`) is `release-04.md`.

## Cause

In `pnr-09-router-and-floorplan.md` router2's overuse always stayed in the
rows beside the upper pad boxes (rows 45 to 84 of each edge). Three of the
four block RAM rows (46, 70 and 82) lie there, and with the groups in rows
46, 70, 82 and 22 those rows held the buffers and merger groups of lanes 0
to 11 of each side, the receivers of lanes 7 to 13 and the splitter
engine's fourteen block RAMs, while the lower pad box (rows 4 to 44) shared
its rows with only the two-lane group of row 22. In lane order (22, 46, 70,
82) row 22 takes lanes 0 to 3, whose receivers sit in the lower box beside
it, and row 82, which also holds the engine RAMs, takes the two-lane group,
so the upper rows carry one four-lane group fewer a side.

Rows 22 and 46 then keep 40 of their 104 block RAM sites after the bands,
exactly the event FIFO's 32 and the system side's 8, so the event FIFO's
box was extended from row 50 to row 75, where it may also use row 70.

## Trial

Flow command with `--timing-allow-fail` and `--router2-heatmap`, the
netlist of the release run `release-03.md` (synthesis `aa8c0bdc9589`), the
committed `flow/floorplan.py` of `e165236` (the same regions as the trial's
copy, compared region by region), seeds 1 to 4 side by side and seeds 5
and 6 later, beside the release run:

| Seed | Placement | Overused wires at iteration 10 / 30 / 50 | Routed |
| --- | --- | --- | --- |
| 1 | strict legaliser of the logic cells not finished in 30 minutes, stopped | | |
| 2 | placed | 2,992 / 123 / 31 | iteration 85, router2 345 s |
| 3 | placed | 3,418 / 161 / 35 | iteration 107, router2 428 s |
| 4 | strict legaliser of the logic cells not finished in 30 minutes, stopped | | |
| 5 | strict legaliser of the logic cells not finished in 26 minutes, stopped | | |
| 6 | placed | 3,268 at iteration 10, lowest 278 at 39, 3,918 at 80 | no, stopped at iteration 80 |

Routed timing, from `flow/pnr_report.py` on the trial folders (which
marks them failed for `--timing-allow-fail` as well as for the clocks):

| Clock | Target (MHz) | Seed 2 (MHz) | Seed 3 (MHz) |
| --- | --- | --- | --- |
| lane, left | 120 | 122.7 | 123.0 |
| lane, right | 120 | **116.4** | 125.0 |
| core | 80 | **67.6** | **64.9** |
| system | 125 | **111.8** | **106.0** |
| RGMII receive 0 / 1 | 125 | 134.9 / 143.9 | 142.6 / 139.3 |
| reference | 40 | 634.9 | 707.2 |

Both seeds: no hold violation in the report after routing; forwarded clocks
0.250 ns from the PLL to each pad with no skew between the sides (nextpnr
counts the clock trees as zero delay). On seed 3 every clock pair with a
bound in the clock and reset plan is within it, the closest `core_clk` to
`sys_clk` at 7.98 ns against 8.0; on seed 2 that pair's largest delay is
8.02 ns, on the LED synchronizer `all_locked_sync`, which has no bound
(`release-04.md`).

## Worst paths on seed 3

Core clock, 15.40 ns with 13.62 ns of routing: the merger's `allowed`
register through its gap and serve decision (`do_gap`, `serve_lanes`,
`next_lane`) into `ask`, which loads `hit_ready` in lane 15's buffer at
tile (79, 27), in the band of row 22 on the right. The merger's cells lie
in columns 61 to 63, and the path runs through rows 52, 59, 32, 67, 83 and
56 before it reaches the buffer. On seed 2 the same path ends in lane 14's buffer
(14.80 ns, 13.02 ns of routing). This is the hit requester of README known
issue 22, which the merger meets alone at 108.7 to 115.0 MHz.

```
Info:      logic  0.18  12.30 Source core.merge.ask_LUT4_Z_D_LUT4_Z_1.F
Info:    routing  2.80  15.10 Net core.merge.ask_LUT4_Z_D[2] (63,56) -> (79,27)
Info:      setup  0.00  15.40 Source core.g_lane[15].buffer.hit_ready_TRELLIS_FF_Q.DI
Info: 1.78 ns logic, 13.62 ns routing
```

System clock, 9.44 ns with 8.14 ns of routing: port 0's transmit MAC, from
`slot_release` through the slot sequence LUT RAM and `header_pick` into
`header_byte`, inside the system box. On seed 2 it is the read of port 0's
receive FIFO block RAM into `rd_data` (8.95 ns, 4.68 ns of it the one hop
from the RAM).

Lane clocks: on seed 3 the worst left path is the lane reset copy
`g_cmd[0].phy.rst` into a receiver's `idle` logic (8.13 ns, 4.49 ns on
`lane_rst_left`); on seed 2 the worst right path stays inside lane 26's
receiver (`steps_left` to `state`, 8.59 ns).

![Seed 3 placement: placed cells per tile, darker for more](pnr-10-placed-seed3.png)

## Not done

- Seeds 1, 4 and 5 did not place: the static placer's strict legaliser did
  not finish. Its cause was not found (`pnr-08-legaliser-and-routability.md`).
  Seed 6 placed and turned back up, as every seed of the old floorplan did,
  so two of six seeds route.
- No change was made for the core and system clocks after this trial; the
  RTL is that of `22aa27f`.
