Specification
=============

The concentrator takes 28 serial lanes from the front-end hybrids, corrects
and unpacks their frames, buffers each lane's hit packets, merges them across
lanes in bunch-crossing tag order and ships the events as UDP datagrams over
two RGMII gigabit ports. It sends command frames and busy back to the hybrids,
forwards the 40 MHz bunch-crossing clock to them, and serves a register bus
over UDP. The device is the LFE5U-85F, speed grade 8, in the CABGA756 package.

Data moves through five stages. Each lane is captured and framed at 120 MHz
near its pins. Its frames cross into the 80 MHz core, where the lane's decoder
corrects and descrambles them and the lane's splitter writes the hit packets
into the lane's fragment buffer. The merger takes fragments from all 28
buffers in tag order and writes event records into a FIFO that crosses into
the 125 MHz system clock. There the packetizer cuts the record stream into
datagrams and hands each one to whichever port has room.

The unit boundaries and internal formats are in the microarchitecture note
(``doc/microarchitecture.rst``). The pins and what a user sees at them are
in ``doc/interface.rst``.

Line frame
----------

The frame follows the GBT-emulator paper ("High speed fault tolerant secure
communication for muon chamber using FPGA based GBT emulator", sections
Scrambler/Descrambler, BCH Encoder/Decoder, Interleaver/De-interleaver and
Frame Aligner and Pattern Search). The paper fixes the field sizes, the
polynomials and the header values but not the bit numbering, which is fixed
here and in the model. A frame is 120 bits, ``frame[119:0]``, sent MSB first.
At 480 Mb/s a lane carries 4 M frames/s, one frame every 250 ns, which is ten
bunch crossings.

Payload and scrambler
~~~~~~~~~~~~~~~~~~~~~

The payload is 52 bits, ``payload[51:0] = {slow_control[3:0], data[47:0]}``.
It is cut into four 13-bit blocks, block ``b`` being ``payload[13b+12:13b]``.
Block 0 therefore holds ``data[12:0]`` and block 3 holds the slow-control
bits with ``data[47:39]``.

Each block has its own self-synchronizing scrambler with polynomial
``1 + x^8 + x^11 + x^12 + x^13``. The bits of one block form a serial
sequence in which bit 0 of a frame comes first and the 13 bits of frame
``t`` follow those of frame ``t-1``. With ``n = 13t + i`` for block bit ``i``:

::

   scrambled[n]   = data[n] ^ scrambled[n-8] ^ scrambled[n-11]
                            ^ scrambled[n-12] ^ scrambled[n-13]
   descrambled[n] = scrambled[n] ^ scrambled[n-8] ^ scrambled[n-11]
                                 ^ scrambled[n-12] ^ scrambled[n-13]

The scrambler state of a block is its 13 scrambled bits of the previous
frame. A hybrid that restarts starts from an all-zero state. Because the
taps reach back at most 13 bits, a damaged scrambled block corrupts the
descrambled output of its own frame and of the next one, and no further.

Message, codewords and header
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scrambled payload ``scrambled[51:0]`` and the header ``H[3:0] = 1010``
form the 7-bit messages ``m_k`` of eight codewords:

::

   k = 4..7:  m_k = { H[k-4], scrambled[6(k-4)+5 : 6(k-4)] }
   k = 0..3:  m_k = scrambled[24+7k+6 : 24+7k]

Codeword ``k`` is the systematic BCH(15,7) codeword ``c_k[14:0]`` with
``c_k[14:8] = m_k`` and ``c_k[7:0]`` the remainder of ``m_k(x) x^8`` divided
by ``g(x) = x^8 + x^7 + x^6 + x^4 + 1``. The code has minimum distance 5, so
it corrects two errors in each codeword.

Header bit ``i`` is the message MSB of codeword ``4 + i``. The header is not
scrambled, so it stays at a fixed place in every frame. The paper's header
for frames without error correction, ``0101``, is never sent.

Interleaver
~~~~~~~~~~~

Codewords 4 to 7 fill the upper half ``frame[119:60]`` and codewords 0 to 3
the lower half ``frame[59:0]``. In each half bit ``j`` of codeword ``k`` goes
to position ``4j + (k mod 4)``, that is ``frame[60(k/4) + 4j + (k mod 4)]``.
A burst of up to eight line bits therefore hits each codeword of a half at
most twice.

The header sits at ``frame[119:116]`` and the first line bits are
``c_7[14], c_6[14], c_5[14], c_4[14]`` = 1, 0, 1, 0, followed by bit 13 of
codewords 7, 6, 5 and 4. For example, an all-zero payload sent from an
all-zero scrambler state gives the messages 1000000, 0000000, 1000000 and
0000000 in codewords 7 to 4. The parity of message 1000000 is 11101000, so
the frame starts ``1010 0000 0000 0000 0000 0000 0000 1010 1010 1010 0000
1010 0000 0000 0000`` and its lower half is zero.

The block with ``data[12:0]`` lies in codewords 4 to 6, next to the header.
An idle stream changes its watermark every frame, so the bits around the
header keep changing even when the rest of the payload is zero.

Data field words
~~~~~~~~~~~~~~~~

The reference document stops at the frame. The 48-bit data field carries one
word of the following format per frame. This format is an assumption of this
project, to be confirmed against the hybrid's documentation.

=============  ==============  ==================================================
``[47:46]``    Word            Fields
=============  ==============  ==================================================
``00``         Idle            watermark ``[15:0]``, other bits zero
``01``         Packet header   tag ``[45:30]``, hit count ``[29:22]``,
                               lane and flags ``[21:12]`` (zero on the line),
                               hybrid status ``[11:0]``
``10``         Hit             hit content ``[45:0]``, not interpreted
``11``         Reserved        counted as a format error and dropped
=============  ==============  ==================================================

A packet is a header followed by as many hits as its count says. The
concentrator relies on three more assumptions about the hybrid, each also to
be confirmed:

* The hybrid sends its packets in increasing tag order, so a header with tag
  ``T`` also says that every tag below ``T`` is complete.
* An idle word carries the watermark, the newest tag for which every packet
  has been sent.
* While busy is asserted the hybrid stops sending headers and hits within
  4 us, at a word boundary, and keeps sending idle words.

Tags are the hybrid's 16-bit crossing counter. The BX sync command
(see Command frames) loads that counter, so a synchronized hybrid's tags
follow the low 16 bits of the core's crossing counter ``bx_count``.

Decoder
-------

The decoder is a bounded-distance decoder. For each received codeword it
computes the 8-bit syndrome of the received 15 bits.

==================================  ==========================================
Received word                       Decoder output
==================================  ==========================================
weight 0 error (syndrome zero)      message unchanged
weight 1 or 2 error                 error corrected, codeword counted as
                                    corrected
any other syndrome (135 of 256)     received message bits passed on
                                    unchanged, codeword counted as
                                    uncorrectable
==================================  ==========================================

A pattern of weight 3 or more either gives one of the 135 uncorrectable
syndromes or the syndrome of a pattern of weight 1 or 2, in which case it is
miscorrected to another codeword. The outcome of every weight-3 pattern for
every message is tabulated by the model and the RTL must match it bit for
bit.

After correction the header bits are checked and the four blocks are
descrambled. The descrambler state is the corrected scrambled block of the
previous frame. A frame is *marked* (unusable) when any of these holds:

* it is the first frame after lock, whose predecessor is unknown;
* it holds an uncorrectable codeword;
* its header is not ``1010`` after correction;
* the previous frame held an uncorrectable codeword or a wrong header,
  because the damage reaches it through the scrambler taps;
* the lane receiver flags it as taken during a delay-line jump.

Marked frames are counted and their words are not used. The descrambler
state still advances through a marked frame.

Every marked frame that the decoder delivers after the epoch has opened is
counted, whether or not the lane is still locked when it arrives. This
includes the first frame after each lock and the frames that were still in
the handover and the decoder when lock was lost, which reach the core after
the loss. Frames delivered before the epoch opens are dropped uncounted.

A pattern of three or more errors that is miscorrected to another codeword
cannot be seen by the decoder. Its frame passes unmarked with a wrong word,
and the next frame's descrambled word is wrong as well. This is the
residual error of a two-error-correcting code.

The reference frame scrambles the payload before encoding it. The
requirements list descrambling among the 120 MHz lane functions, but a
payload scrambled before encoding can only be descrambled after correction,
otherwise every corrected error would pass through the descrambler
uncorrected and spread to three more bits. The frame format is the external
figure, so it is kept, and descrambling moves into the 80 MHz decoder.

Lane receiver
-------------

Capture and lock
~~~~~~~~~~~~~~~~

Each lane passes through a DELAYF delay line and an IDDRX2F, which deliver
four bits every 120 MHz lane cycle, so a frame takes 30 cycles. Lanes 5, 18
and 27 are routed with swapped polarity and are inverted right after
capture. The receiver tests the header at all 120 bit offsets in parallel and
counts, per offset, the consecutive frames in which it was found.

A lane locks when exactly one offset has seen the header in 32 consecutive
frames. When more than one offset qualifies the lane does not lock and keeps
searching. This matters after a hybrid restart, when the scrambler state is
zero and idle words leave most of the payload at zero, so the header pattern
repeats at other offsets. Lock is lost when the header is missing at the
locked offset in four consecutive frames. A single damaged header, as from a
bit error, does not cost lock.

Phase training and tracking
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bit lasts 2,083 ps and a delay tap is 25 ps, so the 128-tap delay line
spans about one and a half bit periods. While searching, the receiver moves
the delay by half a bit whenever no offset has looked promising for 24
frames. After lock it tracks the eye by probing. It moves the sampling point
up to 24 taps (600 ps) to one side, holds it there for at least two cycles
and returns, and checks every codeword of the half frames sampled meanwhile
against the code, as well as the header that starts or follows each of those
halves. A bad codeword or header fails the probe, moves the centre away from
that side, and flags its frame to the decoder as damaged, so the decoder
marks it. Any pattern of up to four wrong bits in a codeword is caught,
because the code's minimum distance is 5. The decoder's corrected-bit
feedback is not used for tracking, because frames sampled at the centre
cannot be told apart from probed ones by the time it arrives.

A probe that passes the edge of the eye takes the bits one place early or
late. The code is cyclic and the four codewords of a half lie side by side,
so a half taken wholly one place off still holds valid codewords, and only
the header shows the shift. A shift that starts exactly in the middle of a
frame and ends with it would leave both headers in place. The receiver
therefore makes no outward probe step in the 13 lane cycles that end at the
middle of a frame, so a probe crosses the edge at least four lane cycles (16
bits) from the middle, and the half that mixes both taps passes the check
with a wrong word at a probability of about 2^-16 at most. Jitter on the
edge, or drift that carries the edge across the sampling point while a probe
waits, can still start a shift in the middle of a frame, but that frame then
passes only if the shift also ends exactly with it.

Probes alternate between the two sides. After lock, after a slip and after a
failed probe they follow each other without a pause until a probe on each
side has passed. From then on the receiver probes once every probe interval
(``PROBE_INTERVAL``, in frames, 8,000 frames or 2 ms by default). A probe
that passes costs nothing, so the interval sets how often a line error met
during a probe is taken for the eye's edge, and how soon a drifting edge is
found.

When the sampling point comes within 12 taps of either end of the delay line
the receiver moves the delay by one bit period (83 taps) and slips its frame
offset by one bit. Frames taken while the delay is moving are flagged to the
decoder, which marks them.

A lane that loses its signal relocks within 100 us of the signal returning.
Lock itself takes 33 frames (8.25 us). The remainder of the budget is for
delay training.

Eye drift and probe interval
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hybrids run on the forwarded 40 MHz clock, so they and the receivers
share one frequency and the eye does not walk through the bit. Its phase
moves only when a delay around the loop changes: the forwarded clock's way
out of the FPGA, the cable, the hybrid from clock input to data output, the
cable back, and the FPGA's data input against its own sampling clock. CMOS
delays rise with temperature and fall with supply voltage. We take 0.3%/K
for every CMOS delay and 100 ppm/K for the cable's dielectric, all assumed.

=========================================  ==============  ===========  ========
Part of the loop                           Delay           Coefficient  Drift
=========================================  ==============  ===========  ========
FPGA, PLL output to forwarded clock pad    4 ns            0.3%/K       12 ps/K
(clock tree, ODDRX1F, LVDS driver)
Hybrid, clock input to data output         4 ns            0.3%/K       12 ps/K
(receiver, PLL, serializer, driver)
FPGA, data pad to IDDRX2F (receiver,       5 ns            0.3%/K       15 ps/K
DELAYF up to 3.2 ns) against the edge
clock's insertion
Cable and boards, 2 m each way at 5 ns/m   20 ns           100 ppm/K    2 ps/K
Loop                                                                    41 ps/K,
                                                                        taken as
                                                                        50 ps/K
=========================================  ==============  ===========  ========

No compensation between the FPGA's output and input paths is counted,
although both sit on the same die. The fastest temperature change we expect
is 5 K/s (assumed), when a hybrid switches its front end on or the FPGA warms
after configuration, with every part of the loop changing in the same sense.
That gives 250 ps/s, or 2.5 x 10^-4 ps/us. Slow supply drift follows the
regulators' temperature. At 100 ppm/K of output and a delay change of 1% per
1% of supply (both assumed) it adds about 1.3 ps/K on the 13 ns of CMOS
delay, inside the rounding above. A load step on a supply is a step, not a
drift. At 2% (assumed) it moves the eye by about 260 ps at once, which the
margin below absorbs.

Because every figure of this estimate is assumed, the receiver must follow a
sustained drift of 0.05 ps/us (50 ps/ms), 200 times the estimate. This is
the specification's largest drift rate.

A probe that passes at full reach shows the edge on that side at least
600 ps away, and the same side is probed again two intervals later. We allow
the eye to drift 200 ps in those two intervals, a third of the reach, and
keep the other 400 ps for supply steps. The interval for a drift rate ``r``
is then 200 ps / 2r, or ``400 / r`` frames with ``r`` in ps/us. At
0.05 ps/us that is 8,000 frames (2 ms), the default of ``PROBE_INTERVAL``.
With the default the edge reaches the centre between two probes of a side
only at 0.15 ps/us, three times the specification's rate. A run at a faster
drift must set a shorter interval, for example 53 frames at 7.5 ps/us and
13 frames at 30 ps/us.

At the default interval and with no drift, at most 1 frame in 100,000 may be
lost to tracking. At the specification's largest drift about 1 frame in
10,000 is lost, the frames of the one-bit jumps included. The lane testbench
(``check-lane-tracking`` on 279ada0, 400,000 frames) loses 5 x 10^-6 at no
drift with 1,000 errors per million codewords, and 1.05 x 10^-4 at
0.05 ps/us.

Frame slot
~~~~~~~~~~

Corrected frames from every lane must reach the core on the same frame slot
after every lock. The core counts 20-cycle frame slots with ``slot_phase``,
which is zero whenever ``bx_count`` is a multiple of ten. Each lane measures
the phase at which its frames arrive in the core and hands them to the
decoder at a fixed latency after the slot strobe. The slot is chosen at the
lane's first lock and kept across relocks and core resets unless the arrival
phase moves by more than a quarter frame (five core cycles).

A lane's frames must reach its decoder at least 17 core cycles apart. Two
lanes share one decoder engine, which takes eight cycles a frame, so a frame
may wait eight cycles for the other lane's and is then read for eight more.
A new slot decision can bring the release up to nine cycles earlier in the
slot than the frame before it, which happens when flagged frames leave at the
old phase at a lane's first decision or after a core reset. Such a frame
waits until 17 cycles after the lane's previous one, at most six cycles past
its slot, and the following frames close up on the new slot three cycles a
frame.

Fragment buffering
------------------

The splitter parses one word a frame. A header opens a fragment, which is
written into the lane's 2048 x 36 fragment buffer as it arrives. Three
48-bit words are packed into four 36-bit entries, so a buffer has entries
for 1,536 words. The splitter fills 1,534 of them, because a word written at
row position 0 or 1 needs the next old word read first and room is kept for
a gap record. The fragment closes when its announced hit count has arrived. It
closes early, as truncated, when a header comes first, when an idle word
says its tag is complete, when a marked frame interrupts it, or when the
lane loses lock. Any other idle word inside a fragment is a pause, because a
hybrid held back by busy stops at a word boundary, possibly between two
hits, and the fragment stays open. At close the hit
count ``[29:22]`` is rewritten with the number of hits actually stored, and
the lane and flags field ``[21:12]`` is written. Both fields lie in 9-bit
write groups that belong to the header word alone, so the close never touches
a neighbouring fragment that the merger may be reading. Only closed
fragments are visible to the merger.

Tag unwrapping
~~~~~~~~~~~~~~

Tags and watermarks are 16 bits on the line and 32 bits inside the core.
While a lane stays locked each value is unwrapped to the 32-bit value nearest
to the lane's watermark, using the signed 16-bit difference. Consecutive
values on one lane differ by little, since an idle word goes out whenever no
packet does, so this holds however old the words are when they arrive, even
after busy has held the hybrid's packets back for many milliseconds. A stale
or corrupted tag lands below the watermark and is dropped.

At every word while the lane is locked and synchronized, the splitter also
notes the age of the lane's data as the offset of its watermark from the
word's arrival crossing, ``W - bx``. The first value after a relock is
unwrapped to the value nearest to that offset plus the present crossing with
its low six bits taken as zero, that is, nearest to where the watermark would
be had the data kept the age it had before the loss. The rounding moves the
base by less than 64 crossings (1.6 us). The value is right for any age,
provided its own age is within about 32,700 crossings (817 us) of the age at
the last word before the loss. For example, a lane whose data arrives 70,000
crossings old loses lock for 50 us. Its first value after the relock is again
about 70,000 crossings old and is placed there, where the nearest value at or
below ``bx_count`` would be 65,536 too high.

Only the first value after the lane's first lock in an epoch is unwrapped
against ``bx_count``, as the nearest value at or below it, because the lane
has no earlier age then. That value must be less than 65,536 crossings old,
which holds unless busy holds the hybrid back for more than 1.64 ms before
its lane first locks.

A hybrid synchronized to ``bx_count`` cannot send a tag from the future, so a
tag or watermark that unwraps above ``bx_count`` is a miscorrected word. It
is dropped and counted as a format error. This bounds the damage of a
miscorrected idle word, which could otherwise move a lane's watermark up to
32,767 crossings ahead and make the merger close tags whose fragments are
still on their way. All 32-bit tag comparisons in the core, in the splitter
as in the merger, use the signed 32-bit difference, so that values near zero
at the start of an epoch compare correctly.

Watermark
~~~~~~~~~

A lane's watermark is the newest tag for which the merger may treat the lane
as complete. An idle word sets it to its own value. A header with tag ``T``
sets it to ``T - 1``, and the close of that fragment sets it to ``T``. The
watermark never moves down, and the value seen by the merger changes only
after the close write is done. A
fragment whose tag is not above the watermark is dropped and counted.

Gap records
~~~~~~~~~~~

Whenever a lane's data may have been lost, the splitter writes a gap record
into the buffer, in stream order. It holds ``A``, the last good watermark,
and ``B``, the first good watermark afterwards, and marks the lane missing
from every event with a tag in ``(A, B]``. A gap record is written

* at relock, with the watermark before the loss and the first one after;
* after one or more marked frames, with the watermark before them and the
  first one after them.

Tag ``B`` itself is included because the hybrid may have sent part of it
before the outage.

A lane may write several gap records in a row. Every event with a tag inside
``(A, B]`` of any of them carries the lane's missing bit, whatever order the
merger takes the records in.

Busy and overflow
~~~~~~~~~~~~~~~~~

Each lane raises its busy level when it holds 1,480 words and releases it at
1,400. Busy goes out in every command frame as the OR of the 28 levels. If a
buffer fills anyway, hits are dropped, the fragment is closed with the
overflow flag, and the dropped words are counted.

Merger
------

The merger closes tags in increasing order. Its candidate ``C`` is the
lowest head of the 28 buffers, where a gap record counts as just above its
``A``. A gap record at ``A`` therefore comes after every fragment at ``A``
and before every fragment above it. A lane is ready for ``C`` when its head
is known (a fragment or gap record is at head, or nothing closed is waiting)
and either its watermark has reached ``C``, or the lane is down (not locked
or not yet past its first watermark after lock), or it is timed out. When
the candidate is a gap record and every lane is ready for its ``A``, the
record is taken in. When the candidate is a fragment and every lane is ready,
``C`` is closed and an event is built from every lane whose head fragment has
tag ``C``, in lane order.

Gap records must count as candidates. After a lane reset of both sides every
buffer can hold a gap record at its head while no buffer holds a fragment
there, and a candidate taken from fragments alone would then not exist, so
no tag would close again.

A lane is missing from the event for tag ``C``, and its bit is set in the
missing-lane mask, when

* it is down and ``C`` is above its watermark (the watermark it had when it
  went down);
* it is timed out;
* ``C`` lies inside ``(A, B]`` of any gap record the lane has written.

The merger keeps one gap register a lane. When a lane takes a record in while
an earlier one has not yet been passed by a close, the register covers both
and the tags between them. A lane that is down or timed out can later bring a
fragment between the two, and the lane with the records is then marked
missing from that event as well, although its data there was complete.

Events are built only for tags that have at least one fragment. A fragment
whose tag is at or below the last closed tag has arrived too late; it is
dropped and counted.

The stall limit is 1 ms. A lane's stall timer runs while the lane is up, not
timed out, its watermark below the tag of ``C`` and the event FIFO has room
for a datagram, whatever the busy level. It restarts whenever the lane's watermark moves. When it
expires the lane is timed out, and it rejoins as soon as its watermark passes
the last closed tag. A timer that paused during busy would deadlock: with one
hybrid stuck and the others at full occupancy, busy rises after 370 us, no
tag above the stuck watermark can close, and busy can only fall after the
stuck lane times out.

After a core reset the fragment buffers are empty and the merger starts from
the first fragments that arrive. Lanes that come up later are missing from
the events closed before their first watermark.

Events and datagrams
--------------------

Event record
~~~~~~~~~~~~

An event record is a 12-byte header followed by ``length`` words of 6 bytes,
all fields big-endian. The words are each contributing fragment's header
word, with lane and flags in ``[21:12]``, followed by its hits.

=======  =====================================================================
Bytes    Field
=======  =====================================================================
0        marker ``0xE5``
1        flags: bit 0 incomplete (mask not zero), bit 1 damaged (a fragment
         is truncated, overflowed or corrupted), bit 2 resync (first event
         of an epoch), bit 3 abort, bits 7:4 epoch
2-3      length in 6-byte words
4-7      tag
8-11     missing-lane mask, lane ``i`` in bit ``i``
=======  =====================================================================

Fragment flags in ``[16:12]`` of a header word:

=====  ===========  ====================================================
Bit    Flag         Set when
=====  ===========  ====================================================
12     truncated    the fragment holds fewer hits than its header announced
13     overflow     hits were lost because the fragment buffer was full
                    (truncated is set as well)
14     corrupted    a marked frame fell inside the fragment
15     lock_lost    the lane lost lock inside the fragment
=====  ===========  ====================================================

The lane number is in ``[21:17]``. The epoch counts core reset releases
modulo 16. When the reference clock returns after a loss, or the core is
reset, the first event carries the resync flag and the new epoch.

Records pass through the event FIFO as a byte stream, four bytes an entry.
The merger commits the FIFO at the end of every record, and every 365
entries inside a record, so an event larger than the FIFO (28 fragments of
255 hits make 43 KB) still moves. When the reference disappears the core is
reset and the FIFO's system side sees its writer reset. Chunks already
committed are still sent. If a record was open, the packetizer writes an
abort record in a datagram with the restart flag. The abort record has
flags abort and incomplete, length 0, the tag of the event that was cut off
and a mask of ``0x0FFFFFFF``. A half entry left at the end of a burst is
filled with ``0x0000`` after 64 core cycles.

Datagram
~~~~~~~~

Each datagram is an IPv4/UDP packet from source port 50000 to the destination
port register (50000 by default). Its payload is a 12-byte header followed
by at most 1,460 bytes of the record stream.

=======  =====================================================================
Bytes    Field
=======  =====================================================================
0-1      magic ``0x4D44``
2        version 1 in bits 7:4, port number in bits 3:0
3        flags: bit 0 restart
4-7      sequence number, one counter for both ports
8-9      offset of the first record that starts in the payload, ``0xFFFF``
         when none starts
10-11    payload length in bytes
=======  =====================================================================

A datagram is sent when it is full or when its oldest byte has waited for
the flush time (20 us by default), on whichever port is free. To rebuild
tag order a host sorts the datagrams of both ports by sequence number,
concatenates their payloads, and parses records from the marker, skipping
``0x0000`` fillers. A missing sequence number tells it that data was lost,
and the first-record offset of the next datagram lets it resynchronize. A
restart flag tells it to abandon a record left open.

Register protocol
~~~~~~~~~~~~~~~~~

The register bus is reached by UDP on port 50001 of either Ethernet port.

=======  =================  ==================================================
Bytes    Request            Reply
=======  =================  ==================================================
0-1      magic ``0x4D52``   magic ``0x4D53``
2-3      sequence number    same sequence number
4        count ``N``        same count
5        zero               zero
6-       ``N`` operations   ``N`` results
=======  =================  ==================================================

An operation is 8 bytes: operation code (1 read, 2 write), a zero byte, the
16-bit register address and 32-bit data. A result is 8 bytes: operation
code, status, address and data (the read data, or the written data echoed).

======  ===================================================================
Status  Meaning
======  ===================================================================
0       done
1       no register at this address
2       refused, the core is in reset (core registers only)
3       no answer from the core within the bridge time-out
4       malformed request (the whole request is answered with this status)
======  ===================================================================

Operations run in order, each after the previous one has completed. A
request carrying the same sequence number and source address and port as
the last request executed is not executed again, and the stored reply is
sent instead, so a host may repeat a request whose reply was lost. ARP
requests for the port's address and ICMP echo requests are answered too.

Core registers are reached through a bridge into the core clock. A request is
refused at once while the synchronized core reset is asserted. The bridge
carries a sequence number with every request and reloads its handshake
state when either side leaves reset, so a request that was refused or timed
out never executes later and a read never returns another request's data.

Command frames
--------------

Each of the four command pairs sends frames in the line format at 480 Mb/s
to seven hybrids (pair 0 serves lanes 0 to 6, pair 1 lanes 7 to 13, pair 2
lanes 14 to 20, pair 3 lanes 21 to 27). The data field is:

===========  =================================================================
Bits         Field
===========  =================================================================
47           busy
46           fast command valid
45:42        fast command code: 1 BX sync, 2 hybrid reset, 3 test pulse
41:26        target crossing, ``bx_count[15:0]`` at which the command acts
25:16        zero
15:0         the frame's own crossing, ``bx_count[15:0]`` at the start of its
             slot
===========  =================================================================

A fast command is written to a pair's ``FAST_CMD`` register with its target
crossing and is repeated in every frame while the target is more than 40
crossings (1 us) ahead, so a hybrid acts at exactly that crossing even if it
misses a frame. Ahead is the signed 16-bit difference from
``bx_count[15:0]``. A command 40 crossings or less ahead, or behind, at its
slot is dropped without a frame and clears its pending bit. The frame's own
crossing in the low bits changes every frame, so the bits around the header
keep changing and a hybrid's receiver sees the header at one offset only, as
R6 requires on the lanes. The
slow-control bits carry a 32-bit word from the ``SLOW_WORD`` register, MSB
first, four bits a frame over eight frames, and are zero otherwise.

The frames leave in fixed slots of 250 ns. A core reset stops the frames but
keeps the slots, so it never moves the frames on the line, and a slot that
it leaves without a frame is sent as a zero frame. Each frame is scrambled
against the frame before it on the line, which is the all-zero state after a
zero frame, so a hybrid descrambles every frame that follows a good frame or
a zero frame, however short a core or lane reset was.

A lane reset never cuts a frame. A frame whose tail is replaced by zeros
keeps its header, and each of its codewords can still lie within two errors
of a codeword, so a hybrid could take it as good and descramble random
content from it. Each pair therefore ends the frame it is sending before it
goes low, and the sequencer keeps the lane clocks running for 512 ns after
it asserts the lane resets on a loss of the reference, so the frame ends
there too.

``bx_count`` starts from zero whenever the core leaves reset, so the first
frame after a release carries a crossing from 0 to 9, and the hybrids' tag
counters have then lost their reference. Each command encoder
therefore sends BX sync for crossing 2,048 (51.2 us after the release) by
itself at the start of every epoch, and the splitters take no word from any
lane until ``bx_count`` has passed crossing 2,304. A word sent before the sync
is at most a few frames old by then, so the first watermark a lane delivers
carries a synchronized tag. The host can send BX sync again at any time
through ``FAST_CMD``, and a write after the release replaces the automatic
one as it replaces any pending command. A hybrid is assumed to discard
packets it formed before a BX sync.

The 40 MHz clock forwarded on each side is taken from the reference PLL's
40 MHz output, which is also the PLL's feedback, through an ODDRX1F outside
the lane resets. Both sides therefore have one fixed phase to the reference,
after every start. A clock derived from the divided lane clocks would start
in one of six phases on each side, and the two sides could tag one crossing
differently.

Clocks, resets and crossings
----------------------------

=========================  =========  =========================================
Clock                      Frequency  Source and contents
=========================  =========  =========================================
``eclk_left/right``        240 MHz    reference PLL, ECLKSYNCB; IDDRX2F,
                                      ODDRX2F
``lane_clk_left/right``    120 MHz    CLKDIVF divide by 2; lane receivers,
                                      command serializers
``core_clk``               80 MHz     reference PLL; decoders, splitters,
                                      merger, command encoders, core
                                      registers
``bx_clk``                 40 MHz     reference PLL, its feedback; forwarded
                                      clocks
``sys_clk``                125 MHz    system PLL from the 25 MHz oscillator;
                                      packetizer, MAC transmit, register
                                      bus, clock monitor, reset sequencer
``rx_clk0/1``              125 MHz    PHY receive clocks; MAC receive front
                                      ends
=========================  =========  =========================================

The system PLL is fed only by the oscillator, so Ethernet and the register
bus keep running without the reference. Every crossing is asynchronous and
is listed with its synchronizer in the clock and reset plan
(``doc/clocks_resets.rst``).

Resets
~~~~~~

Every reset is synchronous to its own clock and is released by the reset
sequencer in the system clock.

=============  ===================  ==========================================
Reset          Requested by         Effect
=============  ===================  ==========================================
lane (a side)  ``CONTROL`` bit 2    The lane receivers restart their search
               (both sides), the    and training. Their lanes go down in the
               sequencer            core, which marks them missing and writes
                                    gap records at relock. The slot choice is
                                    kept. Each command pair ends the frame
                                    it is sending and then stays low until
                                    the reset ends.
core           ``CONTROL`` bit 1,   Decoders, splitters, buffers, merger and
               the sequencer        command encoders restart empty. The event
                                    FIFO's system side drops anything
                                    uncommitted, sends what was committed,
                                    and closes an open record with an abort
                                    record. Register requests to the core are
                                    refused while it lasts. The epoch
                                    advances. ``PROBE_INTERVAL`` and its
                                    timer are kept, so the lanes keep
                                    tracking.
system         power-on, system     The sequencer returns to ``HOLD``, so the
               PLL loss             reference PLL, the core and both lane
                                    sides are reset as well and restart as at
                                    power-on. Packetizer, MACs and registers
                                    restart, with readout disabled. The event
                                    FIFO's read side drops every committed
                                    entry it has not read. The datagram
                                    sequence number restarts at zero.
receive        the same request as  The port's receive front end drops the
               the system reset     frame in progress.
=============  ===================  ==========================================

Only the core reset and the lane reset of both sides can be requested
alone. The board has no way to reset one lane side, the system side or one
receive port by itself, since the oscillator's loss is its only route to a
system reset.

Inside the event FIFO each side's reset acts on its own side. A reset of the
read side moves its read pointer to the last published commit, so every
committed entry not yet read is lost (33 events in ``check-top-resets`` on
dd0db93). The write side has no view of that reset. It keeps its open record
and takes the new read pointer through the read pointer's toggle, so its
free count is right again once the toggle has crossed. In a system reset the
write side is then reset by the core reset that follows and drops its
uncommitted record.

No port accepts a transfer while the logic behind it is in reset.

Reference loss
~~~~~~~~~~~~~~

The clock monitor counts reference cycles in the system clock. When the
reference stops it holds the core and lane domains in reset, and Ethernet
and the register bus stay up. When the reference returns and the PLL has
locked, the sequencer repeats the ECLKSYNCB and CLKDIVF start-up sequence,
releases the lane and core resets, and the lanes train again. The start of
the new epoch sends BX sync, so every lane resumes with synchronized tags
without help from the host. No fragment from before the loss is shipped,
because the fragment buffers are emptied by the core reset.

Rates and buffers
-----------------

Inflow
~~~~~~

A lane carries 4 M frames/s of 48 data bits, 192 Mb/s, so 28 lanes carry
5.376 Gb/s. At the design occupancy of 25% this is 28 M words/s, 1.344 Gb/s.

Outflow
~~~~~~~

Every word is shipped as 6 bytes and every event adds a 12-byte header. A
datagram carries at most 1,460 bytes of records and costs 78 more bytes on
the wire (8 preamble, 14 Ethernet, 20 IPv4, 8 UDP, 12 datagram header,
4 FCS and 12 gap), so a port carries ``125 x 1460/1538`` = 118.7 MB/s of
record bytes and both carry 237.3 MB/s.

The design traffic has events on 5% of crossings (2 M events/s), each lane in
one eighth of them, with a header and three hits on average. That is 3.5
fragments and 14 words an event, 168 MB/s of words and 24 MB/s of event
headers, 192 MB/s, which is 1.62 Gb/s on the wire or 81% of the two ports.

Single-hit fragments with no shared crossings at 25% occupancy make 14 M
events/s of 24 bytes, 336 MB/s, more than the ports carry. The buffers fill
and busy holds the hybrids to 70.6% of what they produce. Their packets then
arrive older and older, by 0.29 us every microsecond, and pass 819 us (half
the 16-bit tag range) after 2.8 ms. Forward unwrapping keeps those tags
right, where unwrapping against ``bx_count`` would place them 65,536 too
high, because each value is taken relative to the lane's own watermark. They pass 65,536 crossings (1.64 ms) after 5.6 ms, and a lane that relocks
after that keeps its tags right through the relock rule of Tag unwrapping.

Burst
~~~~~

For 500 us every lane runs at full occupancy, 4 words/us, so each lane
receives 2,000 words. With ``w`` words an event the ports drain
``237.3 M x w / (12 + 6w)`` words/s. At most one event occurs per crossing,
so ``w`` is at least 2.8. The merger moves closed fragments into the event
FIFO faster than the ports drain it, but no faster than the FIFO's write
port takes them, one 4-byte entry a core cycle (320 MB/s). The FIFO therefore
fills at 320 - 237.3 = 82.7 MB/s and holds 41,339 bytes at the end of the
burst, which is ``41,339 / (6 + 12/w)`` words. Its 65,536 bytes are never
full in the burst. The lane buffers hold the rest.

=====  =================  ==============  =================  ==============
w      Drained per lane   Left per lane   Held by FIFO,      Held by lane
                                          per lane           buffer
=====  =================  ==============  =================  ==============
2.8    412                1,588           144                1,444
4      471                1,529           164                1,365
14     618                1,382           215                1,167
=====  =================  ==============  =================  ==============

The burst is absorbed for every event shape without busy, with 36 words to
spare at ``w`` = 2.8. The top-level testbench measures 1,455, 1,374 and
1,173 words (``runs/release-11.md``), a little above the table because the
merger spends a few cycles an event on its own bookkeeping.

The plan assumed a merger that fills the FIFO without limit and 4.5 bytes an
entry, so that 8,192 entries would hold the backlog. Both assumptions fail
here. The FIFO is 16,384 entries deep so that it never fills in the burst
and the write port, not the depth, sets the figures above. A wider write
port would return margin to the ``w`` = 2.8 case.

Merger rate
~~~~~~~~~~~

The merger must move closed fragments into the event FIFO fast enough that
no lane reaches the busy level in the burst. A lane receives 2,000 words in
the 500 us and must stay at or below 1,480, so the merger must take at least
520 words from every lane, 29.12 M words/s over the 28 lanes. With ``w`` words
an event that is ``29.12 / w`` M events/s, and ``12 + 6w`` record bytes an
event. The write port caps the merger at ``320 / (12 + 6w)`` M events/s,
and nothing is gained by closing faster than that.

========================  =========  ==================  ======================
``w``                     Events     Write port limit    Needed against busy
                          arriving   (M/s, cycles an     (M/s, cycles an event,
                          (M/s)      event)              bytes a cycle)
========================  =========  ==================  ======================
2.8                       40         11.1, 7.2           10.4, 7.69, 3.74
4                         28         8.9, 9.0            7.28, 11.0, 3.28
14                        8          3.3, 24.0           2.08, 38.5, 2.50
14, design traffic        2          3.3, 24.0           2.0, 40.0, 2.40
========================  =========  ==================  ======================

Events arrive at 112 M words/s divided by ``w`` in the burst. The 2.8-word
burst sets the budget. The merger must close an event every 7.69 core
cycles on average, or 3.74 record bytes a cycle, whatever the fragments
carry. Its loop from one close to the next, when the two events share no
lane, is therefore allowed 7 cycles, and at 8 it would raise busy in this
burst. Each cycle above the write port's 7.2 costs the lanes buffer space.
For example, at 7.52 cycles an event a lane peaks at about 1,468 words
instead of the 1,444 of the table above. The design traffic needs one event
every 40 cycles.

Busy loop
~~~~~~~~~

The headroom above the busy level is 54 words (1,534 - 1,480), which covers
13.5 us at 4 words/us. The concentrator's share of the loop is under 2 us:
up to one frame until busy enters a command frame, one frame of
serialization, and about two frames of receive pipeline for words already
on their way. The hybrid's share is assumed to be at most 4 us. The loop is
about 6 us against 13.5 us of headroom.

Register map
------------

The same table stands in ``doc/interface.rst``, from one source file.

.. include:: register_map.inc

Review findings
---------------

The plan review and its fixes are kept in ``doc/design_review.rst``.
