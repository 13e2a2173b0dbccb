# Lane box depth, block RAM output registers and the next closure trials

Trials of the full design (nextpnr 0.11, static placer, router2, one run a
seed) on the released netlist of `release-05.md` and on four netlists after
it. Each trial used the committed flow's options and `--timing-allow-fail`,
so a failing clock still gives a routed figure.

## Why the legaliser stalls

On `release-05.md` the static placer's strict legaliser ran without end on
seed 2, and in the trials of `pnr-11-closure-trials.md` on 23 of 42 runs. A
successful logic legalisation takes under a minute, so a run still in it
after five minutes has stalled. Probes on the released netlist (synthesis
`6070ea22f702`), one seed each unless noted:

| Regions | Seeds legalised | Seeds stalled |
| --- | --- | --- |
| committed (lane boxes 30 columns deep) | 5, 6, 8 | 2, 7 |
| committed, carry cells left out of every region | 5, 6 | 2 |
| committed, distributed RAM cells left out (the RAMW half of each RAM was still held) | 5 | 2, 6 |
| pad boxes only | | 2 |
| pad boxes only, RAM or carry cells left out | | 2 (each) |
| no region at all | 2 | |
| lane boxes 40 columns deep, the rest unchanged | 2, 7, 8 | |

The pad boxes alone stall seed 2, and nothing else does, so their density
stops the legaliser. The strict legaliser tries random sites around a cell's
analytic position and only gives up on a cell after its whole region has
been tried, so a cell that fits nowhere in a full box keeps it busy for
ever. On the netlists after the lane reset copies (below) the difference is
larger:

| Netlist | 30 columns | 35 columns | 40 columns |
| --- | --- | --- | --- |
| `7e3de04` (L) | 1, 2 stalled | 1 to 4 legalised | 1 to 4 legalised |
| `7a728a8` (M) | 1 to 4 stalled | 1 to 4 legalised | |

With 40 columns router2 turned back up on seeds 2 to 4 of netlist L (6,100
to 7,400 overused wires at iterations 50 to 100), with the congestion on the
right half where the deeper boxes meet the bands of rows 46 and 70 and the
splitter engine's rows. The committed floorplan now has 35 columns
(`68c479e`), and the event FIFO's and system boxes keep their columns.

## Block RAM output registers

Yosys maps every inferred RAM without the DP16KD's output register, so the
RAM's data leaves 4.26 ns after the clock. With `REGMODE_B` at `OUTREG` it
leaves after 0.72 ns (a single RAM and flop out of context, speed 8):

```
NOREG   clk-to-q  4.26  4.26 Source ram.DOB16
OUTREG  clk-to-q  0.72  0.72 Source ram.DOB14
```

`flow/bram_outreg.py` (`7a728a8`) moves the fabric register behind a read
port into the RAM after synthesis. It converts 40 ports on `68c479e`: the
32 event FIFO banks, both receive FIFOs, the four staging RAMs and the
responder's frame buffer and reply store, which together were the system
clock's worst paths on five placements (8.8 to 12.1 ns). No core RAM port
qualifies, because their outputs feed logic directly.

## Routed trials

| Trial | Netlist | Lane boxes | Seed | Router2 | Lane L / R | Core | System | Hold |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| target | | | | | 120 / 120 | 80 | 125 | |
| L40 | `7e3de04`: lane reset copies, command bit ahead | 40 | 1 | routed | 129.9 / 126.5 | 64.8 | 82.6 | no violation |
| M35 | `7a728a8`: L, merger pair compares, RAM output registers | 35 | 2 | routed | 140.2 / 114.8 | 77.7 | 121.6 | no violation |
| N35 | `20d8416`: M, system paths | 35 | 1 | routed | 123.8 / 111.5 | 76.8 | 100.1 | no violation |
| N35 | | 35 | 2 | routed | 125.6 / 122.5 | **79.8** | **124.2** | no violation |
| N35 | | 35 | 4 | routed | 122.8 / 123.8 | **82.4** | 105.4 | no violation |
| N35 | | 35 | 3 | 4,494 overused at 173, stopped | | | | |
| O | `68c479e`: N, receiver reset copies, staging RAM read ahead, buffer head decode, counter flush | 35 | 1 | routed | 130.1 / 135.3 | 71.9 | 113.5 | no violation |
| O | | 35 | 2 | routed | 130.9 / 131.8 | 76.6 | 120.0 | no violation |
| O | | 35 | 3 | routed | **117.3** / 123.2 | 70.9 | 112.8 | no violation |
| O | | 35 | 4 | routed | 120.6 / 136.0 | 73.8 | 110.5 | no violation |
| O | | 35 | 5 | routed | 134.8 / **117.5** | 58.8 | 114.6 | no violation |
| O | | 35 | 6 | routed | 120.7 / **117.6** | 67.3 | 99.9 | no violation |
| P | `81e1035`: O and the splitter engine's pick of `13a1af2` | 35 | 1 | routed | 120.7 / 124.7 | 52.5 | 95.7 | no violation |
| P | | 35 | 2 | routed | 126.1 / 127.2 | 75.1 | 105.1 | no violation |
| P | | 35 | 3 | 3,530 overused at 129, stopped | | | | |
| P | | 35 | 4 | routed | 125.0 / 138.7 | 73.1 | 103.8 | no violation |

Every seed of netlist O placed and routed, the first netlist since the
floorplan of `e165236` to do so, and the lane clocks were met on seeds 1,
2 and 4. The core and system clocks missed on all six. Their worst paths
are long nets in the congested middle of the die, each on another path:
a buffer's head through the merger's pair compare (O seed 5, 17.01 ns with
9.38 ns on `head_is_gap`), the unregistered gap end bits into the merger
(seed 4, 13.54 ns), the splitter engine's stage 5 (seed 1, 13.91 ns) and
the merger's side-valid request bookkeeping (seed 2, 13.05 ns); on the
system clock the MAC's 54-way header byte pick (seeds 2 and 5, 8.34 and
8.73 ns, with 4.4 to 6.0 ns on one `header_hot` bit) and the receive
FIFO's read enable into its RAM (seed 4, 9.05 ns). Seed 2 is the committed
seed (`65bcf45`).

![Trial O seed 2: placed cells per tile, darker for more](pnr-12-placed-O-seed2.png)

Netlist P, after the release, is no better: its seed 1 has the core
clock's worst path through the merger's `refresh` into the pair compares
with 7.16 ns on one net (19.06 ns), and the system clock's through the
event FIFO's `fetch`, which drives the read enable of all 32 bank RAMs
(10.45 ns, 8.15 ns on that net).

Worst paths of N35, from the critical path reports of the routed logs:

```
N35-s2 core  12.53 ns  core.merge.scan_address -> gap_start_ram (LUT RAM) -> compare -> inside_gap   10.22 ns routing
N35-s2 sys    8.05 ns  mac.count -> payload_read -> payload_ram.CEB                                  6.86 ns routing
N35-s4 sys    9.49 ns  mac.header_hot -> header_pick -> header_byte                                  8.20 ns routing
N35-s1 sys    9.99 ns  g_transmit[1].rst -> datagrams.choose_port -> events.read_ptr.CE              8.38 ns routing
N35-s1 core  13.03 ns  core.crossings.bx_count (7.52 ns net) -> splitter age -> s1_reference
M35-s2 laneR  8.71 ns  right_sync.g_copy[1] (4.58 ns net) -> receiver idle -> state
```

## Other trials

`--tmg-ripup` on the released netlist: on seeds 1 and 1 with bands of 13
rows, router2 reached zero overused wires and then kept iterating on two to
five failing paths past iteration 450 without ending. On seed 4 and on seed
4 with the system RAM region the overuse rose again after iteration 100.
All four were stopped, and the option is not used.

## Not done

- Netlists L to N lack the receivers' own reset copies (`4636952`), the
  staging RAM's read decided ahead (`9eac1ee`), the buffer's own head
  decode and the counter bank's registered flush (`aefca8d`), which are in
  O. Their effects were not measured one at a time.
- Which cell the legaliser cannot place was not found, only which regions
  cause it.
