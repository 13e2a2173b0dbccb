# Release set on 6cee043 and f8eba30

`make sim-top-full` and then `make coverage` were run in the working tree at
commit `6cee043`, which has the registered splitter port word and the
marked-frame count after a loss of lock. The scenarios and their windows are
those of `sim-03-release-set.md`. Every run passes, the relock run included,
which failed one counter check on `ad9c8b9` and `4269240`.

| Run | Result | Checks passed | Checks failed |
| --- | --- | --- | --- |
| sustained, 3 ms | pass | 2,043,912 | 0 |
| burst, w = 2.8 | pass | 6,936,793 | 0 |
| burst, w = 4 | pass | 5,639,394 | 0 |
| burst, w = 14 | pass | 3,665,685 | 0 |
| overload | pass | 9,866,104 | 0 |
| relock in the w = 2.8 burst | pass | 6,910,275 | 0 |
| stall, lane 9 | pass | 5,682,850 | 0 |
| short, seeds 1 to 14 | pass | 224,246 to 236,829 | 0 |

## Figures

| Run | Figure |
| --- | --- |
| burst, w = 2.8 / 4 / 14 | highest lane at the end of the burst 1,455 / 1,374 / 1,172 words, no busy in the burst, no overflow |
| overload | busy 5,716 us after the first fragment (5,702 expected), oldest header 1,190 us, 132,874 events, no overflow |
| stall | lane 9 timed out 1,007.0 us after its stall, with busy asserted; drain 7,144 us (7,130 expected) |
| relock | lane 9 missing from 1,237 events, tags 14,907 to 16,205 |

```
burst-28   exit 0, 6936793 passed, 0 failed
    figures burst at the end of the burst: events 5649, stall time-outs 0, busy assertions 0, event FIFO free 6333, overflow words 0, highest buffer level 1455 words (lane 10), oldest header 141 crossings, datagrams 85, hybrid frames under busy 0
relock     exit 0, 6910275 passed, 0 failed
    figures relock: lane 9 missing from 1237 events, tags 14907 to 16205
stall      exit 0, 5682850 passed, 0 failed
    figures stall: lane 9 timed out 1007.0 us after its stall
```

The highest lane level at the end of the w = 2.8 burst is 1,455 words here
and 1,456 on `ad9c8b9`. The registered port word delays each buffer write by
one core cycle, which most likely moves one word across the sampling
instant; this was not traced.

## Relock counter

On `4269240` the relock run read 11 from lane 9's marked-frame register
where the testbench counted 13 marked frames. The splitter engine counted a
marked frame only while its own view of the lane's lock was set, and two
marked frames were still in the hand-over and the decoder when lock was
lost, so they reached the splitter after the loss. The engine now counts
every marked frame it takes, and the lane-core testbenches send marked
frames after a loss and fail on the old rule.

## Line coverage

`make coverage` gives 94.3% of the 3,030 lines of `rtl/` that Verilator
counts (2,856 hit), over the same 21 runs. The lowest files are
`mdio_master.sv` (41.2%), `mac_rx.sv` (75.4%) and `reg_bridge.sv` (78.8%).
The device wrappers in `rtl/phy/ecp5` are replaced by behavioural models and
are not counted.

Not run here: the gate-level smoke test and a four-state run of the whole
design, which are not built.

## Repeat on f8eba30

The same two targets were run again on `f8eba30`, which reads lane
registers through a first stage beside each side and answers a lane read
one core cycle later. Every run passes again: the sustained run with
2,044,528 checks, the bursts with 6,937,465, 5,640,010 and 3,666,245
(highest lane 1,456, 1,375 and 1,172 words), the overload with 9,866,776
(busy at 5,716 us), relock with 6,910,947 (lane 9 missing from 1,237
events), stall with 5,683,466 (time-out after 1,007.0 us) and the short
seeds with 224,632 to 237,155. Line coverage is 94.3% of 3,034 lines (2,860
hit).

## Repeat on 4f2a108

`make sim-top-full` was run once more on `4f2a108`, whose RTL is that of
`24afe4d`: the fragment buffer on 2048 x 9 true dual-port RAMs and the
merger's per-lane work in a stage for each side, in blocks by tree group.
Every run passes: the sustained run with 2,044,534 checks, the bursts with
6,937,465, 5,640,010 and 3,666,245 (highest lane 1,456, 1,375 and 1,172
words, no busy in the burst), the overload with 9,867,224 (busy at 5,716
us, oldest header 1,190 us, 132,874 events), relock with 6,910,947 (lane 9
missing from 1,237 events), stall with 5,683,466 (time-out after 1,007.0
us) and the short seeds with 224,632 to 237,744. The figures are those of
`f8eba30`, as expected: the buffer's slower read (three words in four reads
behind the writer) stays above what the event FIFO's write port takes.
`make coverage` on `38f65b6`, with the same RTL, gives 94.2% of 3,039 lines
(2,863 hit).
