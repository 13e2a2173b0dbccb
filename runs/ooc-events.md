# Event FIFO read side and packetizer read strobe

The routed trials of the full design (`pnr-12-boxes-and-ram-registers.md`)
had system clock paths from the event FIFO's `fetch` into the `CEB` of all
32 bank RAMs (10.45 ns, 8.15 ns of it on that one net) and from the MAC
reset of port 1 through the packetizer's port choice into the FIFO's
`read_ptr` enable (9.99 ns, 8.38 ns of routing). The fetch pointer into the
RAMs' read address and the RAM outputs through the bank multiplexer into
the read queue have the same shape, one flop or RAM driving pins spread
over the FIFO's 65 by 62 tile box.

The fix gives every 2,048-entry bank its own registered copy of `fetch`
and of the low fetch pointer bits, a cycle after the decision, and puts a
register after each group of four banks. `fetch_more` is now stepped from
three compares of flops, because the extra fanout of `fetch` made the old
compare behind `publish_take` the worst path. The queue is six entries
deep, and `rd_avail` rises two cycles later after a commit. The packetizer
registers the port room (`03c2cd0`, `a9f4ed8`).

## Event FIFO alone

`make ooc-events BUILD=<build> EVENTS_SEEDS=...` on `457b420` (before) and
on `03c2cd0` (after), seeds 1 to 4, with the system clock at 167 MHz and
the core clock at 107 MHz. The unit is synthesized with `-abc9`, passes the
block RAM output register step (32 read ports converted in both) and is
held in a box at columns 31 to 95 and rows 14 to 75. `rd_avail` is not a
port here, as in `sys_top`. The net delays are routed delays from
`flow/ram_pin_delays.py`, the worst over all 32 RAMs.

| Seed | `rd_clk` before (MHz) | after (MHz) | `CEB` net before (ns) | after | address net before (ns) | after | `DOB` net before (ns) | after |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | 181.7 | 178.6 | 2.69 | 1.47 | 4.68 | 2.70 | 2.43 | 2.07 |
| 2 | 168.2 | 170.0 | 2.36 | 1.89 | 3.61 | 2.48 | 1.91 | 1.73 |
| 3 | 172.1 | 175.6 | 3.08 | 2.00 | 4.26 | 2.70 | 2.02 | 2.41 |
| 4 | 166.1 | 181.5 | 3.43 | 2.02 | 4.25 | 2.40 | 1.93 | 1.55 |

The write side (`wr_clk`) met 107 MHz on every run (120.3 to 134.0 MHz).
Before, the `DOB` net was followed by the 8-way bank multiplexer and the
queue in the same cycle, and after it ends at the group register. The
unit grew from 448 to 710 flip-flops and from 707 to 784 logic cells.

```
before seed 4: ERROR: Max frequency for clock 'rd_clk': 166.11 MHz (FAIL at 167.00 MHz)
before seed 4: block RAM read address: worst routed net 4.25 ns, fetch_ptr[10] -> g_bank[0].ram.0.1.ADB13
after seed 4:  Info: Max frequency for clock 'rd_clk': 181.49 MHz (PASS at 167.00 MHz)
after seed 4:  block RAM read enable: worst routed net 2.02 ns, bank_fetch[1] -> g_bank[1].ram.0.0.CEB
```

The worst read side paths after the change are FIFO control logic that
was there before: the fetch pointer into `fetch_more` (seed 1, 5.60 ns),
the read pointer compare into `read_value`'s enable (seed 2, 5.88 ns) and
`boundary_pending` through `publish_take` and `avail_next` into the reset
value of `read_step` (seeds 3 and 4, 5.70 and 5.51 ns).

Two earlier versions were tried on seeds 1 and 2 and dropped. Deciding
`fetch` a cycle ahead for the bank copies, without the extra stage, put
five to six LUT levels in front of the copies (145.4 and 153.6 MHz). The
group registers with one select flop for all 36 bits left that flop
driving the multiplexers across the group (4.47 ns on the select net,
147.8 MHz on seed 1), which the per-slice select copies fixed.

## System side in its boxes

The packetizer's room flag only shows in the system side as a whole. Each
version of `rtl/sys` was synthesized with `read_slang ... --top sys_top;
synth_ecp5 -top sys_top -abc9`, passed through `flow/bram_outreg.py --top
sys_top` (40 read ports converted in both) and placed and routed with
`--out-of-context --placer static --router router2`, a pre-place script
holding `events.*` in the event FIFO's box and the other logic cells in the
system box (columns 31 to 95, rows 1 to 21), the system and receive clocks
at 167 MHz and the core clock at 107 MHz. This run has no make target, and
its commands are the ones above.

| Seed | `sys_clk` before (MHz) | after (MHz) | worst path before | worst path after |
| --- | --- | --- | --- | --- |
| 1 | 126.4 | 131.8 | `mac.header_hot` into `header_byte` | responder `is_arp_reply` into `stage_byte` |
| 2 | 113.3 | 128.0 | `mac.count` into `ip_word` | registers `read_hot` into `read_amount` |

Neither version meets 167 MHz in the system box, and on neither is the
worst path in the event FIFO or the packetizer, so this run does not time
the old 9.99 ns path alone. The receive clocks moved with the placement
(`rx_clk1` on seed 1 from 181.1 to 154.9 MHz, in `mac_rx`'s CRC, whose RTL
is unchanged).

## Not checked

The full design was not placed and routed, so the figures of the routed
trials above are not remeasured. Hold was not checked. Seeds 3 and 4 of
the system side run were not run.
