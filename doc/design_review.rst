Design review
=============

The plan was reviewed against the requirements before design work started,
by working concrete cases through it and recomputing its budgets. A second
pass over the plan added S1 to S6. Each row gives the case that broke the
plan, its severity, the fix now in the design, and the test or run that
shows the fix, or open where none exists yet.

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
