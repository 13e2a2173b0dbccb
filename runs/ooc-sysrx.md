# Receive path, responder, registers and bridge out of context

Each unit was synthesized alone with Yosys 0.69 (`read_slang`, `synth_ecp5`)
and placed and routed with nextpnr-ecp5 0.11.1 (`--85k --package CABGA756
--speed 8 --out-of-context --placer static`) on seeds 1 to 3, with the system
and receive clocks at 167 MHz and the bridge's core clock at 107 MHz, a third
above their rates. `make ooc-sysrx` repeats the run. The figures are the
routed ones.

| Unit | Clock | Target (MHz) | Fmax, seeds 1 to 3 (MHz) | LUT4 and carry cells | FFs | EBRs |
| --- | --- | --- | --- | --- | --- | --- |
| `mac_rx` (one port) | `clk` | 167 | 229.4, 222.1, 238.8 | 197 | 110 | 0 |
| `rx_fifo` (one port) | `wr_clk` | 167 | 274.8, 252.8, 262.2 | 226 | 113 | 1 |
| | `rd_clk` | 167 | 198.9, 197.1, 198.8 | | | |
| `net_responder` | `clk` | 167 | 174.6, 170.0, 175.4 | 2,186 | 1,307 | 2 |
| `sys_regs` with `mdio_master` | `clk` | 167 | 169.9, 174.6, 176.4 | 1,353 | 623 | 0 |
| `reg_bridge` | `sys_clk` | 167 | 195.6, 212.9, 221.9 | 429 | 219 | 0 |
| | `core_clk` | 107 | 279.3, 239.4, 222.5 | | | |

Every unit meets its target on every seed. The `rx_fifo` figures are from
the version that gates `rd_valid` with the read reset. The responder also
uses three LUT RAM cells for its reply FIFO, and the system registers
sixteen for their counter memory.

## Responder

The first responder reached only 88.8, 86.2 and 86.1 MHz. Its critical path
summed the reply lengths from the operation count inside the byte path:

    Info:  clk-to-q  0.40  0.40 Source reply_count_TRELLIS_FF_Q.Q
    Info:     logic  0.35  1.83 Source stage_byte_..._CCU2C_COUT$CCU2_COMB0.FCO
    ERROR: Max frequency for clock 'clk': 88.80 MHz (FAIL at 167.00 MHz)

We fixed the paths one at a time, each found in the next report. The reply
lengths and the last byte index are now registered in the first cycle of
the checksum step. The classification compares (addresses, ports, lengths,
the replay match) are registered in a cycle of their own, and the ICMP
checksum fold in another. The block RAM outputs, whose clock-to-output alone
is 4.26 ns, are registered once more before the byte multiplexer. The 48
header bytes are loaded into a shift register before sending, which removes
the 48-way selection from the send path. FIFO room is now a registered flag
with a margin of four entries, and the end of the operation loop is decided
a state early.

| Step | Fmax, seeds 1 to 3 (MHz) | Limiting path |
| --- | --- | --- |
| first version | 88.8, 86.2, 86.1 | reply length adders into the byte multiplexer |
| lengths registered | 144.1, 144.0, 143.3 | frame index compare into the classification |
| field checks in their own cycle | 134.4, 138.0, 142.1 | ICMP fold into the echo decision |
| fold in its own cycle | 151.2, 146.3, 139.5 | block RAM output into the byte multiplexer |
| RAM output registered | 152.3, 159.0, 158.9 | 48-way header selection |
| header shift register | 161.9, 150.4, 157.9 | FIFO room adder into 384 shift enables, loop end compare |
| room flag, loop end early | 174.6, 170.0, 175.4 | met |

The margin is small (3 MHz on seed 2), so a later change to the responder
must be timed again.

## System registers

The first `sys_regs` met 167 MHz (177.8, 169.5, 180.9 MHz) but took 3,696
LUT4 and carry cells, mostly for a read multiplexer that Yosys built from
nested case statements with per-port part selects. Reading through one
16-word page for the system block and one per port, indexed by the low
address bits, took it to 2,437 cells. The twelve port counters still cost
about 66 cells each as separate saturating registers, so they were moved into
a 16 x 32 LUT RAM with a 2-bit pending count per counter and one shared
adder. Picking the slot and adding in the same cycle reached only 103 to
111 MHz, so the pick is now registered and the add follows a cycle later.

| Version | Fmax, seeds 1 to 3 (MHz) | LUT4 and carry cells | FFs |
| --- | --- | --- | --- |
| case statements | 177.8, 169.5, 180.9 | 3,696 | 967 |
| read pages | 174.9, 179.9, 178.1 | 2,437 | 967 |
| counter memory, pick and add in one cycle | 103.2, 110.4, 111.0 | 1,255 | 616 |
| counter memory, pick registered | 169.9, 174.6, 176.4 | 1,353 | 623 |

A counter read can lag its event by the two cycles of the pick and add,
which is far less than the time a request takes to reach its first
operation.

## Against the estimate

The requirements estimate 1,800 LUTs for the register bus, counters, clock
and reset control together. Our part alone (responder, registers, bridge and
both receive front ends) comes to about 4,800 cells, so the estimate is
missed by about 3,000 before the clock monitor and sequencer are counted.
The responder's share is mostly the 48-byte header capture and the reply
header shift register, the registers' share the read pages.

## Not checked here

Hold time is not in the nextpnr report. The holding registers of the
receive FIFO and bridge crossings need a routed delay below one capturing
period (8 ns into `sys_clk` and `rx_clk`, 12.5 ns into `core_clk`). Out of
context both clocks of a unit are unrelated, so these paths were not timed,
and the bound can only be checked in the routed full design.

## Registered write decode and the whole system side (`36e64a2`)

The routed full design of `24afe4d` (`pnr-06-routed.md`) was limited in the
system clock by the responder's register write, whose strobe and address
decode reached the clock enables of the destination register through five
hops. `sys_regs` now registers the address, data and write decode in the
cycle the access is taken, as one strobe flop per register, and writes the
register from those flops a cycle later. A local access answers in three
cycles instead of two. `make ooc-sysrx` also times the whole system side
(`sys_top`) now, and `OOC_JOBS` (default 2) limits how many nextpnr runs it
starts at once.

`make ooc-sysrx BUILD=<build> OOC_JOBS=1` on `36e64a2`, seeds 1 to 3, system
and receive clocks at 167 MHz and the core clock at 107 MHz. Logic cells are
nextpnr's `TRELLIS_COMB`, so they do not compare with the LUT4 and carry
column of the first table.

| Unit | Clock | Fmax, seeds 1 to 3 (MHz) | Logic cells | FFs | EBRs |
| --- | --- | --- | --- | --- | --- |
| `mac_rx` | `clk` | 229.4, 222.1, 238.8 | 197 | 110 | 0 |
| `rx_fifo` | `wr_clk` | 274.8, 252.8, 262.2 | 226 | 113 | 1 |
| | `rd_clk` | 198.9, 197.1, 198.8 | | | |
| `net_responder` | `clk` | 176.9, 173.1, 170.6 | 1,868 | 906 | 2 |
| `sys_regs` with `mdio_master` | `clk` | 182.3, 173.7, 174.9 | 1,141 | 893 | 0 |
| `reg_bridge` | `sys_clk` | 195.6, 212.9, 221.9 | 429 | 219 | 0 |
| | `core_clk` | 279.3, 239.4, 222.5 | | | |
| `sys_top` | `sys_clk` | 132.1, 110.6, 126.2 (missed) | 6,476 | 4,490 | 40 |
| | `rx_clk0` | 194.3, 180.3, 193.4 | | | |
| | `rx_clk1` | 164.9, 159.5, 169.0 (two missed) | | | |
| | `core_clk` | 135.5, 132.0, 140.5 | | | |

Every unit meets its target on every seed. The registered decode moved the
paths that used to start at the block's input ports onto its own flops,
where they are timed out of context, so `sys_regs` took three more steps
before it met 167 MHz again:

| `sys_regs` version | Fmax, seeds 1 to 3 (MHz) | Limiting path |
| --- | --- | --- |
| `991110c` (table above) | 169.9, 174.6, 176.4 | counter add |
| write decode in flops (`6d67799`) | 168.0, 166.8, 168.6 | counter memory read, 32-bit add, saturation into the memory |
| counter read a cycle before the add (`754a0d6`) | 150.3, 151.1, 154.3 | read address from the word flops, counter memory and 40-way read multiplexer |
| read choices registered (`930cd17`) | 150.1, 160.0, 150.0 | the same multiplexer |
| read over two cycles (`1ca3936`) | 152.1, 154.6, not run | counter pick, a priority encoder and a 16-way select of the count |
| one-hot pick (`36e64a2`) | 182.3, 173.7, 174.9 | met |

The port counters now lag their events by three cycles (pick, read, add),
and the slot being read is left out of the pick.

```
sys_top.seed2.log: ERROR: Max frequency for clock  'sys_clk': 110.57 MHz (FAIL at 167.00 MHz)
sys_top.seed2.log: ERROR: Max frequency for clock  'rx_clk1': 159.54 MHz (FAIL at 167.00 MHz)
sys_regs.seed1.log: Info: Max frequency for clock 'clk': 182.25 MHz (PASS at 167.00 MHz)
```

The whole system side misses 167 MHz. Its worst paths run from the event
FIFO's `avail_count` or the packetizer's parser through the packetizer's
`close` and `rd_en` into the FIFO's `pop` and back (9.0 ns on seed 2, 2.1 ns
of it logic). On `6d67799` it was 114.9 MHz on seed 1, with the FIFO's entry
limit adder and read pointer carry chain in the same path. The event FIFO's
read pointer now steps from a precomputed successor and the packetizer
compares its entry limit on `count` alone, which took both out. What is left
is the packetizer deciding `rd_en` from `rd_avail != 0`, `close` and its
parser in the cycle the FIFO uses it. A registered ready flag from the FIFO
would take the 15-bit compare off that path, and was not tried. Port 1's
receive clock misses on two seeds on `mac_rx`'s own-address match enables
spread over the system side, against a design target of 125 MHz.

A Verilator testbench kept outside the repository ran the `sys_regs` of
`991110c` and of `36e64a2` side by side on one random access stream for
2,000,000 cycles on two seeds and found no difference in any register
output or answer. Its planted faults (a strobe on the wrong word, the pick
without the held-back slot, a page read from the wrong half) were caught.
Seed 3 of `1ca3936` and seed 4 of every step were not run, and hold is not
in the report.

## Receive FIFO read enables (`28ee82b`)

On the routed full design the receive FIFO's RAM enables were among the
system clock's worst paths: 8.86 ns from `g_receive[0].read_rst` through the
output flags and `stage_take` into the RAM's OCEB, and 9.05 and 8.22 ns from
`read_rst` and `rd_commit_view` through `ram_q_valid` and `rd_fetch` into
CEB, with 2.6 to 3.9 ns of it in the last net into the RAM. The read side
now keeps two flags decided a cycle ahead, `rd_more` (read pointer below the
commit) and `rd_full` (all three read slots full), and the read reset no
longer reaches either enable. Each enable is one LUT of flops and
`rd_ready`.

Out of context the plain `rx_fifo` is limited by the RAM's clock to output
(4.26 ns) before and after, so we also placed and routed it with
`flow/bram_outreg.py` applied, by hand with the same nextpnr command as
`make ooc-sysrx`. In that netlist the longest chain of logic cells into
CEB was 5 before the change and into OCEB 2, and it is 1 into each after
it. `sys_top` is from `make ooc-sysrx` and includes the MAC changes
in its last row.

| Version | `rx_fifo` rd_clk (MHz) | With output register (MHz) | Logic cells | FFs | `sys_top` sys_clk (MHz) |
| --- | --- | --- | --- | --- | --- |
| `457b420` | 199.5, 197.7, 202.1 | 244.0, 271.2, 285.6 | 235 | 123 | 142.2, 155.9, 144.9 |
| `28ee82b` | 198.9, 197.0, 195.7 | 219.1, 212.9, 202.0 | 179 | 125 | 149.7, 157.7, 159.0 |
| `49041dc` | (same FIFO) | (same FIFO) | 179 | 125 | 144.9, 146.3, 146.9 |

Figures are seeds 1 to 3 at 167 MHz. With the output register the FIFO's
worst path moved from the commit compare into `rd_ptr`'s enable (4.10 ns on
seed 1) to the read pointer's incrementer and compare into `rd_more` (4.56
ns on seed 1, 4.95 ns on seed 3), a fabric path that ends in a flop next to
the others and not at the RAM.

```
step1 seed1: Source rd_ptr_TRELLIS_FF_Q_1.Q ... Sink rd_more_TRELLIS_FF_Q.M  1.72 ns logic, 2.84 ns routing
sys_top.seed2.log: ERROR: Max frequency for clock  'sys_clk': 146.28 MHz (FAIL at 167.00 MHz)
```

The whole system side still misses 167 MHz on every seed, on paths outside
the FIFO (the register block's counter pick into `read_amount`, the
responder's reply FIFO into the MAC's `count`, the responder's header
select). It moves by several MHz from one netlist to the next with the
placement. After `flow/bram_outreg.py` the `sys_top` netlist converts the
same 40 read ports as before, both receive FIFOs among them. A lockstep
testbench kept outside the repository ran the FIFO of `457b420` and of
`28ee82b` side by side for 400,000 read cycles at three writer clocks with
random resets and ready patterns and found no difference at the ports, and
it reported a planted wrong stage enable. The full design was not placed
and routed, so the routed delays into CEB and OCEB are not known yet. Seed 4
and hold were not run.

## System clock enables decided a cycle ahead (`a2e31e0` to `63f9340`)

A static timing pass over two routed runs of the full design, which is not
part of this record, had listed system clock endpoints within 0.8 ns of the
8.0 ns period in four places. In the responder the enables of `ip_sum`,
`icmp_sum`, `ip_end` and the head bytes hung off the receive FIFO's valid
in the same cycle, `stored_valid` and `operation_index` took their enables
from the decode of the classification flops, the replay match was one
64-bit compare, and `port` fanned out to the byte and address
multiplexers. In `sys_regs` one `local_word` flop drove every read
multiplexer and the MDIO shift enable came through the divider compare. The
clock monitor's window compare drove two resets and the `ref_freq` enable,
and the activity timer's zero compare drove its own enable.

Each enable or clear now comes from a flop decided a cycle earlier, or
from a copy of a small flop, and a simulation assertion compares every
early flag with the term it replaces. The responder stores each received
byte a cycle after it is taken, so its answers start one cycle later. The
microarchitecture note describes each change.

`make ooc-sysrx` on `457b420` and on `63f9340`, seeds 1 to 3, system and
receive clocks at 167 MHz. `mac_rx`, `rx_fifo` and `reg_bridge` are
unchanged and gave the same figures.

| Unit | Clock | Before (MHz) | After (MHz) | Logic cells | FFs |
| --- | --- | --- | --- | --- | --- |
| `net_responder` | `clk` | 180.0, 175.2, 178.9 | 191.2, 191.2, 187.0 | 1,748 to 1,791 | 1,044 to 1,128 |
| `sys_regs` with `mdio_master` | `clk` | 180.9, 170.2, 171.4 | 168.2, 172.5, 176.4 | 1,147 to 1,171 | 893 to 904 |
| `sys_top` | `sys_clk` | 142.2, 155.9, 144.9 | 152.4, 154.0, 136.9 | 6,393 to 6,390 | 4,869 to 4,965 |
| `clock_monitor` (run by hand) | `sys_clk` | 263.2, 219.2, 231.0 | 293.9, 281.9, 281.5 | 154 to 152 | 126 to 127 |

The whole system side still misses 167 MHz, now on every seed through the
port counter pick in `sys_regs` (`pending` into `read_amount`, 6.49 to
7.31 ns), which none of these changes touches:

```
sys_top.seed3.log: ERROR: Max frequency for clock  'sys_clk': 136.87 MHz (FAIL at 167.00 MHz)
net_responder.seed2.log: Info: Max frequency for clock 'clk': 191.24 MHz (PASS at 167.00 MHz)
```

The latest routed arrival at each endpoint, from nextpnr's detailed net
timings of `sys_top` on seeds 1 and 2 (`--detailed-timing-report`, the same
placements as above), shows the paths themselves. Arrivals are in ns from
the clock edge, the worst over the endpoints named.

| Endpoint | Before, seeds 1 and 2 | After, seeds 1 and 2 |
| --- | --- | --- |
| `responder.ip_sum` CE | 5.08, 4.99 | 2.28, 2.71 |
| `responder.icmp_sum` CE | 4.71, 4.89 | 2.66, 3.04 |
| `responder.ip_end` CE | 4.95, 5.10 | 2.58, 2.96 |
| `responder.head` CE | 5.19, 4.92 | 3.07, 3.09 |
| `responder.stored_valid` CE | 5.15, 4.81 | 2.28, 1.65 |
| `responder.operation_index` CE | 5.13, 4.08 | 3.57, 4.03 |
| replay compare (`replay_match`, then `replay_parts`) | 5.14, 5.32 | 3.60, 3.82 |
| `responder.stage_byte` D | 5.75, 5.50 | 5.21, 5.23 |
| `responder.udp_fields` D | 4.64, 5.09 | 4.30, 4.35 |
| `registers.system_half` D | 4.51, 4.39 | 3.62, 3.96 |
| `registers.port_half` M | 4.91, 4.88 | 3.07, 2.75 |
| `registers.mdio.shift` CE | 4.20, 5.03 | 3.34, 3.26 |
| `activity_timer` CE | 4.33, 4.36 | 3.98, 3.63 |

The new flags' own inputs arrive at 4.97 and 4.70 ns (`operations_start`),
4.53 and 3.87 ns (`activity_on`) and 2.73 and 2.54 ns (`bit_step`). Alone,
the clock monitor's `ref_freq` enable moved from 3.18, 3.61 and 3.26 ns to
1.19, 1.32 and 1.15 ns on seeds 1 to 3.

The full design was not placed and routed with these changes, so the
figures the static pass listed were not measured again. Seed 3 of `sys_top`
was not run with the detailed report, no seed 4 was run, and hold is not in
the report.

## Counter pick, event FIFO read terms and port select copy (`bfba5d9` to `3c820b6`)

Before these changes the whole system side missed 167 MHz out of context on
every seed, and on every seed its worst path was the port counter pick in
`sys_regs`: a pending count through the carry chain of `serve_hot` and the
16-way OR behind it into `read_amount` (6.45, 7.38 and 6.74 ns on seeds 1
to 3). The same path, the event FIFO's read enable and the responder's port
select had also come up in routed runs of the full design.

We made three changes. `read_slot` and `read_amount` now come from a tree of
pairs, each keeping its lower half when that half has a slot to serve, and
`serve_hot` only clears the served count and loads `read_hot`. The
packetizer decides its own part of `rd_en` a cycle ahead into
`permit_word` and `permit_idle` (`ooc-systx.md`). The responder's own
address registers take their select from `address_port`, a kept copy of
`port`, which leaves `port` with about 18 loads instead of 114. Each new
term has a simulation assertion against the term it replaces, and a wrong
term planted in each is caught by its check.

`make ooc-sysrx SYSRX_OOC_UNITS="net_responder sys_regs sys_top"` on
`3c820b6`, against the full `make ooc-sysrx` on `039e6cf`, seeds 1 to 3,
system and receive clocks at 167 MHz. `mac_rx`, `rx_fifo` and `reg_bridge`
are unchanged. The sources run differed from `3c820b6` only in the reset
guard of one simulation assertion, which synthesis does not read. Logic
cells are nextpnr's `TRELLIS_COMB`.

| Unit | Clock | Before (MHz) | After (MHz) | Logic cells | FFs |
| --- | --- | --- | --- | --- | --- |
| `net_responder` | `clk` | 191.2, 191.2, 187.0 | 190.6, 189.7, 175.5 | 1,853 after | 1,129 after |
| `sys_regs` with `mdio_master` | `clk` | 168.2, 172.5, 176.4 | 200.4, 207.0, 210.1 | 1,171 to 1,223 | 904 |
| `sys_top` | `sys_clk` | 155.1, 135.6, 148.4 | 171.4, 178.0, 163.5 | 6,632 to 6,656 | 5,483 to 5,486 |
| `sys_top` | `core_clk` | 138.2, 141.3, 136.7 | 130.6, 127.8, 131.9 | | |

```
before sys_top.seed2.log: ERROR: Max frequency for clock  'sys_clk': 135.61 MHz (FAIL at 167.00 MHz)
after  sys_top.seed2.log: Info: Max frequency for clock  'sys_clk': 178.00 MHz (PASS at 167.00 MHz)
after  sys_regs.seed1.log: Info: Max frequency for clock 'clk': 200.40 MHz (PASS at 167.00 MHz)
```

The system clock now meets 167 MHz on seeds 1 and 2 and misses on seed 3
by 0.13 ns. The seed 3 path runs from `readout_enable`, which is CONTROL
bit 0 in `sys_regs`, through `close` into `permit_word` (1.29 ns logic,
4.82 ns routing, with 1.44 ns on the `readout_enable` net). On seed 1 the
worst path is in the responder (`head` into `udp_shape`, 5.84 ns) and on
seed 2 it is the counter pick into the next pending count (5.62 ns). The
responder alone is limited before and after by the ICMP checksum fold and
the operation position term, never by the port select, so its seed 3
figure moved with the placement. The core clock figures are the bridge's
core half, which did not change.

We also tried a kept copy of CONTROL bit 0 for `readout_enable`, to move
it beside the packetizer. With it `sys_top` gave 165.8, 155.1 and 159.8
MHz, worse on every seed, with the worst paths elsewhere (responder
`head` into `udp_shape`, `is_arp_reply` into `stage_from_frame`, the
packetizer's `remaining`). It was dropped and is not in the history.

Not run: seed 4, hold, the detailed per-endpoint net timings of earlier
records, and place and route of the full design, so the routed paths that
led to these changes have no new routed figure.
