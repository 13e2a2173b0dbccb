Design review
=============

The plan was reviewed against the requirements before design work started,
by working concrete cases through it and recomputing its budgets. A second
pass over the plan added S1 to S6. The faults found later in the design and
its testbenches, by cases that fail on the earlier RTL, are I1 to I15. Each
row gives the case that broke the plan or the design, its severity, the fix
now in the design, and the test or run that shows the fix, or open where
none exists yet.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - High
     - Watermarks came only in idle words. At full occupancy no idle word
       arrives, so no tag closes, the buffers fill at 4 words/us and busy
       rises at 370 us, inside the 500 us burst.
     - A header with tag ``T`` sets the watermark to ``T - 1`` and its close
       to ``T``. Increasing tag order is a marked assumption.
     - ``sim-top-full`` bursts at 2.8, 4 and 14 words an event, no idle
       words, no busy in the burst (``runs/sim-03-release-set.md``)
   * - R2
     - High
     - The event FIFO published its Gray write pointer at event end, a
       multi-step jump (7 to 12 is 0100 to 1010), so the reader could
       sample 15. A one-sided reset made the reader see 2,796 stale
       entries.
     - The committed pointer crosses through a holding register and
       toggle. A reset side reloads the far side's pointer and the far side
       drops partial data.
     - ``check-unit-event-fifo`` (five clock ratios, each side reset
       alone), ``check-systx-fifo``, Murphi ``event_fifo`` (``make model``)
   * - R3
     - High
     - After the burst a buffer holds up to 1,219 us of data, more than the
       819 us half range of a 16-bit tag, so a 16-bit compare stops the
       merger.
     - Tags and watermarks are unwrapped to 32 bits in the splitter and only
       32-bit values are compared.
     - ``sim-top-full`` bursts, each followed by design traffic until the
       backlog is shipped, ordered and complete
   * - R4
     - High
     - An event of 28 fragments of 255 hits (43 KB) is larger than the event
       FIFO, so committing whole events hangs.
     - Commit in chunks of at most one datagram (365 entries). An abort
       record closes an event cut off by a core reset.
     - ``check-core_merger`` (a 43 KB record through a slow FIFO),
       ``check-systx-frames`` (abort record after a writer reset);
       an event of 28 lanes at 255 hits was not run at the top level
   * - R5
     - High
     - A lane that lost lock rejoined at the merger's tag, so its outage was
       shipped as complete. After a core reset the merger restarted at tag
       0 while hybrid tags ran on.
     - Drain the lost lane's closed fragments up to its last watermark,
       mark it missing above it, and write a gap record at relock. After a
       core reset start from the first fragments that arrive.
     - ``check-top-short`` (lane drop and relock, core reset, reference
       loss), ``check-model-builder``
   * - R6
     - Medium
     - A restarted hybrid sends idle words from a zero scrambler state, so
       the header pattern repeats at offsets 76 to 92 as well as 0 and a
       false lock is kept.
     - Lock only when exactly one offset qualifies. The block with the
       watermark's low bits sits next to the header.
     - ``check-model-frame`` and ``check-lane-restarts`` (all 120
       rotations)
   * - R7
     - Medium
     - A bridge time-out during core reset left request and acknowledge out
       of step, so the failed write ran after reset or the next read
       returned stale data.
     - Refuse at once during core reset, carry a sequence number, reload
       the handshake when reset ends.
     - ``check-sysrx_bridge`` (write and read during core reset and in the
       first cycle after it), Murphi ``reg_bridge``, ``check-top-short``
   * - R8
     - Medium
     - The burst margin held only for 14 words an event. With 4 words an
       event and an 18-byte header busy rose at 464 us.
     - 12-byte event header and a deeper event FIFO. The burst is absorbed
       down to 2.8 words an event.
     - ``sim-top-full`` bursts: highest lane 1,456, 1,374 and 1,172 words
       against busy at 1,480
   * - R9
     - Medium
     - Writing the header at fragment close rewrote 9-bit write groups
       shared with the previous fragment, which the merger may be reading.
     - Write the header on arrival and rewrite only ``[29:12]`` at close,
       which lie in groups of the header word alone. No read meets a write
       of the same entry, because the close and the appends write only
       unpublished entries and entry 3, and entry 3 is not read in a cycle
       in which it is written.
     - ``check-unit-frag-buffer`` (closes and reads on one entry in every
       packing position), ``check-lanecore-core``
   * - R10
     - Low
     - The header mapping could be read as codeword 4 at bit 119, which
       sends ``0101``, the header of frames without correction.
     - Header bit ``i`` is the message MSB of codeword ``4 + i``, so the
       first line bits are 1, 0, 1, 0.
     - ``check-model-frame``

Second pass
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - S1
     - High
     - With the stall timer paused during busy, one hung hybrid holds its
       watermark while the others run above 37% occupancy. Busy rises, no
       tag above the hung watermark closes, busy never falls, and every
       lane stops for good.
     - The stall timer runs whenever the merger waits for the lane and the
       event FIFO has room, whatever the busy level.
     - ``sim-top-full`` stall: lane 9 timed out 1,007 us after it stalled,
       with busy asserted
   * - S2
     - High
     - A truncated fragment kept its announced hit count, so the merger read
       the next fragment's words as hits and then misparsed the lane.
     - Rewrite the hit count with the hits stored at close, before the
       fragment becomes visible.
     - ``check-unit-frag-buffer`` (truncated fragments read back with
       their stored hit count)
   * - S3
     - High
     - A packet header lost in an uncorrectable frame left no fragment, and
       the event was shipped with the lane's missing bit clear.
     - A gap record after marked frames marks the lane missing from the
       last good watermark to the next good one.
     - ``check-model-builder`` (marked frame inside a fragment),
       ``check-unit-frag-buffer`` (gap records)
   * - S4
     - Medium
     - Under sustained overload held off by busy, packets arrive more than
       819 us old and unwrapping against the crossing counter adds 65,536.
     - Unwrap forward from the lane's previous value while locked, and
       against ``bx_count`` only after lock.
     - ``check-model-builder`` (forward unwrapping), ``sim-top-full``
       overload (headers up to 1,190 us old, events match)
   * - S5
     - Medium
     - The forwarded clock was divided from the lane clock, so each side
       started in one of six phases and the sides could tag one crossing
       differently.
     - Forward the reference PLL's 40 MHz output, which is its feedback,
       through ODDRX1F outside the lane resets.
     - ``check-fwd-clock`` (the netlist structure); the routed skew
       between the two sides is not checked
   * - S6
     - Medium
     - A lane that relocked while the merger was far behind took part again
       at once, so its lost tags were shipped as complete.
     - The gap record written at relock marks the lane missing over the
       whole outage, however far behind the merger is.
     - ``sim-top-full`` relock in the 2.8-word burst,
       ``check-model-builder`` (two gaps)

Data integrity
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - I1
     - High
     - Lane 3 holds gap records ``(100, 110]`` and ``(110, 120]``, lane 27
       holds ``(100, 102]`` and a fragment at 105. The merger took records
       in lowest lane first, so lane 3 took both in before 105 reached
       lane 27's head, and event 105 shipped without lane 3 marked missing.
       The reference builder took records in the same way, so the
       top-level comparison could not see it.
     - The reference builder and both testbenches mark a lane missing from
       every event inside ``(A, B]`` of any gap record it has written. The
       merger takes gap records in by key ``{A, 1}``, and a record taken in
       over one that no close has passed keeps the held ``A``.
     - ``check-core_merger_gap_order`` (``tests/cases/merger_gap_order.txt``
       fails on the merger of 991110c at events 105, 206, 215, 405 and 510,
       passes from 337abd3); the gap-mark check in every
       ``check-core_merger`` scenario and in ``check-top-short`` (375 marks
       on short seed 1, e2235a4, with a planted cleared mark);
       ``check-model-builder`` (``hidden_fragment_lower``, faults
       ``GAP_LAST`` and ``GAP_FIRST``)
   * - I2
     - High
     - A lane reset of both sides in design traffic leaves a gap record at
       the head of every buffer and a fragment at none. The merger formed
       its candidate from fragments alone and took a record in only against
       a valid candidate, so it closed nothing again, and no stall timer
       ran to break the wait. ``LAST_TAG`` stayed at 10,720 and the buffers
       filled towards busy. Once the merger was fixed, the reference
       builder stopped in the same way.
     - Gap records enter the candidate tree with the key ``{A, 1}``, so a
       record at every head is still a candidate and is taken in. The
       reference builder takes records in by the same key.
     - ``check-top-lane-reset`` (fails on dd0db93; 973 events and no failed
       check on ba36f52), ``check-core_merger_every_lane_gap``
       (``tests/cases/merger_every_lane_gap.txt``, 28 overlapping records;
       the merger before 337abd3 stops after 3 events),
       ``check-model-builder`` (``every_lane_gap``,
       ``hidden_fragment_down``)
   * - I3
     - Low
     - A flagged frame leaves at the old release phase, and the next good
       frame makes a new slot decision and leaves up to nine cycles earlier
       in the slot. The decoder pair then sees the lane's frames 11 to 16
       cycles apart against the 17 it needs, and when the partner lane holds
       the engine it reads part of the flagged frame from the next frame's
       bank and marks the next good word. This happens at a first decision
       with flagged first frames and after a core reset with a flagged first
       frame, while the lane is still down or inside the splitter's epoch
       gate, so no event lost data.
     - The hand-over releases a frame no sooner than 17 cycles after the
       lane's previous one, at most six cycles past its phase.
     - ``check-lanecore-handover`` (every lane and partner phase, at the
       first decision and after a core reset: closest 17 cycles and no word
       differs on f4b11bd; the hand-over of 991110c gives 200 of 800 cases
       at 11 to 16 cycles and 40 good words marked; a planted copy without
       the guard fails)
   * - I4
     - Low
     - Before a new decision a frame can arrive exactly at the release
       phase while a flagged frame waits there. The arrival overwrote the
       hold registers, so the waiting frame never reached the decoder.
     - A waiting frame leaves in the cycle a new frame arrives at the
       release phase, and the bank and flags are registered at the release.
     - ``check-lanecore-handover`` (every frame announced after a reset
       reaches the pair; 33 frames left out in the 800 cases on 991110c,
       none on f4b11bd; a planted copy with the arrival holding the release
       fails)
   * - I5
     - Medium
     - Under sustained overload busy holds the hybrids to 70.6% of their
       output, so their data ages by 0.29 us every microsecond and passes
       65,536 crossings after 5.6 ms. A lane that relocked then unwrapped
       its first value against ``bx_count`` 65,536 too high, and its
       fragments shipped under tags a lap high.
     - While locked the splitter notes the watermark's offset from each
       word's arrival, and the first value after a relock is unwrapped
       nearest to the present crossing (low six bits as zero) plus that
       offset.
     - ``check-lanecore-core`` (a lane relocks with data 70,000 crossings
       old; the splitter of 991110c gives tag ``000355a1`` for
       ``000255a1``, 9e4977f passes)
   * - I6
     - Medium
     - The receivers probed the eye on every frame, and every probe that met
       the eye's edge or a line error flagged its frame. With no drift
       3.5 to 3.8 x 10^-3 of the frames were lost at 300 errors per million
       codewords and 1.3 x 10^-2 at 1,000.
     - The specification derives the largest drift (0.05 ps/us). A centred
       lane probes once every ``PROBE_INTERVAL`` frames (default 8,000),
       back to back only after a lock, slip or failed probe.
     - ``check-lane-tracking`` (279ada0, 400,000 frames: 5 x 10^-6 lost at
       no drift and 1,000 errors per million codewords, 1.05 x 10^-4 at
       0.05 ps/us; the planted interval of 1 frame loses 1.28 x 10^-2)
   * - I7
     - Low
     - ``mac_rx.out_valid``, ``sys_regs.bridge_valid`` and
       ``event_fifo.read_ptr`` are reset only, but each enables a crossing
       register that is never reset. In a four-state run they are unknown
       at the first clock edge and the crossing registers keep that value,
       so the RGMII, MDIO and PHY reset pins went unknown 56 to 88 ns after
       the system reset ended and the command pads and LEDs after the core
       and lane resets. The device starts every flip-flop at zero, so only
       the RTL relied on it.
     - The three registers carry an initial value, as their crossing
       registers do.
     - ``make xprop-top`` (fails on the RTL of 991110c; on 9c43e55 no pin
       unknown over 150 us after the last reset), ``check-xprop-top-short``
       in CI
   * - I8
     - Low
     - The specification described the system reset as a reset of the
       system side alone, with the event FIFO's write side seeing the reader
       reset. In the RTL the system reset sends the sequencer to ``HOLD``,
       which resets the reference PLL, the core and both lane sides, and
       the write side never sees a reader reset. The reader drops every
       committed entry it has not read.
     - The specification's Resets section states the real scope and the
       event FIFO's behaviour.
     - ``check-top-resets`` (dd0db93: the first datagram after a system
       reset has sequence 0, 33 events lost, ``FIFO_FREE`` 16,384 after the
       drain)
   * - I9
     - Medium
     - A lane locked at beat 2 loses lock and relocks at another shift.
       ``lock_beat`` kept its old value while unlocked, and because
       ``lock_now`` always falls on beat 1, the cycle after it counted as a
       capture and used up the skip. The first frame after the relock was
       then gathered partly under the old shift and handed over unflagged;
       its corrected blocks became the descrambler state of the next frame.
       Found by reading the RTL.
     - The receiver clears ``lock_beat`` and ``lock_shift`` while the lane
       is unlocked (10e6e99).
     - ``check-lane-realign``: relocks from beat 2 at 52 offsets of another
       shift and beat, every unflagged frame after a relock must arrive as
       sent; it fails on the receiver without the clear (the planted build
       of the check, and 113f442 before the fix)
   * - I10
     - High
     - A probe whose sampling point passes the eye's edge takes the bits one
       place off. With a clean line the shift can start exactly at the
       middle of a frame, and a half taken wholly one place off holds valid
       codewords, because the code is cyclic and the four codewords of a
       half lie side by side. The frame went to the decoder unflagged and
       its hits were wrong.
     - The header beat is checked next to every probed half, and outward
       probe steps are held back in the 13 lane cycles before the middle of
       a frame until the probe is past the edge (a5fc900, 476f41d).
     - ``check-lane-edge``: clean and 20 ps jittered edges, 7.5 ps/us with
       ``PROBE_INTERVAL`` 53 and 30 ps/us with 13, every unflagged frame
       compared with the frame sent; 13 to 94 wrong unflagged frames in
       200,000 on the receiver of 9624ee3, none after the fix
   * - I11
     - High
     - A core reset cleared the command encoder's scrambled payload and
       frame toggle. The lane-clock serializer is not reset by it, so the
       toggle edge made by the reset, or a toggle still in flight, sent a
       frame with a header and a cleared payload, which a hybrid decodes
       into a random command.
     - The payload and the toggle are never reset, and the reset only stops
       them. The hand-over's decoder feedback toggle follows the same rule
       (ceec9a5, 856df7b). The scrambler state after a reset is I14.
     - ``check-cmd_reset``: 40 core resets at every slot phase, every frame
       decoded; 32 of 40 resets sent a frame with a header on 9624ee3, none
       after the fix
   * - I12
     - Low
     - ``WORDS_HELD`` left out the fragment at the buffer's head, so it read
       0 with one word held and busy rose with the 1,481st word.
     - The buffer counts the head until the merger pops it, and the
       splitter's room checks leave a loaded head out by a head bit that
       travels with the count (45127ea, b554585).
     - ``check-core_words_held``: ``WORDS_HELD`` 1 to 7 with one-word
       fragments, busy from the 1,480th word and released at 1,400, read
       through the register bus; 41 errors on 9624ee3
   * - I13
     - Medium
     - The power-on reset saw a loss of system PLL lock only through flops
       on the system clock, which stops with the oscillator in the
       project's clocking model. After the oscillator stopped and returned,
       ``phy_reset_n`` stayed high and the registers kept their values.
     - A loss of lock clears the lock synchronizer and sets the power-on
       request asynchronously; the release stays synchronous (5b8f03e).
     - ``check-top-oscillator``: oscillator held low for 20 us, then
       ``phy_reset_n``, ``SCRATCH``, ``DEST_PORT``, ``CONTROL``, a new epoch
       and every lane relocking checked at the pins and through the
       registers; fails on 9624ee3
   * - I14
     - High
     - A core reset shorter than a frame slot left no slot without a frame,
       yet the encoder's first frame after it was scrambled from the zero
       state, and after a lane reset the line carried zero frames while the
       next frame was scrambled against one that never went out. A hybrid
       decoded such a frame into random busy and fast commands (code 7 for
       crossing 50,293, for example). The slot grid also restarted at the
       release, so a short reset could overwrite the held payload before
       its sample or move the serializer's boundary and cut a frame.
     - The encoder scrambles from the zero state and the serializer adds
       the share of the frame the line carried last, zero after a zero
       frame. The encoder counts its own slots, cleared by the
       configuration reset only (fd5c5e5, 85a4845). The two narrower
       cases the test also found are I15.
     - ``check-cmd_restart``: 1,270 core resets of 1 to 40 cycles at every
       slot phase, 440 of them followed by a ``FAST_CMD`` write 0 to 21
       cycles after the release, and 60 lane resets of 1 to 60 lane cycles
       at every frame phase, every frame decoded against the one before it
       on the line. On 2473444 the test without the ``FAST_CMD`` section
       gave 6,671 errors, 1,188 of them frames with busy, a fast command or
       slow bits the encoder did not build; the encoder of 85a4845 gives
       364 (a frame built the cycle before a reset not sent, the automatic
       BX sync over a written command)
   * - I15
     - High
     - A lane reset cleared the command serializer and its ODDRX2F at
       once, so the rest of the frame in progress went out as zeros. The
       header survives, and codewords 0 to 3 become the all-zero codeword
       or a word within two errors of one, so many cut frames decode as
       good frames with random busy, fast command and crossing bits (code
       2 for crossing 63,205 after a one-cycle lane reset, for example).
       A ``FAST_CMD`` written between a core reset's release and the
       epoch's first slot was overwritten by the automatic BX sync, and a
       frame built in the cycle before a core reset was never announced.
     - The serializer takes the lane reset at its next frame boundary and
       then holds the line low until the reset ends, and it resets its
       ODDRX2F two cycles after itself. The sequencer's ``DRAIN`` state
       keeps the lane clocks running for 512 ns after it asserts the lane
       resets, so the frame also ends before a clock restart. A
       ``FAST_CMD`` write disarms the automatic BX sync, and the toggle
       flag of a built frame is not cleared by the core reset.
     - ``check-cmd_restart``: 1,800 lane resets of every length from 1 to
       60 lane cycles at every lane cycle of the frame, long ones, clock
       restarts, and the core resets with ``FAST_CMD`` writes above, every
       frame decoded by a receiver that corrects two errors a codeword;
       5,547 errors on 92984ee (1,657 frames cut short, 634 good frames
       with content the encoder did not build, 591 automatic BX syncs
       over a written command, 64 frames built before a core reset not
       sent), none after the fix.
       ``check-reset_seq``: ``DRAIN`` of 64 cycles with the clocks running
       on reference loss, lock loss and a system reset

Merger closing rule
-------------------

The closing rule of 337abd3 and 582177e (gap records in the candidate tree
with the key ``{A, 1}``, the held start of a register that no close has
passed, and the groups' own copies of the candidate and operands, which make
the closing loop seven cycles) was worked through case by case. No fault was
found in the order or the marks. Two lanes with records at the same ``A``
are taken in one after the other, because ``gap_hold`` keeps eight cycles
between take-ins, and a fragment inside only the longer record marks only
its lane. A fragment at ``A`` closes before another lane's record at ``A``,
and that event does not mark the record's lane. A down lane's record at head
is taken in at its key, and the lane is marked both for its gap and above
its watermark. Records at the same ``A`` on both sides, one of them of zero
length, are taken in without a stall. These cases are
``tests/cases/merger_gap_key_order.txt``, which passes on d87c36e and fails
at event 107 on the merger of 24afe4d, and a record at every head at once is
``check-core_merger_every_lane_gap``. The copies load ``candidate_q`` in the
same edge as ``candidate_compared`` and without an enable, so the lane flags
and ``seen_candidate`` always belong to the same candidate. Since d0ceb1c
the copies are one set in each side stage rather than one in each group,
loaded in the same way, and the loop is still seven cycles. A rejoin check is
lost only when a close falls in its cycle or the next, and two closes are at
least the seven cycles of the loop apart, so the check four cycles later is
taken. A rejoin
during a take-in waits for the end of ``gap_hold``, and ``hush`` keeps two
cycles free of actions after it, so the rejoined lane is next judged on
flags compared after the rejoin. The event rate for events with hits was
short (M1) and is now above the burst's need.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - M1
     - High
     - The burst at 2.8 words an event made of single-hit fragments, one or
       two lanes an event (3,000 events, no lane down). To keep every lane
       under 1,480 words the merger must take 520 of each lane's 2,000
       words in the 500 us, one event every 7.69 cycles at this size. It
       takes 10.10 cycles (2.86 bytes a cycle), which leaves about 1,600
       words a lane, so busy rises inside the burst. The header-only events of the burst run, three lanes or
       two, take 7.21 cycles, so the cost lies in serving the lanes their
       hits one after the other. The seven-cycle loop is not the main
       cause, since the merger of 337abd3 (six cycles) takes 10.07 cycles on
       the same events. The top-level burst sends header-only fragments too,
       so it cannot show this.
     - A close or drop pops its lanes in the decision cycle, with
       ``head_pop`` one LUT after the decision registers. The decision
       registers a one-hit flag (``seen_single``), and only counts above
       one go through the request queue. An action that finds nothing
       queued goes straight to the requester, and while the request to a
       one-hit lane is out the next lane is asked already, with its word
       parked until the one hit has arrived (2c324ae, 6d6ffa1). The
       overlap alone was not enough, because events of one one-hit lane
       took 8.15 cycles at the testbench's buffer latency of 2 (d87c36e,
       measured with a testbench variant that sets the event shape and is
       not in the repository), so the pop moved a cycle as well.
     - ``check-core_merger_burst_single_hit`` passes on 6d6ffa1 and
       1ad8a53 at 7.52 cycles an event and 3.84 bytes a cycle, and fails
       on d87c36e (10.10). It is no longer a known failure.

The fix left three weaknesses. ``head_pop`` is combinational, one LUT
after registers, and drives all 28 fragment buffers across the die, where
it reaches the word release, the head and stream flags and the word count
adder. The merger out of context does not time a path to an output port,
so only the full-design place and route times this path. Asking the lane
ahead relies on a word of that lane never arriving in the cycle the current
lane finishes, which is argued in the RTL but not asserted. The rate held
only up to a buffer latency of 2 cycles after the last hit; at 3 the
single-hit burst took 8.51 cycles (6d6ffa1, the same testbench variant with
the latency set to 3). The top-level burst sends header-only fragments, so
no check measures the rate with the real buffer and hits.

Hit request registers
---------------------

In 836711d the hit request crosses the die in two registers, ``hit_ask`` in
the merger and ``hit_ready`` in the side stage's group beside the lane's
buffer, and each fragment buffer moves its hits into an output register
without waiting for the request. The next head therefore loads while the
request for the last hit is still on its way, and the request latency is no
longer part of the merger's loop. With the two registers but without the
output register (a version that was not committed) the single-hit burst
fell to 9.51 cycles an event, and with both it takes 7.23. The change was
worked through cycle by cycle against the lane port's rules and the
requester it replaced, with a request formed in cycle ``r`` seen by the
lane in ``r + 2`` and shown at ``side_valid`` in ``r + 3``. No fault was
found.

* A lane that finishes in cycle ``d`` gets its last request in ``d + 1``.
  Its next fragment pop comes in ``d + 2`` at the earliest, and that pop's
  first hit is in the output register in ``d + 4``, so no request in flight
  takes a hit of the next pop.
* When the lane ahead becomes current, its request of ``d - 1`` is
  relabelled at the sent stage and that of ``d - 2`` at the asked stage,
  and requests to the finished lane are dropped.
* A parked word and a current transfer never arrive in one cycle, because a
  word parked before ``d + 1`` comes from an ahead request made by
  ``d - 3``.
* Under the credit the 8-entry hit FIFO holds at most 7 hits.

Two findings of low severity changed only the documents. A gap record can
be popped while the previous fragment's last hit is still in the output
register, which is harmless because a gap record streams no hits. The word
count no longer includes the hit in the output register, so busy can rise
one word late. The merger testbench's lane model now fails a fragment pop
of a lane whose hits are not all taken. The scenarios ``one_hit_ahead``,
``hit_backlog`` and ``late_one_hit`` of ``check-core_merger`` drive these
cases (488 parked words and 2,092 relabelled requests in
``one_hit_ahead``), and each catches planted faults of its kind: a sent
stage left unrelabelled, a parked word released in the finishing cycle, a
request left on the last lane, a drop's serve entry with the wrong first
lane, and a credit without the two older requests, which overfills the hit
FIFO.
