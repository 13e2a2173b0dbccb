# Lane clock paths in the receiver and the command serializer

On about a third of the routed full-design seeds one lane clock missed by
0.2 to 1.5 ns (nextpnr 0.11, static placer, router2). The worst lane paths
of those runs, taken from their reports and not routed again here, all
ended on a decision that Yosys had put in front of a flip-flop's LSR or D
input, behind a net of 2.3 to 3.7 ns across a pad box:

| Path | Routed delay |
| --- | --- |
| `g_lane[12].receiver.remainder[17]` to `half_failed` to `probe_fail` CE | 8.52 ns |
| `g_lane[4].receiver.steps_left` to `search_tick` to `probe_fail` to `verified_down` LSR | 8.28 ns |
| `g_lane[12].receiver.locked` to `lane_locked[12]` (2.35 ns) to `locked` LSR | 8.00 ns |
| `g_lane[24].receiver.step_request` to `slip_now` to `search_tick` to `state` D | 8.51 ns |
| `g_cmd[3].serializer.position[3]` to `replace` (3.6 ns) to `message_bit` D | 8.50 ns |

## Fixes

In `lane_rx` we moved each of these decisions across an existing register
or into the state. `move_idle` is now a flip-flop loaded from the next
values of `step_request` and `steps_left`. The codeword check registers one
zero flag per codeword (`codeword_clean`) from the divider's inputs. The
verified reach, the passed probes and the gap count are held at zero, and
the probe side at up, while the lane is out of TRACK, so their clears no
longer wait for `lock_now` and `slip_now`. `skip` and `first_pending` are
held set in SEARCH, and the clears of `damage_tail` and `miss_count` at
lock are dropped, since both are already zero in SEARCH. That leaves
`lock_now` with the state machine and the offset registers as its only
loads. Lock and the jump's damage flag are read from the state inside the
receiver, which leaves `locked` with the core as its only load and removes
the `damage_hold` flip-flop.

In `cmd_serializer` the `replace` decision is registered a cycle ahead, and
the message picks read a 14-bit copy of the position (`pick_upper`,
`pick_lower`). Both the ring and the copy carry `keep`. With keep on the
copy alone Yosys still merged the two and kept the copy's flip-flops for
both sets of loads (131 flip-flops instead of 145).

## Out-of-context results

`make lane-ooc LANE_OOC_UNITS=lane_rx` (160 MHz) and `make ooc-cmd`
(160 MHz for the serializer), seeds 1 to 4, on `457b420` and on the
changed RTL:

| Unit | RTL | Seeds 1 to 4 (MHz) | Worst path | LUT4 | FF |
| --- | --- | --- | --- | --- | --- |
| `lane_rx` | `457b420` | 206.8, 222.3, 207.4, 214.2 | `step_request` to `probe_passes` LSR, 4.84 ns | 348 | 381 |
| `lane_rx` | without the frame marks | 219.1, 215.9, 206.6, 215.6 | `state` to `lock_now` to `miss_count` LSR, 4.84 ns | 343 | 384 |
| `lane_rx` | changed | 222.4, 215.2, 220.5, 212.8 | `probe_state` to `jump_now` to `move_idle` D, 4.70 ns | 334 | 384 |
| `cmd_serializer` | `457b420` | 257.8, 249.1, 247.8, 262.1 | `position[2]` to `message_bit` D, 4.04 ns | 85 comb. | 130 |
| `cmd_serializer` | changed | 276.0, 280.5, 304.0, 284.0 | `pick_lower[3]` to `message_bit` D, 3.62 ns | 83 comb. | 145 |

```
lane_rx_4.log:Info: Max frequency for clock 'clk': 212.77 MHz (PASS at 160.00 MHz)
cmd_serializer-seed3: sclk 304.0 MHz against 160 MHz, met; TRELLIS_COMB 83, TRELLIS_FF 145
```

Out of context the receiver already had more than 45 MHz of margin, and
its slowest seed gained 6 MHz, which is within the spread between seeds.
The second `lane_rx` row is the receiver before the frame marks were
moved. The long nets of the failing paths only appear in the pad boxes of
the full design. What the runs do show is that the worst paths no longer
start at `step_request`, `steps_left`, `remainder` or `locked` and no
longer end on the probe counters, and that three of the four now end on a
D input. `check-lane-size` gives 364 LUT equivalents against 378 before,
so the receiver alone did not grow. Over four serializers the copy and
`replace` add 60 flip-flops and no LUTs.

`check-synth` of the whole design counts 49,591 LUT4 (CCU2C as two) and
42,414 flip-flops, against 49,708 and 42,270 on `457b420`. Of the 144 new
flip-flops, 84 are in the receivers (three each) and 60 in the
serializers. A synthesis with only the serializer change gave 49,846 LUT4,
although the serializer alone is two logic cells smaller, so we take a
change of about 140 LUT4 either way as the spread of the whole-design
mapping.

## Checks

The lane testbench compares every registered term with the term it
replaced on every cycle, and `check-lane-ahead` plants a wrong term in each
of the eight in turn. Every plant was caught. The dropped clears of
`damage_tail` and `miss_count` cannot be planted against, because the
receiver behaves the same with or without them, but the testbench checks
that both are zero at every lock. A first plant of the passed probes'
clear (held only in SEARCH, not in JUMP) was not caught. The tap
comes near an end of the delay line only through a lock, a nudge or a
slip, each of which clears that count, and the jump is decided at the next
gap, so the count is already zero in JUMP. We planted the clear's removal
instead. `check-cmd_path` plants an unshifted guard window in `replace` and
a copy one position ahead.

These checks passed on the changed RTL: `check-lane-lint`, `-rotations`,
`-restarts`, `-relocks`, `-realign`, `-drift`, `-invert`, `-probes`,
`-tracking`, `-store`, `-size`, `-ahead`, `-path`, `check-cmd_path`,
`check-top-lanes`, `check-top-lane-reset`, `check-top-short`,
`check-top-resets`, `check-lint`, `check-synth` and
`check-xprop-top-short`. The lane path, the top-level lane run and the
lane reset run passed 102,006, 97,979 and 407,084 checks, the short and
reset runs 232,660 and 801,844.

As a one-off check, not kept in the repository, the old and the new
`lane_rx` were run in lockstep in the lane testbench, with every output
compared on every lane cycle. They matched over every scenario, including
both 400,000-frame tracking runs (12.0 M cycles each) and the inverted
builds. The old and the new serializer matched on `tx_bits` over the
18,178 lane cycles of the command path testbench.

Not run: place and route of the full design (`check-pack`,
`check-pnr-hold` and the release seeds), so the routed lane clocks after
these changes are not measured, and hold was not checked.
