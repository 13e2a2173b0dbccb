Interface
=========

This is what a user of the board sees of the image: its pins, the line and
Ethernet traffic on them, and its registers. The formats of line frames,
events, datagrams and register requests are in the specification
(``doc/specification.rst``), and the package pin of every port is in the pin
and bank plan (``doc/pins.rst``), which is generated from the pin table.

Ports
-----

``daq_top`` has one port per pin group. An LVDS port is the P side of its
pair. Every bank in use runs at 2.5 V, every LVDS input has its 100 ohm
on-die termination enabled, and lanes 5, 18 and 27 are routed with swapped
polarity and inverted inside.

=================  ===  =====  ==========================  ===================================
Port               Dir  Width  Standard                    Meaning
=================  ===  =====  ==========================  ===================================
``lane_pad``       in   28     LVDS, 100 ohm               lane ``i`` in bit ``i``, 480 Mb/s
``cmd_pad``        out  4      LVDS                        command pair ``c`` in bit ``c``,
                                                           480 Mb/s
``fwd_clk_pad``    out  2      LVDS                        forwarded 40 MHz clock, 0 left,
                                                           1 right
``ref_clk_pad``    in   1      LVDS, 100 ohm               40 MHz reference
``osc_clk_pad``    in   1      LVCMOS25                    25 MHz oscillator
``rgmii0_txc``     out  1      LVCMOS25, 8 mA, fast        port 0 transmit clock, 125 MHz
``rgmii0_txd``     out  4      LVCMOS25, 8 mA, fast        port 0 transmit data
``rgmii0_tx_ctl``  out  1      LVCMOS25, 8 mA, fast        port 0 transmit enable and error
``rgmii0_rxc``     in   1      LVCMOS25                    port 0 receive clock, 125 MHz
``rgmii0_rxd``     in   4      LVCMOS25                    port 0 receive data
``rgmii0_rx_ctl``  in   1      LVCMOS25                    port 0 receive valid and error
``rgmii1_*``       ..   ..     as port 0                   port 1, as port 0
``phy_mdc``        out  1      LVCMOS25, 4 mA, slow        management clock, both PHYs
``phy_mdio``       io   1      LVCMOS25, 4 mA, slow,       management data, both PHYs
                               pull-up
``phy_reset_n``    out  2      LVCMOS25, 4 mA, slow        PHY resets, low active, bit ``p``
                                                           for port ``p``
``phy_int_n``      in   2      LVCMOS25, pull-up           PHY interrupts, low active
``led``            out  4      LVCMOS25, 4 mA, slow        0 reference present, 1 all
                                                           enabled lanes locked, 2 Ethernet
                                                           activity, 3 busy
=================  ===  =====  ==========================  ===================================

The system reset comes at power-on and whenever the system PLL loses lock,
and it also returns the reset sequencer to its start, so the core and the
lanes are reset with it. The core and lanes are held in reset while the
reference is missing, and they are released about 21 us after it returns
(see the clock and reset plan, ``doc/clocks_resets.rst``). The outputs
behave as follows:

=================  =====================================  ==========================================
Port               In reset and after                     Clock missing
=================  =====================================  ==========================================
``lane_pad``       Ignored while the lanes are in reset.  The lanes run on the reference PLL, so
                   After it, each enabled lane searches,  without the reference they are held in
                   locks and trains within 100 us.        reset. A lane without a signal stays
                                                          unlocked and is down in the merger.
``cmd_pad``        A lane reset lets the frame on the     Ends its frame and goes low, and stops
                   line end and then holds the pair low   when the reference PLL is reset 512 ns
                   until the reset ends. A core reset     after the lane reset.
                   stops the frames but not their slots.
                   A slot that the reset leaves without
                   a frame is sent as a zero frame (no
                   header), which a hybrid sees as a
                   lost command link, and a frame that
                   the encoder built before the reset
                   still goes out. Every frame is
                   scrambled against the frame before it
                   on the line, a zero frame included,
                   so the first frame after a core or
                   lane reset decodes whether or not
                   zero frames came before it. The first
                   frame after a core reset carries a
                   crossing from 0 to 9, and from the
                   second frame on, frames carry BX sync
                   for crossing 2,048 unless
                   ``FAST_CMD`` was written.
``fwd_clk_pad``    No reset, runs whenever the reference  Stops when the sequencer resets the
                   PLL runs.                              reference PLL, about 1.5 us after the
                                                          reference stops.
``rgmii*_txc``     No reset, runs whenever the system     Stops with the oscillator.
                   PLL runs.
``rgmii*_txd``,    Low (idle) during the system reset.    Stop with the oscillator.
``rgmii*_tx_ctl``  Idle after it until the first reply;
                   datagrams only once ``CONTROL`` bit 0
                   is set.
``rgmii*_rx*``     Ignored during the port's receive      Without its receive clock a port neither
                   reset, which follows the system        receives nor answers, and the frame in
                   reset. The frame in progress is lost.  progress is lost. Transmission and the
                                                          other port carry on.
``phy_mdc``,       MDC low and MDIO released during the   Stop with the oscillator.
``phy_mdio``       system reset, and idle after it until
                   ``MDIO_CMD`` is written.
``phy_reset_n``    Low during the system reset, high      Holds its level.
                   after it unless ``PHY_CONTROL`` bit 0
                   is set.
``led``            0 and 2 off during the system reset.   Hold their levels.
=================  =====================================  ==========================================

Without the oscillator the whole system side stops: Ethernet, the register
bus, the reset sequencer and the clock monitor. When it returns the system
PLL locks and the image starts as at power-on.

Hybrid side
-----------

Every lane input carries line frames at 480 Mb/s from one hybrid, one
120-bit frame every 250 ns. A lane locks on 32 consecutive headers at one
offset, loses lock after four missing headers, and relocks within 100 us of
its signal returning.

Every command output carries command frames at 480 Mb/s to seven hybrids
(pair 0 serves lanes 0 to 6, pair 1 lanes 7 to 13, pair 2 lanes 14 to 20 and
pair 3 lanes 21 to 27). A frame goes out on every pair in every 250 ns slot
and carries busy, the pending fast command and four bits of the slow-control
word. A fast command written to ``FAST_CMD`` is repeated in every frame until
its target crossing is 40 crossings (1 us) or less ahead. A word written to
``SLOW_WORD`` goes out MSB first over the next eight frames.

Busy is the OR of the 28 lane busy levels. A lane raises its level at 1,480
words held and drops it at 1,400, and the level enters the next command
frame on all four pairs, so the hybrids see it within two frames (0.5 us).

Both forwarded clocks are the reference PLL's 40 MHz output with one fixed
phase to ``ref_clk_pad``.

Ethernet side
-------------

Both ports are RGMII at 1 Gb/s. The PHYs are assumed to add the RGMII clock
delay on receive, and ``rgmii*_txc`` leaves 90 degrees after the data. The
ports take untagged frames only, and IPv4 packets with options or fragments
are ignored. The defaults after a system reset are source MAC
``02:00:00:00:00:0p`` and source IP ``10.0.0.(16 + p)`` for port ``p``, and
a broadcast destination.

Receive
~~~~~~~

Each port checks the FCS and the destination MAC of every frame and keeps
good frames in a 2,048-byte receive FIFO. One responder serves both ports,
takes one whole frame at a time, and when both ports have a frame waiting it
takes the port that was not served last. Each frame ends in exactly one row
of this table:

=============================================  ============  ==============================
Frame                                          Outcome       Counted in
=============================================  ============  ==============================
bad FCS, or a receive error flagged by the     dropped       ``FCS_ERRORS``
PHY
destination neither ``SRC_MAC`` nor broadcast  dropped       nothing
shorter than 64 or longer than 1,518 bytes     dropped       ``FRAMES_RECEIVED``,
(FCS included)                                               ``FRAMES_DROPPED``
no room left in the receive FIFO               dropped       ``FRAMES_RECEIVED``,
                                                             ``FRAMES_DROPPED``
ARP request for ``SRC_IP``                     ARP reply     ``FRAMES_RECEIVED``,
                                                             ``ARP_REPLIES``
ICMP echo request to ``SRC_IP``                echo reply    ``FRAMES_RECEIVED``,
                                                             ``ECHO_REPLIES``
register request (below)                       reply         ``FRAMES_RECEIVED``,
                                                             ``REGISTER_REQUESTS``
anything else                                  ignored       ``FRAMES_RECEIVED``
=============================================  ============  ==============================

"Anything else" includes other EtherTypes, ARP replies, IPv4 to another
address, a wrong IPv4 header or ICMP checksum, an IPv4 total length outside
28 to 1,500 or longer than the frame, and UDP to another port.

Every reply goes out of the port the request came in, to the request's
source MAC, from the port's ``SRC_MAC`` and ``SRC_IP``, with TTL 64. An ARP
reply gives ``SRC_MAC``. An echo reply carries the request's identification,
sequence number and data, up to 1,500 IP bytes. There is no ARP cache, so
replies never wait for address resolution.

Register requests
~~~~~~~~~~~~~~~~~

A register request is IPv4 to ``SRC_IP`` and UDP to ``REG_PORT`` (50001),
with the UDP length equal to the IPv4 total length less 20, at least 14
bytes, and the magic ``0x4D52``. The UDP checksum of a request is not
checked and that of a reply is zero. The reply goes from ``REG_PORT`` to the
request's source address and port, and has the request's sequence number.

A request is handled in this order:

1. The header is malformed when the count is 0 or above 64, the byte after
   it is not zero, or the UDP length is not 14 + 8N. The reply has count 1
   and one result of operation 0, status 4, address 0 and data 0.
2. An operation is malformed when its code is not 1 (read) or 2 (write) or
   its second byte is not zero. Then no operation runs, and every result
   echoes its operation with status 4.
3. A request whose sequence number, source IP address and UDP source port
   match the stored reply is answered from the store and does not run.
4. Otherwise the operations run in order, each after the previous one has
   answered, and the reply replaces the stored one.

Malformed requests neither run nor replace the store, and the store holds
one reply for all hosts and both ports. A result carries the read data, or
for a write the data written.

======  ==========================  ============================================
Status  Meaning                     Given when
======  ==========================  ============================================
0       done                        the access ran, including a write to a
                                    read-only core register, which changes
                                    nothing
1       bad address                 no register at the address, or a write to
                                    a read-only system or port register; the
                                    access changes nothing and its data is not
                                    defined
2       refused                     a core register while the core is in
                                    reset, or an access that a core reset cut
                                    off; nothing ran; a read returns zero
                                    and a write echoes its data
3       time-out                    the core did not answer within 2,048
                                    system cycles (16.4 us); the access may
                                    have run in the core; a read returns zero
                                    and a write echoes its data
4       malformed                   as above
======  ==========================  ============================================

Every address that the tables of the register map do not list answers
status 1. That includes the gaps at ``0x0007`` and ``0x000F``, offsets 15 up
of the port blocks, ``0x100F`` up, offsets 4 to 15 of the command pair
blocks, offsets 15 to 31 of a lane block and lanes 28 to 31.

A system register answers two system cycles (16 ns) after its access
starts. A core register access crosses into the core and back through two
synchronizers each way and answers 4 core cycles after its strobe in the
core, 5 for a read in a lane block. That adds up to eight core cycles and
six system cycles, about 150 to 170 ns, and 12.5 ns more for a lane read.
The responder spends 17 system cycles (136 ns) on each operation besides
its access. These figures are counted from the RTL and not measured.

Event datagrams
~~~~~~~~~~~~~~~

Once readout is enabled (``CONTROL`` bit 0, off after a system reset),
event datagrams leave from UDP port 50000 of the port's ``SRC_IP`` and
``SRC_MAC`` to ``DEST_PORT`` at ``DEST_IP`` and ``DEST_MAC``. The IPv4 header
has don't-fragment set, TTL 64 and the low 16 bits of the datagram's
sequence number as identification. The UDP checksum is zero.

A datagram is handed to a port when it holds 1,460 bytes of records, or when
its oldest entry has waited ``FLUSH_US`` and no more entries are waiting.
When both ports have room the datagrams alternate between them, and
otherwise the one with room takes the next. The sequence number counts
datagrams in the order they are closed, one counter for both ports, and
restarts at zero only with the system reset.

Register map
------------

.. include:: register_map.inc

Where requests meet
-------------------

The outcome where two requests can meet on one register or resource:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Register requests arrive on both ports at once
     - One request is handled at a time, whole, and when both ports have one
       waiting the port that was not served last goes first. The operations
       of two requests never interleave. Frames that arrive meanwhile wait in
       their port's receive FIFO, and a frame that finds it full is dropped
       and counted.
   * - A request repeats the sequence number of the last one executed, from
       the same source address and UDP port
     - The stored reply is sent and nothing runs again, on whichever port
       the repeat arrives. After a system reset, or once another request has
       run, the store no longer holds it, so a repeat runs.
   * - Two writes to one register in one request
     - They run in order and the second value stands. Each result echoes its
       own data, and an SC bit acts once for each write. The second of two
       ``MDIO_CMD`` writes finds the master busy and is ignored, although it
       answers status 0. Frames sent between two ``FAST_CMD`` writes carry
       the first command.
   * - A request changes ``SRC_MAC`` or ``SRC_IP`` of the port it came in on
     - Its reply already goes from the new address.
   * - ``SRC_MAC``, ``SRC_IP`` or the destination registers change while
       frames flow
     - Every transmitted frame takes its addresses as it starts, so it never
       mixes old and new. A frame being received while ``SRC_MAC`` changes
       can be filtered against either value.
   * - A register request meets a system reset
     - The request in progress is abandoned without a reply, and frames
       waiting in the receive FIFOs are lost. Operations that ran before the
       reset took effect, but the reset returns every system register to its
       default, and the core and lane resets that follow it do the same in
       the core.
   * - A core register access meets a core reset
     - Refused with status 2 when the reset is seen first. An access that the
       reset cuts off inside the core is answered with status 2 and has no
       effect. An answer that arrives in the cycle the reset starts counts
       as done.
   * - A request writes ``CONTROL`` bit 1 and then accesses a core register
     - The core is in reset from the write on, so the access is refused with
       status 2, and so is every core access until bit 1 is written with 0.
   * - A lane register read meets a lane reset
     - The read completes with status 0, because the lane block lives in the
       core. Bits 0 and 8 to 26 of ``LANE_STATUS`` and ``LOCK_LOSSES`` cross
       from the lane clock, so a read near the edge of the reset can show the
       lane before or after it. ``LOCK_LOSSES`` reads 0 after the reset.
   * - ``CONTROL`` bit 2 is set while the lanes carry data
     - Every lane of both sides loses lock at once. An open fragment closes
       with its lock-lost flag, closed fragments are still merged, and the
       lanes are missing from events above their watermarks until they lock
       again, with a gap record for the outage.
   * - ``LANE_CONTROL`` bit 0 is cleared while the lane is locked, in a
       burst or not
     - The lane goes down as on a loss of lock. The fragments it has closed
       are still merged, its busy level falls as its buffer drains, and
       events above its watermark mark it missing until it is enabled and
       locks again.
   * - ``LANE_CONTROL`` bit 0 is set again
     - The lane searches and trains as after a reset and rejoins with a gap
       record for the time it was disabled.
   * - A counter is cleared (``CONTROL`` bit 3 or ``CORE_CONTROL`` bit 1)
       while events arrive
     - Events up to the clear are dropped. On the system side events after
       it are counted. In the core, events in the round after it (1.4 us)
       are counted, and a read in that round may still show the value from
       before the clear.
   * - ``FAST_CMD`` is written while a fast command is pending on that pair,
       including the BX sync sent at the start of an epoch, or after a core
       reset before the epoch's first frame
     - The write replaces the pending command, the automatic BX sync
       included. A write with code 0 cancels it.
   * - ``SLOW_WORD`` is written while a word is still being sent
     - The new word replaces the old one from the next frame on, and the
       nibbles already sent stand. Poll ``SLOW_PENDING`` first.
   * - ``MDIO_CMD`` is written while the master is busy, through either
       port's block
     - The write is ignored and answers status 0. Poll bit 31 first.
   * - An MDIO command meets a reset
     - A system reset stops it at once, with MDC low and MDIO released, so
       the PHY sees a cut frame. Core, lane and receive resets do not touch
       it. Holding a PHY in reset with ``PHY_CONTROL`` does not stop the
       command, and a read from that PHY returns what the pull-up gives.
   * - Readout is disabled while datagrams are being built
     - Datagrams already handed to a port are sent, and the one being
       filled is handed over once its flush time has passed. The event FIFO
       then fills, the merger stops when it is full, and the lanes fill up
       to busy. Stall timers do not run while fewer than 369 entries are
       free.
   * - Both ports send event datagrams
     - Each datagram goes out of one port only. The order in which the two
       ports put datagrams on the wire, and in which a host receives them, is
       free. The host restores it from the sequence numbers.
   * - A reply and an event datagram are ready on one port
     - The reply goes first, at the next frame boundary.
