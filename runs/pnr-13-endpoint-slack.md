# Every failing endpoint, and the fixes made from the list

nextpnr prints one worst path for each clock, so each routed trial so far
showed one cause a clock, and the next trial the next one. After routing,
nextpnr now writes every net sink's routed delay with the cell types and
clocks (`flow/pnr_net_delays.py`), and `flow/endpoint_slack.py` times every
register and block RAM endpoint from them with the cell delays that
nextpnr's own reports give for speed 8. `make pnr` writes the result to
`endpoints.md` beside the run draft. On the trials below its worst path
agrees with nextpnr's to 0.02 ns on every clock, with three exceptions
listed at the end.

Trials are single runs of nextpnr 0.11.1 with the committed flow's options
and floorplan, plus `--timing-allow-fail`, so a failing clock still gives
a routed figure. A run that had not finished routing after 100 minutes was
stopped.

## What the list showed

On the netlist of `457b420` (trial Pe, seed 2, core 75.1 MHz and system
105.1 MHz) only 40 core and 53 system endpoints failed:

```
| core_clk | 12.500 | 60537 | 40 | 70 | 13.38 | 13.31 |
| sys_clk | 8.000 | 9510 | 53 | 116 | 9.52 | 9.52 |
     50   13.38  core.merge.g_side[].lanes.g_group[]
      9   12.61  core.merge.packer.since_commit
     43  system.responder.head[]      32  system.responder.icmp_sum
     20  system.responder.ip_sum      15  system.events.read_step
```

(columns: clock, period, endpoints, failing, within 0.5 ns, worst path by
the script, worst path by nextpnr; then endpoints within the margin by
unit). Most of the core's were the merger's central `forcing` and `refresh`
flops driving the pair compares of all eight groups (4.5 to 5.9 ns nets),
and the packer's write decision behind the core reset. Most of the system
clock's were the responder's checksum and header enables behind the
receive FIFO's read handshake, which no earlier trial had shown because a
worse path always came first.

## Fixes

Each was timed alone out of context before it went into the full design;
the unit run records give the figures.

| Unit | Change | Commits | Record |
| --- | --- | --- | --- |
| event FIFO | each bank's read enable and address from its own registered copy, a register for each group of four banks, fetch limit stepped from flop compares | `03c2cd0`, `a9f4ed8` | `ooc-events.md` |
| MAC transmitter | 54-byte header register ring instead of the 54-way pick, last-byte and pad flags stepped with their counts | `49041dc`, `d264f44` | `ooc-systx.md` |
| receive FIFO | RAM read enables one LUT of flops, no reset on them | `28ee82b` | `ooc-sysrx.md` |
| responder, registers, clock monitor, activity timer | enables decided for the next byte, split replay compare, read selects copied per half, window end flagged ahead | `a2e31e0` to `63f9340` | `ooc-sysrx.md` |
| merger | each group's own `refresh`, `forcing` and `taking`, transfer flag registered centrally, gap end bits registered in the groups, gap rows registered before the compare, packer room registered | `5bd689f` to `0214d0a` | `ooc-core.md` |
| splitter | decision picks only the watermark's source; each side its own crossing counter | `6fd6ae3`, `d981aa9` | `ooc-lanecore.md` |
| lane receiver, command serializer | clears and the lock taken from state flops, `move_idle` and codeword zero tests registered, new boundary decided ahead, position copied for the picks | `a145b90` to `4321b78` | `ooc-lane-clock-paths.md` |

## The buffer's head registers broke routing

`c0a78cc` drove every head port of the fragment buffers from a register (65
flip-flops a lane). With it router2 did not converge on any seed: the
overused wires fell to a few hundred and then rose again from iteration 26
to 50. The same netlist without that one commit routed on both seeds
tried, so it was reverted (`800e084`).

| Trial | Netlist | Seeds routed | Seeds diverged |
| --- | --- | --- | --- |
| Q | `aa0ddbf` (event FIFO, splitter, head registers) | | 1, 2, 3, 4 |
| R | `c6c380e` (Q with MAC, receive FIFO, lanes) | | 1, 2 |
| Rh | R without the head registers | 1, 2 | |
| T | `800e084` (Rh with the merger) | 1, 2 | 3, 4 |
| U | `af816b2` (T with the responder and registers) | | 1, 2, 3, 4 |

In Q the congestion by net over iterations 20 to 30 was 2.6 times that of
Pe, most of it in the merger's side stage nets. In U the hot spot moved to
the left half (columns 12 to 36, rows 44 to 68), where the decoder pairs'
engines (20% of the overuse), the watermark bus and the splitter's status
words meet the upper left pad box. U differs from T only in system side
logic at the top of the die, so which seeds converge is decided by small
changes of the placement, and this netlist is at the edge of what router2
can route.

## Figures

| Trial | Seed | Lane left | Lane right | Core | System | RGMII rx 0 / 1 | Hold |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Pe (`457b420`) | 1 | 120.7 | 124.7 | 52.5 | 95.7 | 142.7 / 138.3 | none |
| Pe | 2 | 126.1 | 127.2 | 75.1 | 105.1 | 147.8 / 138.8 | none |
| Rh | 1 | 120.3 | 128.9 | 73.3 | 122.6 | 146.3 / 162.6 | none |
| Rh | 2 | 115.4 | 118.9 | **81.9** | **129.0** | 142.9 / 158.9 | none |
| T (`800e084`) | 1 | 138.7 | 141.2 | 71.0 | 106.9 | 166.4 / 143.0 | none |
| T | 2 | 128.3 | 143.0 | 68.0 | 113.9 | 155.0 / 146.5 | none |

MHz against 120, 120, 80, 125 and 125. Rh seed 2 is the first placement
with both the core and the system clock met, and there the lane clocks
miss by 0.33 and 0.08 ns on two long nets inside their pad boxes (5.16 ns
on a command serializer's position copy, 4.55 ns into a receiver's
`beat_offset` reset). T meets both lane clocks on both seeds, and its core
and system clocks are limited by paths that the fixes above did not touch:

```
T-s1  14.08 ns to core.g_lane[26].handover.release_phase CE
         9.04  core_rst
T-s2  14.87 ns to core.g_side[1].splitter.g_lane[2].lane.watermark M
        10.61  core.g_side[1].splitter.status_word[6]
T-s1   9.36 ns to system.bridge.access_rdata M (nextpnr)
```

The central core reset reaches the hand-overs over a 9 ns net, and the
splitter engine's status RAM is read into a lane's watermark across 10.6
ns of routing. Next: a registered copy of the core reset for each lane
group, like the lane resets, and the status word registered beside the
engine before the lanes take it.

## Not checked, and the script's limits

No trial of U (the final RTL) routed, so the responder's and registers'
fixes have no routed figure, and no release run was made on it. Trials
were run on seeds 1 and 2 only where the table says so. The script agrees
with nextpnr except on T seed 1's system clock, where it misses nextpnr's
9.36 ns path through the register bridge's `answer_new` multiplexers
(it reports 7.74 ns), on T seed 2's core clock, where it takes the status
RAM's clock to output as 4.26 ns instead of nextpnr's 4.10 ns for that
port, and on the RGMII clocks by up to 0.03 ns. It does not time paths
that start or end in I/O registers, the PLLs or the clock trees.

![Placement of trial T, seed 1](pnr-13-endpoint-slack.png)
