Microarchitecture
=================

This note fixes the unit boundaries, the internal formats and the file layout
of the concentrator image. The specification (``doc/specification.rst``) says
what the image does at its pins and registers. This note says how the RTL is
cut into units and what passes between them, so that every unit can be built
and tested on its own. Where the two disagree the specification wins and this
note is corrected.

All RTL is SystemVerilog in the subset that Verilator 5, Yosys ``read_slang``
and Icarus Verilog 13 (``-g2012``) all accept: modules, packages with
``localparam`` and functions, ``logic``, ``always_ff``/``always_comb``,
generate loops. No interfaces, classes or unpacked-array ports. Every reset is
synchronous and active high, and is synchronized into its domain by the reset
sequencer.

Line frame
----------

A frame is 120 bits ``frame[119:0]``, sent MSB first, so ``frame[119]`` is the
first bit on the line.

Payload and scrambler
~~~~~~~~~~~~~~~~~~~~~

The 52-bit payload is ``payload[51:0] = {slow_control[3:0], data[47:0]}``.
It is cut into four 13-bit blocks, block ``b`` being ``payload[13b+12:13b]``,
so block 0 holds ``data[12:0]`` and block 3 holds the slow-control bits and
``data[47:39]``.

Each block is scrambled on its own with ``1 + x^8 + x^11 + x^12 + x^13``. The
block bits are taken as a serial sequence in which bit 0 comes first and the
13 bits of frame ``t`` follow the 13 bits of frame ``t-1``, so with
``n = 13t + i`` for block bit ``i``::

    s[n] = d[n] ^ s[n-8] ^ s[n-11] ^ s[n-12] ^ s[n-13]
    d[n] = s[n] ^ s[n-8] ^ s[n-11] ^ s[n-12] ^ s[n-13]

Bits ``i >= 8`` use scrambled bits of the same frame, bits ``i < 8`` reach back
into the previous frame's block. The state of a block is therefore exactly its
13 scrambled bits of the previous frame, and a hybrid that restarts starts
from an all-zero state.

Message and codewords
~~~~~~~~~~~~~~~~~~~~~

The scrambled payload ``scr[51:0]`` (block ``b`` in ``scr[13b+12:13b]``) and the
header ``H[3:0] = 4'b1010`` make the messages ``m_k[6:0]`` of the eight
codewords::

    k = 4..7:  m_k = { H[k-4], scr[6(k-4)+5 : 6(k-4)] }
    k = 0..3:  m_k = scr[24 + 7k + 6 : 24 + 7k]

Codeword ``k`` is systematic, ``c_k[14:8] = m_k`` and ``c_k[7:0]`` is the
remainder of ``m_k(x) x^8`` divided by ``g(x) = x^8 + x^7 + x^6 + x^4 + 1``,
with ``c_k[14]`` the coefficient of ``x^14``.

Interleaver
~~~~~~~~~~~

Codewords 4 to 7 fill the upper half ``frame[119:60]`` and codewords 0 to 3
the lower half ``frame[59:0]``. Bit ``j`` of codeword ``k`` is placed at
``frame[60*(k/4) + 4j + (k mod 4)]``. The first line bits are therefore
``c_7[14], c_6[14], c_5[14], c_4[14]`` = 1, 0, 1, 0.

Inside the image a frame never travels whole. The lane receiver writes its
eight codewords into the lane's frame store, and the decoder reads them back
one a cycle, codeword ``k`` at address ``{bank, k}``. Where a frame is passed
whole, to a decoder alone or in a testbench, it is
``frame_cw[119:0] = {c_7, c_6, ..., c_0}``, codeword ``k`` in
``frame_cw[15k+14:15k]``.

Data field words
~~~~~~~~~~~~~~~~

=============  ==============  ==================================================
``[47:46]``    Word            Fields
=============  ==============  ==================================================
``00``         Idle            watermark ``[15:0]``, rest zero
``01``         Packet header   tag ``[45:30]``, hit count ``[29:22]``,
                               lane and flags ``[21:12]`` (zero on the line),
                               hybrid status ``[11:0]``
``10``         Hit             hit content ``[45:0]``
``11``         Reserved        counted as a format error and dropped
=============  ==============  ==================================================

Inside the image bits ``[21:12]`` of a header are ``lane[4:0]`` in ``[21:17]``
and the fragment flags in ``[16:12]``:

=====  ===========  ====================================================
Bit    Flag         Set when
=====  ===========  ====================================================
12     truncated    the fragment ended before its announced hit count
13     overflow     hits were lost because the fragment buffer was full
14     corrupted    a marked frame fell inside the fragment
15     lock_lost    the lane lost lock inside the fragment
16     reserved     zero
=====  ===========  ====================================================

Clocks and shared counters
--------------------------

=========================  =========  =========================
Clock                      Frequency  Reset
=========================  =========  =========================
``lane_clk_left/right``    120 MHz    ``lane_rst_left/right``
``core_clk``               80 MHz     ``core_rst``
``sys_clk``                125 MHz    ``sys_rst``
``rx_clk0/1``              125 MHz    ``rx_rst0/1``
``bx_clk``                 40 MHz     none (forwarded clock only)
=========================  =========  =========================

The core keeps ``bx_count[31:0]``, which advances on every second core cycle,
and ``slot_phase[4:0]``, which counts 0 to 19 and wraps when ``bx_count`` mod
10 returns to 0. One frame slot is 20 core cycles, 30 lane cycles and 10
crossings. Because 2^32 is not a multiple of 10, this alignment holds until
``bx_count`` first wraps, after 107 s. ``slot_phase`` then keeps running, so
that no frame slot is ever cut short, and phase 0 falls 6 crossings later
in the count after every wrap. The command encoders count slots of their
own, which only the configuration reset restarts, so their slots keep one
phase to the line while ``slot_phase`` restarts with every core reset.

``core_regs`` also counts frames of 20 core cycles up to ``PROBE_INTERVAL``
and flips ``probe_toggle`` at the end of each count. The toggle goes to all
28 receivers, so one value serves every lane. A shorter interval written in
mid-count acts at the next frame, because the compare is an inequality, and
0 acts as 1. Register and timer are reset by the configuration reset only
(``slot_rst`` of ``core_top``), so the lanes keep their probe cadence
through a core reset.

Unit interfaces
---------------

Pins and physical layer (``rtl/phy``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The physical primitives are kept in small wrappers so that a testbench can
replace them with behavioural models of the same name and ports
(``tb/phy_sim``). The ECP5 versions live in ``rtl/phy/ecp5``.

``lane_phy`` (one per lane, lane clock of its side)

=================  ===  ======  ==============================================
Port               Dir  Width   Meaning
=================  ===  ======  ==============================================
``pad``            in   1       LVDS lane input (P side)
``eclk``           in   1       240 MHz edge clock
``sclk``           in   1       120 MHz lane clock
``rst``            in   1       lane reset
``delay_load``     in   1       return the delay line to its start value
``delay_move``     in   1       one-cycle pulse, move one tap
``delay_dir``      in   1       0 increases the delay, 1 decreases it
``delay_cflag``    out  1       delay line at either end
``rx_bits``        out  4       ``rx_bits[3]`` is the earliest bit in time
=================  ===  ======  ==============================================

``cmd_phy`` (one per command pair, lane clock of its side)

=================  ===  ======  ==============================================
Port               Dir  Width   Meaning
=================  ===  ======  ==============================================
``pad``            out  1       LVDS command output (P side)
``eclk``           in   1       240 MHz edge clock
``sclk``           in   1       120 MHz lane clock
``rst``            in   1       lane reset of its side
``tx_bits``        in   4       ``tx_bits[3]`` goes first on the line
=================  ===  ======  ==============================================

``fwd_clk_phy`` (one per side) forwards ``bx_clk`` through an ODDRX1F with
``D0 = 1`` and ``D1 = 0``. It has no reset, so both sides keep the same fixed
phase to the reference through every lane reset.

=================  ===  ======  ==============================================
Port               Dir  Width   Meaning
=================  ===  ======  ==============================================
``pad``            out  1       LVDS forwarded clock output (P side)
``bx_clk``         in   1       40 MHz clock from the reference PLL
=================  ===  ======  ==============================================

``rgmii_phy`` (one per Ethernet port) holds the ODDRX1F and IDDRX1F cells of
one RGMII port. Towards the MAC it is byte-wide and single data rate. The low
nibble travels on the rising edge of the RGMII clock, and the control pin
carries the enable on the rising edge and enable XOR error on the falling
edge. The transmit clock pin is driven from ``sys_clk_90``, so it lags the
data by 2 ns at the pins. ``rx_clk`` is the PHY's receive clock taken from
its PCLK pin, and the receive outputs change on its rising edge.

=================  ===  ======  ==============================================
Port               Dir  Width   Meaning
=================  ===  ======  ==============================================
``sys_clk``        in   1       125 MHz transmit clock
``sys_clk_90``     in   1       125 MHz, lagging ``sys_clk`` by 90 degrees
``tx_rst``         in   1       ``sys_rst``
``tx_data``        in   8       transmit byte
``tx_en``          in   1       transmit enable
``tx_err``         in   1       transmit error
``txc_pad``        out  1       RGMII TXC
``txd_pad``        out  4       RGMII TXD
``tx_ctl_pad``     out  1       RGMII TX_CTL
``rxc_pad``        in   1       RGMII RXC
``rxd_pad``        in   4       RGMII RXD
``rx_ctl_pad``     in   1       RGMII RX_CTL
``rx_clk``         out  1       receive clock, buffered from ``rxc_pad``
``rx_rst``         in   1       ``rx_rst0/1``, synchronous to ``rx_clk``
``rx_data``        out  8       received byte
``rx_dv``          out  1       receive data valid
``rx_err``         out  1       receive error
=================  ===  ======  ==============================================

``daq_clocking`` holds both PLLs and the edge clock cells. The reference PLL
(EHXPLLL) runs its VCO at 720 MHz from ``ref_clk_pad`` and gives 240 MHz,
80 MHz and 40 MHz, with its feedback taken from the 40 MHz output. On each
side an ECLKSYNCB gates the 240 MHz edge clock and a CLKDIVF divides it by two
for the lane clock. The system PLL gives 125 MHz and a copy lagging by 90
degrees from the 25 MHz oscillator. The stop and divider resets come from the
reset sequencer, which is ordinary RTL and stays in simulation. The
heartbeat lets the clock monitor see the reference without trusting the
PLL, because a PLL that has lost its input can keep running for a while.

=====================  ===  ======  ==========================================
Port                   Dir  Width   Meaning
=====================  ===  ======  ==========================================
``ref_clk_pad``        in   1       40 MHz reference, LVDS input (P side)
``osc_clk_pad``        in   1       25 MHz oscillator
``ref_pll_reset``      in   1       hold the reference PLL in reset
``eclk_stop_left``     in   1       ECLKSYNCB stop, left side
``eclk_stop_right``    in   1       ECLKSYNCB stop, right side
``div_reset_left``     in   1       CLKDIVF reset, left side
``div_reset_right``    in   1       CLKDIVF reset, right side
``eclk_left``          out  1       240 MHz edge clock, left side
``eclk_right``         out  1       240 MHz edge clock, right side
``lane_clk_left``      out  1       120 MHz lane clock, left side
``lane_clk_right``     out  1       120 MHz lane clock, right side
``core_clk``           out  1       80 MHz
``bx_clk``             out  1       40 MHz, fixed phase to the reference
``ref_locked``         out  1       reference PLL lock, asynchronous
``ref_heartbeat``      out  1       ``ref_clk_pad`` divided by 8, free
                                    running, asynchronous
``sys_clk``            out  1       125 MHz
``sys_clk_90``         out  1       125 MHz, lagging by 90 degrees
``sys_locked``         out  1       system PLL lock, asynchronous
=====================  ===  ======  ==========================================

The four control inputs come from ``sys_clk`` flops and act asynchronously
inside the cells. The edge clock of a side stays low while its stop input is
high, and the lane clock of a side stays low while its divider reset is high.
The outputs of an unlocked PLL are undefined. No phase is promised between the
lane clocks, ``core_clk`` and ``sys_clk``, because every crossing between them
is treated as asynchronous.

Top level pins
~~~~~~~~~~~~~~

``daq_top`` has one port per package pin group. An LVDS port is the P side of
its pair, and the constraint file gives the pair its standard.

=================  ===  ======  ==============================================
Port               Dir  Width   Meaning
=================  ===  ======  ==============================================
``lane_pad``       in   28      lane ``i`` in bit ``i``
``cmd_pad``        out  4       command pair ``c`` in bit ``c``
``fwd_clk_pad``    out  2       forwarded clock, 0 left, 1 right
``ref_clk_pad``    in   1       40 MHz reference
``osc_clk_pad``    in   1       25 MHz oscillator
``rgmii0_txc``     out  1       port 0 transmit clock
``rgmii0_txd``     out  4
``rgmii0_tx_ctl``  out  1
``rgmii0_rxc``     in   1       port 0 receive clock
``rgmii0_rxd``     in   4
``rgmii0_rx_ctl``  in   1
``rgmii1_*``       ..   ..      port 1, as port 0
``phy_mdc``        out  1       management clock, shared by both PHYs
``phy_mdio``       io   1       management data, shared by both PHYs
``phy_reset_n``    out  2       PHY resets, low active, bit ``p`` for port ``p``
``phy_int_n``      in   2       PHY interrupts, low active
``led``            out  4       0 reference present, 1 all enabled lanes
                                locked, 2 Ethernet activity, 3 busy
=================  ===  ======  ==============================================

Lane receiver (``rtl/lane``, lane clock)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``lane_rx`` takes ``rx_bits`` and the parameter ``INVERT`` (swapped polarity),
drives the delay controls, and produces:

===================  ===  ======  ===========================================
Port                 Dir  Width   Meaning
===================  ===  ======  ===========================================
``read_address``     in   4       ``{bank[0], k}``, from the decoder in the
                                  core clock
``read_codewords``   out  30      codeword ``k`` of banks ``{0, bank[0]}``
                                  (low half) and ``{1, bank[0]}`` (high
                                  half), read asynchronously
``frame_bank``       out  2       bank of the announced frame, stable
                                  between toggles
``frame_toggle``     out  1       flips once per frame, after the frame is
                                  in the store
``frame_first``      out  1       the frame is the first after lock
``frame_damaged``    out  1       the frame was taken while the delay jumped
                                  a bit period, across the offset slip, or
                                  during a probe that left a bad codeword
``locked``           out  1       lane locked
``fb_toggle``        in   1       decoder feedback, flips once per frame (not
                                  used by ``lane_rx``, see below)
``fb_bits``          in   5       bits corrected in that frame (0 to 16)
``fb_bad``           in   1       the frame held an uncorrectable codeword
``enable``           in   1       quasi-static lane enable
``probe_toggle``     in   1       flips once a probe interval, in the
                                  core clock
``status``           out  32      see below
===================  ===  ======  ===========================================

A lane reset flips ``frame_toggle`` back to zero with ``frame_damaged`` set,
so the hand-over may see one flagged frame at that moment. The decoder
treats a damaged frame like one with an uncorrectable codeword.

The receiver keeps the last four frames in a frame store of distributed RAM,
32 codewords of 15 bits in eight DPR16X4 cells. The store is written in the
lane clock and read in the core clock, which the RAM's asynchronous read
port allows. A frame occupies one bank of eight codewords, and banks are
used in turn, so a bank is written again only four frames later.

A frame is gathered in a 120-bit shift register, four line bits a cycle.
The four codewords of a half are complete when the half is, and they are
written one a cycle on the next four cycles while the half shifts on.
Codeword ``c`` of either half then sits at the gather taps ``4j + 5c + 4``
(``j`` = 0 to 14), so the write data picks one of four fixed taps. The pick
is spread over two cycles to keep each step to one LUT a bit. A cycle ahead,
``write_pick`` is loaded with the tap of column 0 or 1, or with the low
column bit for columns 2 and 3, which then chooses between their two taps.
The upper half is written half a frame before the capture beat and
the lower half right after it. The toggle flips on the edge of the last
lower write, four lane cycles after ``frame_bank``, ``frame_first`` and
``frame_damaged`` were loaded.

For example, codeword 6 (``c`` = 2 of the upper half) is written on the
third cycle after the slip beat, when its bit ``j`` has moved from
``gather[4j + 2]`` to ``gather[4j + 14]``.

Banks 0 and 1 and banks 2 and 3 sit in separate 16-entry RAMs. Both are read
at ``{bank[0], k}``, and the lane decoder picks one by ``bank[1]``, so that
multiplexer sits with the reader in the core clock logic. A lane reset
returns ``frame_bank`` to 0 while the receiver may already be writing bank 0
again. The flagged frame's word is marked, but its codeword counts come from
whatever the bank holds at the read.

The receiver keeps its sampling point in the eye by probing up to 24 taps
either side of it, one side at a time. A probe that reaches the edge of the
eye samples random bits, and with the delay line moving one tap every other
cycle it can put three or more of them into one codeword, which the decoder
may correct to a wrong codeword without marking it. So ``lane_rx`` divides
every codeword of every half frame by g(x) as it arrives, and a half sampled
during a probe that holds a nonzero remainder fails the probe and flags its
frame as damaged. Up to four wrong bits in a codeword always leave a
nonzero remainder, because the code's minimum distance is 5. A half taken
wholly one bit off still holds valid codewords, so the header beat on the
lock beat is compared as well, and a wrong header fails both the probed
upper half it starts and the probed lower half it ends. Outward probe steps
are held back (``step_hold``) in the 13 cycles that end at the slip beat,
so that a probe never crosses the edge right at the middle of a frame, until
a wrong header shows that the probe is already past the edge. ``move_idle``
stays low while a held step is still owed. A failed probe
moves the sampling point 12 taps away when the other side has passed a
probe that far, and one tap otherwise. The decoder feedback is still
returned, but ``lane_rx`` judges its probes by this check alone, because the
feedback of the probed frames cannot be told apart from that of the frames
sampled at the centre.

Probes come back to back until two verdicts in a row have passed since the
last lock, slip or nudge, which a two-bit count of passed verdicts shows.
Since the sides alternate, that is one pass on each side. From then on a
probe starts only when one is due. A probe falls due at each change of
``probe_toggle`` after its two-flop synchronizer and a third flop for the
edge, and stays due until a probe starts. A jump is still decided at the
first gap after the tap comes within 12 taps of an end, whether a probe is
due or not.

The sweep takes one more cycle than the header test. The four offsets of a
beat are reduced to "any" and "several" for the qualify and the rival flags
and registered, with the candidate flag, before they are added to the sweep
totals (``sweep_qualified``, ``sweep_rivals``), and ``sweep_done`` follows a
cycle later. Without that stage Yosys mapped the whole tally onto the
synchronous reset of ``sweep_rivals``, six LUT levels from the line inputs,
which was the worst lane path after routing. The first qualifying offset of
a beat (``beat_offset``) is encoded after that register, from the four
registered qualify flags and the registered beat, so it holds what a register
after the encoder would hold. With the priority encoded ahead of the
register, Yosys made the qualify terms synchronous clears of the offset
flops, so a lane path ran from the run memory's read register through the
qualify LUT and a long net into their LSR pins. The lane testbench compares
``beat_offset`` in every cycle with the offset registered ahead of the
encoder. The delay request's size and direction are decoded from the state, because each state makes only one kind of request, and only
``step_request`` waits for the event. One decrement serves both the request
and the steps still to go. It takes ``step_count`` in the request cycle and
``steps_left`` otherwise.

Every control event waits for the delay line to stand still, so
``move_idle`` (no request pending and no step left) is a flip-flop, loaded
from the next values of ``step_request`` and ``steps_left``. The zero test
of each codeword's remainder is registered in the same way in
``codeword_clean``, from the divider's inputs, so the probe verdict and the
frame's damage flag start from flip-flops placed by the dividers. The
counters that only TRACK reads (the verified reach of each side, the passed
probes and the gap count) are held at their start values while the lane is
in SEARCH or JUMP, and the probe side is held at up in SEARCH. Every way
into TRACK passes through one of those states, so each TRACK spell starts
from those values without waiting for the lock or slip decision. In the
same way ``skip`` and ``first_pending`` are held set in SEARCH. The slip's
damage flag and the miss count need no clear at lock at all, because idle
and a loss of lock both leave them at zero and SEARCH has neither a capture
nor a slip. The receiver also reads lock (TRACK or JUMP) and the jump's
frame damage (JUMP) from the state, and the ``locked`` flip-flop only
drives the core. Before these
changes Yosys put the lock, slip and probe decisions onto synchronous
resets behind nets of up to 3 ns in the pad boxes, and those were the worst
lane paths of the routed runs that missed. The lane testbench compares each
registered term with the one it replaced on every cycle.

A beat is coded as ``{half, beat within the half}``, 0 to 14 and 16 to 30.
The beat half a frame from the lock beat, where the upper half starts and a
slip is applied, is then the lock beat with its top bit inverted, so
``slip_beat`` is registered from ``lock_beat`` without an adder. The status
turns the lock beat back into a number (15 x half + beat), so the offset
field still reads 4 x beat + shift. The beat is counted a cycle ahead in
``beat_next``, which also addresses the run memory, so the lock and slip
compares start from flip-flops. The run memory has 32 rows, of which 15 and
31 are never used.

The search count is only cleared and compared with its last value, so it
steps through a 5-bit XNOR shift register sequence instead of counting. The
delay line's end tests (``tap <= 12``, ``tap >= 115``) are split into a
3-bit and a 4-bit compare, because Yosys maps a compare with a constant
wider than four bits onto a carry chain.

``status`` is quasi-static. Offset, tap and state must be read twice and
compared by the reader. The lock-loss count is Gray coded, so a two-flop
synchronizer is enough for it.

=========  ====================================================================
Bits       Field
=========  ====================================================================
``6:0``    frame offset, 4 x beat + shift, zero while unlocked
``7``      locked
``14:8``   delay tap
``15``     delay line at an end (``delay_cflag``)
``18:16``  state: 0 search, 1 locked and training, 2 locked with the last
           probes on both sides passed at full reach, 3 jumping one bit
           period, 4 disabled
``31:24``  lock losses, Gray coded, wrapping
=========  ====================================================================

``lane_handover`` (core clock, one per lane) synchronizes ``frame_toggle``,
captures the frame's bank and flags and releases the frame to the decoder on
the lane's frame slot. It also returns the decoder feedback to the lane clock.

========================  ===  ======  =======================================
Port                      Dir  Width   Meaning
========================  ===  ======  =======================================
``rst``                   in   1       core reset, drops a frame in flight
``slot_rst``              in   1       forgets the slot decision. Tied to the
                                       power-on reset only, because the
                                       decision is kept across core resets
``slot_phase``            in   5       core frame slot counter
``lane_frame_*``          in           ``lane_rx`` frame outputs
``lane_fb_toggle``        out  1       to ``lane_rx`` ``fb_toggle``
``lane_fb_bits``          out  5       held feedback for ``lane_rx``
``lane_fb_bad``           out  1       held feedback for ``lane_rx``
``frame_valid``           out  1       one cycle per frame
``frame_bank``            out  2       valid with ``frame_valid``, held until
                                       the next release
``frame_first``           out  1       valid with ``frame_valid``
``frame_damaged``         out  1       valid with ``frame_valid``
``fb_valid``              in   1       decoder feedback strobe
``fb_bits``, ``fb_bad``   in   6       decoder feedback
``slot_status``           out  16      ``4:0`` last arrival phase, ``9:5``
                                       decided arrival phase, ``14:10``
                                       release phase, ``15`` decided
========================  ===  ======  =======================================

The first unflagged frame sets the arrival phase ``A`` and the release phase
``A + 10`` (mod 20). Frames arriving within five cycles of ``A`` are released
at that phase, so their latency is 5 to 15 core cycles. An unflagged frame
arriving further away takes a new decision. The window is tested on the
plain 6-bit difference of the two phases, because a difference modulo 20
lies more than five cycles from zero exactly when the plain difference
does, in either direction.

A release also waits until ``since_release`` shows ``RELEASE_SPACING`` (17)
cycles since the lane's last one, which the decoder pair needs (see the
specification's Frame slot). ``since_release`` is a 5-bit XNOR shift
register sequence that starts 16 steps before the value 17 and stops on it,
because it is only loaded and compared with that value. A new decision can
move the release phase up to nine cycles earlier right after a flagged frame
left at the old phase. The frame then waits with ``due`` set, up to six
cycles past its phase, and the next frames close up on the new phase three
cycles a frame. A good frame held this way still leaves within 16 cycles of
its arrival. ``frame_bank``, ``frame_first`` and ``frame_damaged`` are
registered at the release from the hold registers, so a waiting frame
released in the cycle a new frame arrives at the release phase keeps its own
bank and flags, and the decoder still sees every frame.

``lane_fb_toggle``, ``lane_fb_bits`` and ``lane_fb_bad`` are not reset, for
the same reason as the command encoder's outputs. The lane side is not
reached by the core reset, so the reset only stops them and never makes a
toggle edge or changes the feedback of a toggle still being synchronized.

``check-lanecore-handover`` runs two hand-overs on one decoder pair at every
lane and partner arrival phase, at the first decision and after a core
reset, and requires every frame announced after the reset at the pair, no
two frames of a lane closer than 17 cycles and no word that differs from a
lone decoder's. Its planted copies without the spacing guard, and with the
arrival holding the release back, must fail.

Decoder (``rtl/decoder``, core clock)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``lane_decoder`` takes ``frame_valid`` (one cycle), ``frame_first``,
``frame_damaged`` and either ``frame_cw[119:0]`` or the frame's bank in the
lane's store, decodes the eight codewords serially and produces one
descrambled word a frame:

=======================  ===  ======  =======================================
Port                     Dir  Width   Meaning
=======================  ===  ======  =======================================
``word_valid``           out  1       one cycle per decoded frame
``word``                 out  48      data field
``word_sc``              out  4       slow-control bits
``word_marked``          out  1       frame unusable (first after lock,
                                      uncorrectable, after an uncorrectable
                                      one, or a wrong header after
                                      correction)
``fb_valid``             out  1       one cycle per frame
``fb_bits``              out  5       bits corrected in the frame
``fb_bad``               out  1       an uncorrectable codeword was seen
``count_corrected``      out  1       one cycle per corrected codeword
``count_uncorrectable``  out  1       one cycle per uncorrectable codeword
``table_syndrome``       out  8       syndrome to look up
``table_entry``          in   10      table entry of ``table_syndrome``,
                                      one cycle later
``corrected_count``      out  32      codewords corrected, saturating
``uncorrectable_count``  out  32      uncorrectable codewords, saturating
``counters_clear``       in   1       clears both counters
``frame_bank``           in   2       bank of the frame in the lane's store,
                                      with ``frame_valid``
``read_address``         out  4       to ``lane_rx`` ``read_address``
``read_codewords``       in   30      from ``lane_rx``
=======================  ===  ======  =======================================

``frame_cw`` is used by a decoder alone (``PAIRED`` at 0), which copies it on
``frame_valid``. A paired decoder uses ``frame_bank`` and the store ports
instead.

The syndrome table (256 x 10: correctable, weight of the pattern, and the
correction of the seven message bits) is a block RAM ROM, ``syndrome_table``,
with two read ports. With ``SHARED_TABLE`` at 0, the default, the decoder
holds its own table and the two 32-bit counters, so that it can be tested
alone. With ``SHARED_TABLE`` at 1 it looks up through ``table_syndrome`` and
``table_entry``, its two counts leave only as pulses into the counter bank,
and ``corrected_count`` and ``uncorrectable_count`` read zero.

In the image the decoding is shared. A decoder is busy for 8 cycles of a
20-cycle frame, so ``core_top`` places one ``decoder_pair`` for lanes ``2p``
and ``2p + 1``. The pair holds a ``lane_decoder`` for each lane (parameter
``PAIRED`` at 1), which keeps the bank and flags of that lane's frame,
reads its codewords from the lane's store and presents its outputs, and one
``decoder_engine``, which issues the codewords of both lanes, reading both
stores at the same codeword index and taking the issuing lane's, through
one syndrome, lookup and correction pipeline on one table port. The engine
keeps each lane's descrambler state and previous-frame flag. It holds the
descrambler state as the state's contribution to the next word (``descramble_payload(0, state)``), which the linear descrambler
allows, so a lane multiplexer sits in front of one input of each output
bit. A frame that comes while the other lane's frame is being issued waits
for it, so a word may leave up to 8 cycles later than a lone decoder's.
Words, marks, feedback and counts are otherwise identical to the lone
decoder's. ``word``, ``word_sc``, ``word_marked``, ``fb_bits`` and ``fb_bad``
are one register for the pair and are valid only with the lane's strobe.

A lane decoder's ``pair_*`` ports connect it to the engine and are left
unconnected when ``PAIRED`` is 0.

=====================  ===  ======  =========================================
Port                   Dir  Width   Meaning
=====================  ===  ======  =========================================
``pair_flags``         out  2       ``{frame_damaged, frame_first}`` held
                                    from ``frame_valid``
``pair_index``         in   3       codeword the engine is issuing
``pair_codeword``      out  15      that codeword of the lane's frame
``pair_word_valid``    in   1       engine's word strobe for this lane
``pair_word``          in   53      ``{word_marked, word_sc, word}``
``pair_fb_valid``      in   1       engine's feedback strobe for this lane
``pair_fb``            in   6       ``{fb_bad, fb_bits}``
``pair_counts``        in   2       ``{uncorrectable, corrected}`` pulses
=====================  ===  ======  =========================================

``core_top`` places one table for two pairs of one side, and one for the
seventh pair of each side alone, eight tables in all.

Splitter and fragment buffer (``rtl/core``, core clock)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The splitter parses the words, unwraps tags and watermarks, writes the
lane's buffer and keeps the watermark. ``frag_buffer`` holds the 2048 x 36
memory and the merger-side reader with its word FIFO, one for each lane.
The splitter is shared: ``core_top`` has one ``side_splitter`` engine
(parameters ``LANES`` = 14 and ``FIRST_LANE``) for each side of the die, and
the engine holds a small ``lane_splitter`` for each of its lanes.

The buffer stores 48-bit words, three in each row of four 36-bit entries.
Word ``p`` of a row keeps its bits ``[35:0]`` in entry ``p`` and its bits
``[47:36]`` in entry 3 at ``[12p+11:12p]``. An entry's address is
``{row[8:0], p[1:0]}``. The memory is built from four 2048 x 9 block RAMs in
true dual-port mode, one for each 9-bit write group, so RAM ``g`` holds
group ``g`` of every entry and each port carries 9 data bits in and 9 out.
The four RAMs share each port's address, and the group enables pick what is
written.

======  ===========================================  =========================
Port    Write                                        Read
======  ===========================================  =========================
A       the word's own entry ``{row, p}``, all four  none
        groups for an append, groups 1 to 3 (bits
        ``[35:9]``) for the close rewrite
B       bits ``[47:36]`` of an append into entry     one entry a cycle, in
        ``{row, 3}``, groups ``p`` and ``p + 1``     cycles without a write
======  ===========================================  =========================

An append is written in the cycle it is offered, on both ports at once.
Entry 3 shares a 9-bit group between words 0 and 1 (group 1) and between
words 1 and 2 (group 2), so nine bits of port B's write data are the only
write multiplexers. A word's low 36 bits are read from its own entry, so
no RAM outputs are ORed together, and the block RAM's output register and
output reset are not used. Synthesis gives four DP16KD with both data
widths 9, ``REGMODE`` ``NOREG`` and the reset inputs tied low.
``check-lanecore-bram`` fails unless every write group's memory is mapped
to a DP16KD and the buffer has exactly four.

Bits ``[35:9]`` of every word, and with them ``[29:12]``, lie in write groups
1 to 3 of the word's own entry and belong to that word alone. The stored
word kinds are:

=============  =================  ============================================
``[47:46]``    Kind               Content
=============  =================  ============================================
``01``         Fragment header    as on the line, with ``[29:22]`` the number
                                  of hits actually stored and ``[21:12]``
                                  lane and flags, both written at close
``10``         Hit                as on the line
``11``         Control            ``[45:44]`` sub-kind, ``[31:0]`` value
=============  =================  ============================================

Control words: sub-kind ``00`` is a tag base, giving the full 32-bit tag of the
next header whose upper 16 bits differ from the previous stored header's.
Sub-kinds ``01`` and ``10`` form a gap record: ``01`` carries ``A``, the last
good watermark, and ``10`` carries ``B``, the first good watermark after the
outage. The lane is missing from every event with a tag in ``(A, B]``. A gap
record is written at relock and after marked frames, unless ``B`` is not
above ``A``.

Merger-side port of each lane:

=================  ===  ======  ==============================================
Port               Dir  Width   Meaning
=================  ===  ======  ==============================================
``head_valid``     out  1       a closed fragment or a gap record is at head
``head_is_gap``    out  1       the head is a gap record
``head_tag``       out  32      fragment tag, or ``A`` for a gap record
``head_gap_end``   out  32      ``B`` for a gap record
``head_word``      out  48      fragment header word as stored
``head_hits``      out  8       stored hit count, zero for a gap record
``head_pop``       in   1       consume the head, then stream its hits
``hit_valid``      out  1       hit word in the output register
``hit_word``       out  48
``hit_ready``      in   1       merger takes ``hit_word`` when both are high
``watermark``      out  32      unwrapped, updated only after the close write
``lane_up``        out  1       locked, and the first good watermark after
                                lock is processed
``busy``           out  1       set at 1,480 words held, cleared at 1,400
``drained``        out  1       nothing closed is waiting behind the head
=================  ===  ======  ==============================================

The words held count every stored word, control words included. The buffer
has entries for 1,536 words, of which the splitter fills 1,534 (below).

Each hit of the popped fragment moves from the word FIFO into an output
register whenever that register is empty or being taken, whatever
``hit_ready`` was in the cycles before. ``hit_valid`` and ``hit_word`` come
from that register, so the next head loads, and ``drained`` can rise, once
the fragment's last hit has entered it.

While the lane stays locked every tag and watermark is unwrapped to the 32-bit
value nearest to the lane's watermark ``W``, that is
``W + signed16(value - W[15:0])``. Consecutive values on a lane are close, so
this holds however old the words are when they arrive. An idle word with
``T - 1`` sent by a hybrid paused inside fragment ``T`` lands at ``T - 1``,
and a stale tag lands below ``W`` and is dropped, never 65,536 too high.

Only the first value after the lane's first lock in an epoch is unwrapped
against ``bx_count``, as the 16-bit value nearest to ``bx_count[15:0]`` from
below. At every word taken while the lane is synchronized, the engine writes
the watermark's offset from the word's arrival crossing, ``W - bx``, into a
32-bit distributed RAM (the watermark age). After a relock the first value
is unwrapped nearest to that offset plus the arrival crossing with its low
six bits taken as zero. The engine forms this base at the take, for both
choices of the arrival's upper bits, so only a 26-bit adder sits beside the
arrival compare. The watermark never moves down.

Every compare of two 32-bit tags or watermarks in the splitter uses the sign
of their 32-bit difference, as the merger does, because each epoch starts
near zero and a stale or miscorrected value early in it unwraps below zero
(for example -5,210, not 4,294,962,086). An idle value or header tag that
unwraps above the ``bx_count`` of its word's arrival is a miscorrected word.
It is counted as a format error and has no other effect, so it neither
closes an open fragment nor moves the watermark, and the hits after such a
header are handled as if the header had not come.

An idle word inside an open fragment is a pause, because a hybrid held back
by busy stops at a word boundary and may do so between two hits. It leaves
the fragment open unless its watermark has reached the fragment's tag, which
closes the fragment as truncated. A header before the announced hit count, a
marked frame or a loss of lock also close it as truncated. The hits of a
dropped fragment (late or overflowed) are dropped across such a pause in the
same way, so they are not counted as format errors.

A fragment whose tag is not above the lane's watermark, and every fragment
with a tag in a gap just recorded, is dropped and counted. A hit outside a
fragment is dropped and counted as a format error. A header that arrives
while the buffer is full is dropped with its hits, counted as overflow
words, and starts an outage as a marked frame does, so the lane is missing
from that tag's event rather than silently absent.
While the outage it starts is still open, further headers that do not fit
extend it, so a run of dropped headers ends in one gap record.

A marked frame is counted (kind 2 of the counter bank) whatever the lane's
lock. Only its other effects, the truncated close of an open fragment and
the start of an outage, depend on the lane being locked, because a lane that
has lost lock is already in an outage.

Each ``lane_splitter`` catches its lane's decoded word or lock change in a
one-entry register. With the word it keeps only the low six bits of
``bx_count``. A word is taken a few crossings after it arrives, far fewer
than 64, so the engine rebuilds the crossing of its arrival from the present
``bx_count`` and takes one off the upper bits when the kept bits are above
the present low bits. The engine picks one lane a cycle, round robin among
the lanes with an event, and takes the picked lane's older event in the next
cycle, a word before a later lock change, so a word received before a loss
of lock is handled before it. A five-stage pipeline reads the lane's tag
state from distributed RAM, decides the whole event in one pass and writes
the state back. A lane is taken again only after that write-back and after
its script has finished, so no event sees a stale state or an uncounted
buffer word. The decision works out only which of four values becomes the
new watermark (the old watermark, the fragment's tag, the value, or the
value less one for a header), and one 4-to-1 on each bit follows it,
because the decision's choices settle late in stage 4.

The pick is registered twice, as the one-hot ``grant`` and as the lane
number ``pick``, which addresses the stage 1 reads. ``pick`` is reset with
``grant``, so synthesis builds its lane encoder in the flip-flops' data path
rather than partly on their LSR. A taken lane learns from ``grant`` and its
own catch flags whether it gives up its lock change or its word, so the
take strobes back to the 14 lanes do not pass the 14-to-1 multiplexers on
``pick``. At the take, the compare of the kept crossing bits with
``bx_count`` is plain logic rather than a carry chain, and both choices of
the relock reference are formed ahead of it, so that one 2-to-1 follows the
compare.

The decision is loaded into the lane's script, which issues the close
rewrite and publish, the gap record and its publish, the tag base, the
append, and the last close and publish, in that order and one a cycle, and
then moves ``watermark`` and ``lane_up``. The lane itself holds only the
script's steps and one bit that says whether its word is a header.
Everything else the script needs sits in the engine's two ports on each
side, one for the even and one for the odd lanes. Each port keeps a row for
each of its lanes in block RAM: the caught word, written at stage 1 when the
lane is taken, and the script fields (gap values, upper half of the tag
base, close fields), written at stage 4. A third block RAM in each port
holds the new watermark and ``lane_up``, written when the script is loaded.
The catch register is therefore free for the next word as soon as the engine
has taken the last one, and nothing is copied inside the lane.

A port builds one request word at a time. A lane at a word step waits until
it owns its port and keeps it across word steps that follow each other (gap
start and gap end, tag base and append, append and last close). A publish
needs no port and goes out at once. When the owner lets go, the next owner
is picked round robin among the lanes waiting at a word step, or else the
lane being loaded, so a lane loaded onto a free port writes in its first
script cycle. All buffers of a port see the port's word, and each takes it
only with its own lane's ``request_valid``.

The owner's rows are read in every cycle of its word steps, addressed by the
registered owner, and the word is built in the next cycle from the RAM's
read register and the step's selects, registered alongside. The built word
goes into the port's word register, so a request reaches its buffer two
cycles after the script issues it, and the request's valid and operation
pass two registers to stay in step. No pick or round-robin logic drives a
RAM address. A lane's rows are written only while the lane is in the
engine's pipeline, when no script of that lane runs, so a read never needs a
row in the cycle it is written, and the RAMs carry ``no_rw_check``.

The status step has a read port of its own. The lowest lane of the port at
its status step leaves it, its row is read from a registered lane number,
the row is copied into a register beside the RAM in the cycle after the
read, and the lane's ``watermark`` and ``lane_up`` are loaded from that
copy. The RAM's 4.3 ns clock-to-output then drives only the copy, and the
copy's bus to the seven lanes of the port starts from a flip-flop. The
watermark and ``lane_up`` are therefore loaded at least four cycles after
the lane's last request was issued and two cycles after that request
reached the buffer, so the watermark still moves after the close publish
is taken. The side testbench fails if a watermark is loaded while a request
of its lane is in either request register, and also if a load carries
anything but the watermark and ``lane_up`` of the lane's last write-back.

The copy makes the watermark and ``lane_up`` reach the merger and the lane
registers one core cycle later than the read alone did. Both only ever
lag the lane's own state, so a later load can delay when the merger closes
a tag, by 12.5 ns, but can never let it close a tag early. The load also
comes before the lane's next write-back can rewrite its status row, since
that needs a take and all five pipeline stages after the status step.

The close rewrite writes groups 1 to 3 of the header's entry (bits
``[35:9]``), so it carries the open header's bits ``[35:30]`` and ``[11:9]``
unchanged. The engine's tag state therefore keeps the open header's bits
``[11:6]``, and bits ``[35:30]`` are the low bits of its tag.

The lane's tag state is split by the stage that needs it. Flags, watermark
and open tag feed stage 1's unwrap and compares, and a block RAM's 4.3 ns
clock-to-output in front of them would not meet the core clock, so they
stay in distributed RAM. The tag base and the open fragment's fields pass
stage 1 unchanged, so they sit in block RAM read at the take, whose read
register is the stage 1 register. The whole caught word is registered once
at stage 1, for the decision and for the port's word RAM.

==========================  ==============  ======  ============================  =====================
Storage                     Place           Bits    Written                       Read
==========================  ==============  ======  ============================  =====================
Catch register              lane            59      word arrival, lock change     take
Script steps, header bit    lane            20      script load                   every script cycle
Word entry                  port block RAM  48      stage 1                       owner's word steps
Script fields               port block RAM  105     decision (stage 4)            owner's word steps
New watermark, ``lane_up``  port block RAM  33      script load (stage 5)         status step
Flags, watermark, open tag  side LUT RAM    73      write-back (stage 5)          take
Tag base, fragment fields   side block RAM  51      write-back (stage 5)          take
Watermark age               side LUT RAM    32      stage 1 of each synchronized  take
                                                    word
==========================  ==============  ======  ============================  =====================

A side's engine takes 14 DP16KD: two, three and one for the word, field and
status RAMs of each port, and two for the fragment fields.
``check-lanecore-bram`` fails unless each of these memories maps to block
RAM and a side counts 14.

A lane brings a word every 20 cycles. A script takes at most ten cycles,
since the buffer never holds a request back, plus one for each cycle it
waits for its port or its status step, and with 14 lanes an event can wait
behind the other 13. These do not add up to a bound below 20 in the worst
case, so the testbench of the 14-lane engine fails if a word is ever caught
over one not yet taken, and also if the crossing that the engine rebuilds at
a take is not the crossing of the word's arrival. With every lane busy and
all lanes on the same frame slot, the longest wait seen there is 16 cycles.

Each lane talks to its buffer in whole words:

=================  ===  ======  ==============================================
Port               Dir  Width   Meaning
=================  ===  ======  ==============================================
``request_valid``  out  1       a request is offered
``request_op``     out  2       0 append, 1 append a fragment header,
                                2 rewrite ``[29:12]`` of the last appended
                                header, 3 publish
``request_word``   out  48      word to append, or for a rewrite the
                                header with its new ``[29:12]`` (only
                                ``[35:9]`` are written)
``request_ready``  in   1       the buffer takes the request when both are
                                high
``words_held``     in   11      stored words, the head included until its
                                pop
``head_counted``   in   1       a loaded head is still in ``words_held``
=================  ===  ======  ==============================================

The buffer takes every request at once (``request_ready`` is high outside
reset), and an append or rewrite is written at the end of the cycle it is
offered. Publish makes every appended word visible to the reader. The
splitter publishes after each close and each gap record, and moves the
watermark at the end of the script, at least one cycle after the publish is
taken, so ``drained`` has already fallen when the merger sees the new
watermark.

No read meets a write of the same entry, so the buffer does not depend on
how the block RAM handles one. Port A writes only the entry at the write
pointer or the open header, and neither has been published, because the
splitter publishes only after a close or a gap record. Port B reads only
published entries and entry 3, which port A never writes, and the reader
makes no read in a cycle in which port B writes. Port B's clock enable is
tied high, so the RAM reads every cycle and the reader keeps only the data
of a cycle in which it made a read. The request then reaches port B only
through its write enable and address. The lane-core testbench fails if an
entry is read in the cycle port A writes it, or if a read is kept in a cycle
in which port B writes.

An append at position 0 or 1 also writes an entry 3 group that holds part of
the next position's word, and a word at position 1 or 2 is written together
with the top bits of the word before it (``[47:45]`` or ``[47:42]``), which
the buffer keeps for that purpose. The old word at the next position must
have been read first, so the buffer takes an append only with at most 1,534
words queued. The splitter keeps three more in reserve for a gap record, so
fragment data stops at 1,533 words queued, or 1,534 held with a head loaded,
and the headroom above the busy level is 54 words (13.5 us at 4 words/us).

Besides the merger port, each lane of ``side_splitter`` has these ports
(lane ``i`` of the engine in bit ``i``, or in the ``i``-th field of a wider
port), and ``frag_buffer`` has the request ports above, ``words_held`` and
``head_counted``.

=======================  ===  ======  ========================================
Port                     Dir  Width   Meaning
=======================  ===  ======  ========================================
``word_valid``           in   1       decoder word, one cycle
``word``                 in   48
``word_marked``          in   1
``locked``               in   1       lane lock, synchronized to the core
``bx_count``             in   32
``epoch_open``           in   1       words are taken only while it is high
``counts``               out  6       counter pulses, bit ``k`` for kind
                                      ``k + 2`` of the counter bank
``counters_clear``       in   1       clears ``most_words_held``
``most_words_held``      out  11      lane register +12
=======================  ===  ======  ========================================

``core_top`` raises ``epoch_open`` once ``bx_count`` has passed crossing
2,304 after a core reset and holds it until the next one. Earlier words are
dropped without being counted, because they may carry tags from before the
epoch's BX sync. Lock changes are followed all the same.

Each side's engine gets ``bx_count`` from a counter of its own in
``core_top``, which is reset by ``core_rst`` and advances on the same
``slot_phase[0]`` as the central one, so the two always hold the same
value. The central count feeds the command encoders, the registers and
``epoch_open`` only, and no bit of it has to reach both sides of the die
in one cycle. The copies carry ``keep``, synthesis must show 32 flip-flops
for each, and a simulation assertion compares them with ``bx_count`` in
every cycle after the first core reset.

A lone decoder needs at least 12 core cycles between two ``frame_valid``
pulses of its lane and a decoder pair at least 17, because a lane's frame
copy, or in a pair its bank and flags, must last until its frame has waited
and been issued. The 20-cycle frame slot gives both, and the hand-over's
release spacing keeps 17 cycles across a new slot decision.

Fragment buffer reader
^^^^^^^^^^^^^^^^^^^^^^

The reader fetches published words in order into a four-entry FIFO in
distributed RAM. A word at position ``p`` needs entry ``{row, p}`` and its
12 bits of entry ``{row, 3}``. The reader keeps entry 3 of the row it is
fetching from in a 36-bit register, together with the number of the row's
positions that were published when it was read. The top bits of a published
word never change, so entry 3 is read again only for a position at or above
that number, and always at the start of a row. A word's own entry is read
when the fetch position differs from the position saved at the last publish
and the FIFO, counted with the word in the read stage, has room. Entry 3 is
read without waiting for room, so the extra read mostly falls in a cycle
that would have waited anyway.

Behind the writer this makes four reads for three words, 0.75 words a cycle
less the few cycles taken by appends. That is above the 2/3 of a word a
cycle that the packer lets the merger take. When the reader has caught up
and the splitter publishes single words, a word can cost two reads, but the
lane then brings at most one word a frame. A word reaches the front two
cycles after its entry is read, and one cycle later when entry 3 had to be
read first.

For example, with a whole row published the reader reads entry 3 and then
entries 0, 1 and 2. If only position 0 was published when entry 3 was read,
the register covers one position, and entry 3 is read again before the word
at position 1.

The head is read straight from the front of the FIFO. A fragment header, or
the end word of a gap record, stays at the front while it is the head, and
``head_valid`` is a register, set in the cycle after the word reaches the
front with the previous fragment's hits all streamed. ``head_word``
and ``head_gap_end`` are the front word, ``head_is_gap`` is its
kind, and ``head_tag`` is the front's tag field under the last tag base, or
the start of the gap record, which is kept in a register when its control
word passes the front. These outputs are combinational from the FIFO's read,
so the merger's input registers take them one distributed RAM read and one
LUT after the FIFO's read pointer.

The buffer's own logic (the head load, the pop, the stream end, the tag
base and gap start enables) does not use these outputs. It decodes the
front word's kind and sub-kind from a second 4 x 4 distributed RAM that
holds bits ``[47:44]`` of every FIFO entry, read through a second read
pointer that always equals the first. The merger's side stage sits in
another region, and a decode shared with ``head_is_gap`` would make the
local enables wait for the route to it. The second pointer carries
``keep``, and synthesis gives each RAM's read address flip-flops of its
own, so ``head_is_gap`` and the local decode have separate drivers.

A pop removes the head from the FIFO. After a fragment's pop the hits are
streamed through the output register until a word that is not a hit
reaches the front. The close rewrite
makes every stored hit count equal to the hits stored behind the header, so
this ends the stream after exactly ``head_word[29:22]`` hits, and the lane
test fails on a hit offered after the count. A hit with no fragment to
stream is never stored and would be dropped.

``words_held`` counts a word until it leaves the FIFO, so the head is
counted until its pop, and it drives busy, ``MOST_WORDS_HELD`` and
``WORDS_HELD``. The words queued (``words_held`` less ``head_counted``) and
``drained`` leave a loaded head out, as they would with the head held in a
register of its own. The head's entry has already been read from the block
RAM, so the splitter's room checks are made on the words queued. The
engine compares ``words_held`` with a bound one higher while
``head_counted`` is set, so only one 11-bit count a lane travels to it. A hit in the output register is no longer counted, so
``words_held`` and busy can be one word low for a few cycles. A word is
counted out a cycle after it leaves the FIFO, from a register of the
release and one of a released head, because a head leaves on the merger's
pop from across the die. ``words_held`` and ``head_counted`` are then one
high for that cycle, which can only hold a word back.

==================================================  ===============  ==========
Register or memory                                  Bits             Reset
==================================================  ===============  ==========
Write row and position, header row and position     22               yes
Bits ``[47:42]`` of the previous word               6                no
Published row and position                          11               yes
Fetch row and position                              11               yes
Read stage valid and position                       3                valid only
Entry 3 of the fetch row                            36               no
Positions covered by it                             2                yes
Entry 3 read in the last cycle                      1                no
FIFO write and read pointers                        6                yes
Kind copy read pointer                              2                yes
``words_held``, ``head_counted``                    12               yes
Release and released head, a cycle late             2                yes
``head_valid``, hit stream flag                     2                yes
Hit output register, valid and word                 1 + 48           valid only
Upper tag half                                      16               yes
Gap start                                           32               no
Word FIFO, 4 x 48                                   distributed RAM  none
Kind copy, 4 x 4                                    distributed RAM  none
Memory, four 2048 x 9                               block RAM        none
==================================================  ===============  ==========

Counter bank (``rtl/core``, core clock)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The eight counting lane registers of all 28 lanes live in one
``counter_bank``. Each lane sends one pulse per event and kind. Each side of
the die has its own half for its 14 lanes, with a scanner that visits one
counter a cycle, reads its 32-bit value from block RAM, adds what came since
the last visit, saturates and writes it back. A round visits the 112
counters of a side in 112 cycles (1.4 us), so a register read shows the
count at the scanner's last visit and may lag the true count by up to one
round and the pipeline. A second block RAM in each half keeps a copy for
register reads, so reads never hold up the scanners, and the bank takes four
EBRs.

The decoder kinds and the fragment kind are counted in small pre-counters
that the visit empties. The other splitter kinds come from the side's
splitter engine, which loads one lane's script a cycle, so at most one lane
of a side sends them in any cycle. The bank counts those in distributed RAM,
five 4-bit counts a lane, which wrap and are never emptied. The visit takes
the difference from the value it saw last time, which a second small RAM
keeps for every counter.

=====  ===================  =========================  =====================
Kind   Lane register        Source                     Counted in
=====  ===================  =========================  =====================
0      +3 corrected         ``count_corrected``        6-bit pre-counter
1      +4 uncorrectable     ``count_uncorrectable``    6-bit pre-counter
2      +5 marked frames     splitter ``counts[0]``     4-bit count in RAM
3      +6 format errors     splitter ``counts[1]``     4-bit count in RAM
4      +7 truncated         splitter ``counts[2]``     4-bit count in RAM
5      +8 overflow words    splitter ``counts[3]``     4-bit count in RAM
6      +9 late drops        splitter ``counts[4]``     4-bit count in RAM
7      +13 fragments        splitter ``counts[5]``     5-bit pre-counter
=====  ===================  =========================  =====================

The pre-counters are maximal-length LFSRs, so a 6-bit one counts to 62 and
a 5-bit one to 30. The widths follow from the most pulses one counter can
take between two visits, which are 112 cycles apart. A decoder gives at
most eight pulses a frame, one frame every 20 cycles, which makes six frames
and 48 pulses, and 56 when a new slot decision brings two frames closer. A
splitter gives at most one pulse of a kind for each word or loss of lock,
except for two fragment pulses when a header closes a fragment and is closed
at once itself. A lane delivers six words in a round, one more after a slot
decision, and its catch register can move one more into it, so with one
loss that is 9 (18 fragment pulses at most). Nine is below the 16 that a
4-bit count can tell apart by its difference.

The RAM kinds rely on the splitter engine: kinds 2 to 6 of two lanes of one
side never pulse in the same cycle. Simulation checks this in the bank
itself and reports an error when it is broken.

==================  ===  ======  =============================================
Port                Dir  Width   Meaning
==================  ===  ======  =============================================
``clk``, ``rst``    in   1       ``core_clk``, ``core_rst``
``clear``           in   1       ``counters_clear``
``lane_counts``     in   224     pulses, lane ``i`` kind ``k`` in bit
                                 ``8i + k``
``read_address``    in   8       ``{lane[4:0], kind[2:0]}``
``read_data``       out  32      counter at ``read_address`` two cycles
                                 earlier
==================  ===  ======  =============================================

Each half registers ``rst || clear`` in a flop of its own (``flush``),
which the placer puts with the half, so neither the central reset nor the
clear strobe drives the pre-counters directly. In the cycle after a clear
or reset the flush empties the pre-counters and marks every lane's RAM
counts fresh. A fresh lane reads as zero, and its counts restart from zero
at its next event. In both kinds a pulse in the cycle after the clear
therefore counts after it, and a pulse in the clear's own cycle is dropped
with the counts from before. After a reset, the pulses from the first cycle
out of reset are counted. The next round writes each counter with only the
pulses that came after. A read in that round may still show the value from
before the clear. ``core_regs`` drives ``read_address`` from the bus
address, which holds from ``req`` to the answer, and takes ``read_data`` in
time for its answer.

Merger and event builder (``rtl/core``, core clock)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``merger`` reads the 28 lane ports, closes tags in order, and writes event
records into the event FIFO as a byte stream packed four bytes to an entry.
Its per-lane work is done in two side stages, one for each half of the die,
and the decisions are made in the centre.

Rules, for a candidate ``C``:

1. Every head has a key, ``{head_tag, 0}`` for a fragment and
   ``{A, 1}`` for a gap record, where ``A`` is the record's ``head_tag``.
   ``C`` is the lowest key among the heads, so a gap record at ``A`` sits
   between the fragments at ``A`` and those above.
2. A gap record whose key is ``C`` is popped into the lane's gap register
   once every lane meets rule 3 for ``A``. If the lane's register still holds
   a record that no close has passed, the register keeps that record's ``A``
   and takes the new ``B``. Fragments behind the record all have tags above
   ``B``.
3. Lane ``i`` is ready for the tag ``t`` of ``C`` when ``head_valid`` or
   ``drained`` is high and it is either not up, timed out, or has
   ``watermark >= t``.
4. When ``C`` is a fragment and every lane is ready, ``C`` is closed. The
   event holds, in lane order, every lane whose head fragment has tag ``C``.
   Lane ``i`` is missing from the event when it is not up and
   ``C > watermark``, when it is timed out, or when ``A < C <= B`` for its
   gap register.
5. A head fragment with a tag at or below the last closed tag is popped,
   dropped and counted.
6. The stall timer of lane ``i`` runs while the lane is up, not timed out,
   ``watermark < t`` and the event FIFO has room for one datagram, whatever
   the busy level. It restarts whenever the watermark moves. At the stall
   limit (1 ms, 80,000 core cycles, a register) the lane is timed out. A
   timed-out lane rejoins as soon as its watermark passes the last closed tag.
7. Events are built only for tags that at least one lane has a fragment for.

Event record, all fields big-endian, 12 bytes followed by ``length`` words of
6 bytes (each contributing fragment's header word followed by its hits):

=======  =====================================================================
Bytes    Field
=======  =====================================================================
0        marker ``0xE5``
1        flags: bit 0 incomplete (mask not zero), bit 1 damaged (a fragment
         has its truncated, overflow or corrupted flag), bit 2 resync (first
         event of an epoch), bit 3 abort, bits 7:4 epoch
2-3      length in 6-byte words
4-7      tag
8-11     missing-lane mask, lane ``i`` in bit ``i``
=======  =====================================================================

The epoch counts core reset releases. An abort record has flags abort and
incomplete, length 0, the tag of the event that was cut off and a mask of
``0x0FFFFFFF``. It is written on the system side when the core side of the
event FIFO is reset with a record open.

The merger commits the event FIFO at the end of every record and every 365
entries inside a long record, and only whole entries. When the writer has a
half entry pending and no record follows within 64 core cycles it fills the
half entry with ``0x0000`` and commits.

How the merger applies the rules
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The candidate comes from a tree of pairwise compares on the 33-bit keys
``{tag, gap}``, two levels a cycle: 14 heads to 4 and 4 to 1 on each side,
then one compare across into ``candidate_q``. In each group the first
level's compares are made a cycle ahead on the lane ports (see Side stages),
so only the second level subtracts in the cycle of ``group_q``. Each side
stage registers its own copy of ``candidate_q`` a cycle later, so the
candidate may be a few cycles old when it is used. Every lane compares its
head key with its side stage's copy, one 33-bit subtraction a lane whose
zero flag gives a match (a fragment) or the record to take in (a gap record)
and whose sign gives a head below the candidate, and its watermark with the
stage's copy of the candidate's tag.
The gap registers are checked one lane a cycle (see below). An action is
taken only when rule 3 holds on every lane and no lane shows a head below
the candidate, which makes the candidate the true lowest head at that moment
however old it is. A close also needs a lane with a fragment at the
candidate. The lane flags are reduced to one flag for each kind of action
in one cycle, and the action is chosen in the next. Nothing is decided for
two cycles after an action or a lane's rejoin, because the flags in flight
still show the lanes before it.

All lanes of an event are popped in the cycle the tag closes. ``head_pop``
of a close or a drop is one LUT after the decision registers (``allowed``,
``close_ready``, ``chosen_match`` and the registered one-hot ``drop_pick``),
so a lane sees the pop in the decision cycle and streams its hits from the
next. A gap record is popped a cycle later, from a register, because its
lane's header word register is not frozen and must still hold ``B`` when
the issue stage reads it. Each header word stays in the lane's input
register until an issue stage has read it, one lane a cycle, through a
registered 14-to-1 multiplexer on each side and a final 2-to-1. Closed tags
queue for the issue stage, so the next tag can close while the last one is
still being read, but a lane whose header word is still waiting is not
popped again. Only the hit count, flags and hybrid status travel. The kind,
tag and lane fields of a matched header are ``01``, ``C[15:0]`` and the lane
number, and are written back into the record. The issue stage adds up the
length and the damaged flag before the event header is written.

The tag of a close goes into a tag queue at the decision, with its missing
mask, the any-missing and resync flags and the epoch, and waits there until
its record is assembled. The event queue behind the issue stage holds only
what the issue stage adds: the length, the damaged flag and the fragment
count. A drop enters neither queue, so both hold the closes in the same
order and the assembly pops them together. The length is summed in 13 bits,
because an event has at most 28 fragments of 256 words (7,168), and the
header's 16-bit field is zero above them.

The decision does not read the hit count from the frozen header register.
That register takes the next header two cycles after the issue stage frees
it, while the lane's tag compare already shows the new head, so a close in
those cycles would pop the lane with the old header's count and never fetch
its hits. A separate flag (the head has hits) is registered next to the head
tag and is used instead, and so is a second flag (the head has exactly
one hit) for the hit requester.

A gap record is taken in by the same decision as a close, one record an
action, the lowest lane first when several records share the key. Taking
records in by key rather than by lane keeps rule 4 exact. For example,
lane 3 holds ``(100, 110]`` and ``(110, 120]`` and lane 27 holds
``(100, 102]`` followed by a fragment at 105. Lane 3's first record is taken
in at key ``{100, 1}``, lane 27's at the same key, then 105 closes with
lane 3 missing, and only then does lane 3's second record come up at
``{110, 1}``. When records were taken in lowest lane first, lane 3 took both
before 105 reached lane 27's head, and 105 closed without lane 3 missing
(``tests/cases/merger_gap_order.txt``).

Because every gap head is a candidate, the merger goes on when every buffer
holds a gap record at its head and none a fragment, as after a lane reset of
both sides. When a record is taken in, every lane is ready for its ``A`` and
no head has a lower key, so no fragment at or below ``A`` can still reach
the head of a lane that is up and not timed out, and the lane's previous
record ends at or below ``A``. One gap register a lane is therefore enough.
A lane that is down or timed out can still deliver such a fragment later,
which is why a record taken in over one that no close has passed keeps the
held ``A``. The lane with the records is then also marked missing from
events between the two records that such a late fragment opens, where its
data was complete.

The gap registers are two 32 x 32 distributed RAMs, one for ``A`` and one
for ``B``, with a row for each lane. They are read for one lane a cycle: a
scan visits every lane with a gap in force, compares its ``A`` and ``B``
with the candidate and keeps two flags for the lane (``C`` inside the gap,
``C`` past ``B``). The scan starts over whenever the candidate changes or a
register is written or cleared, and a tag closes only once the scan has
covered every lane with a gap for the candidate being closed. With ``g``
lanes in a gap a close therefore waits up to ``g + 3`` cycles beyond the
usual pipeline. No gap is in force in normal running, so the event rate is
unchanged.

A lane is picked in one cycle, its rows are read into registers
(``gap_start_row`` and ``gap_end_row``) in the next, and they are compared
in the cycle after (``scan_comparing``), so the compare starts at a
flip-flop and not behind the RAM read. The routed trials had a core clock
worst path of 12.53 ns from ``scan_address`` through the RAM and the compare
into ``inside_gap``. The rows are read from the same contents as before, and
each lane's flags come a cycle later, so while a gap is in force a close
can come a cycle later than it did. A simulation check compares the flags
of every lane in a gap with its rows whenever a scan is complete outside a
take-in, and ``check-core_merger`` builds a copy whose ``gaps_ready``
ignores the compare in flight, which must stop on it.

Taking a record in needs its ``A`` and ``B`` in the RAMs, and neither has a
register of its own for each lane. For one cycle after the decision only the
record's lane is let into the candidate tree, which delivers ``A`` three
cycles later. ``B`` is in the lane's header word register, except bits
``[31:30]`` and ``[21:17]``, so the issue stage skips one cycle and reads
that register for the record's lane instead. The seven missing bits are
registered from ``head_gap_end`` in the record's group (``gap_end_part``) in
the cycle of the decision, while the record is still at head, and reach
``gap_end_top`` a cycle later, two cycles before the row is written. A
simulation check compares every gap end row written with ``head_gap_end``
as the port showed it at the decision. No action is taken
for seven cycles after a take-in, while the tree and the side stages' copies
still show the forced key. The gap start RAM is not written for a lane whose
register is still in force. A record is not taken in while its lane's header
word register still holds the previous fragment's header for the issue
stage, because ``B`` would then be read from that header.

A late fragment is popped when the candidate is at or below the last closed
tag, one lane a cycle, and its hits are fetched and thrown away.

The stall timers count ticks of ``ceil(STALL_LIMIT / 256)`` core cycles
(every cycle for a limit below 256). Each lane counts in an 8-bit XNOR
shift register, which steps from zero through 255 states, so a lane times
out on the 255th tick in which its timer ran. With the default limit that
is 79,815 cycles, less up to one tick (313 cycles) for the phase of the
first tick. A timed-out lane rejoins once its watermark has moved since the
time-out and is above the last closed tag. Without the move a lane whose
watermark sits between the last closed tag and ``C`` would rejoin at once
and time out again for ever.

The rejoin check has no comparator of its own. While any lane is timed out,
every fourth cycle (``rejoin_check``) the side stages load ``closed_next``,
the last closed tag plus one, into their watermark operand instead of the
candidate's tag, and the watermark flags keep the values they had. Those
values belong to the previous candidate, so when the candidate has changed
in that cycle the next decision is held back by one cycle
(``watermark_stale``). The operand copy holds ``closed_next`` of the cycle
before, which is out of date in the cycle after a close. The side stages
therefore clear ``past_last`` instead of checking when a close came in the
cycle before, and ``rejoin`` is masked in the cycle after a close. A rejoin
follows the watermark move within a few cycles, and a skipped check waits
four cycles for the next.

The merger relies on these properties of the lane port:

* ``head_*`` show the effect of ``head_pop`` from the next cycle on;
* ``head_pop`` comes combinationally from merger registers, so the buffer
  may use it only in logic that ends in its own registers;
* ``drained`` falls no later than ``watermark`` reaches the tag of a closed
  fragment that is not yet at the head;
* a lane's hit stream holds only the hits of the fragment popped last;
* for a gap record, ``head_word[31:0]`` equals ``head_gap_end`` (the stored
  gap-end word), because the merger reads most of ``B`` from its copy of
  ``head_word``.

The merger never pops a lane's fragment before it has taken all hits of
the lane's previous pop. A gap record can be popped while the previous
fragment's last hit is still in the output register, which is harmless
because a gap record streams no hits. The merger does not use ``head_hits``, since the count is in
``head_word[29:22]``.

The packer writes at most one entry a cycle, so a lane drains at most 2/3 of
a 6-byte word a cycle (0.66 measured with fragments of 255 hits). The
buffer's reader delivers more than that behind its writer, so the packer
sets the limit.

The packer decides whether it may write from a registered flag
(``can_write``), because the event FIFO holds ``wr_free`` at zero through
the core reset, and that path from the reset synchronizer into the write
decision was a core clock worst path (14.87 ns on a routed trial). A write
needs two free entries, one for the write in flight and one for its own. A
cycle ahead the flag therefore asks for ``wr_free - wr_en >= 2``. Entries
freed in the meantime are seen a cycle later than before, so when the FIFO
is full the packer can write one cycle later than it did with the direct
compare. In the merger testbench that made the three runs with a full FIFO
(``long_record``, ``hit_backlog``, ``late_one_hit``) one to three cycles
longer, and every other scenario is unchanged cycle for cycle. A simulation
check stops on any write that the direct compare would have refused.

The 128-entry fragment queue between the issue stage and the assembly is a
DP16KD whose output register is the front of the queue, so an entry shows
two cycles after its push. The other queues stay in distributed RAM. A hit
is counted in the hit FIFO two cycles after its transfer from the lane.

=================  =======  ================================================
Queue              Entries  Contents
=================  =======  ================================================
``action_queue``   4        lanes of a close or drop and the drop flag, for
                            the issue stage
``tag_queue``      16       tag, missing mask, any-missing and resync flags
                            and epoch of a close
``event_queue``    8        length, damaged flag and fragment count of an
                            event
``frag_queue``     128      header fields, lane and no-hits flag of each
                            fragment (DP16KD)
``request_queue``  32       hit counts above one
``serve_queue``    4        lanes of an action with hits, their one-hit
                            flags, the drop flag, and the lowest lane
                            with its one-hit flag
``hit_queue``      8        hit words in event order
``unit_queue``     4        record units for the packer
=================  =======  ================================================

At most four actions are open between the decision and the event queue,
which holds eight events, so the tag queue needs 12 of its 16 entries. A
count enters the request queue only for a lane whose ``pending`` bit is set
and leaves before that lane is finished, and a pending lane is not popped
again, so the request queue never holds more than 28 counts and has no room
check. These bounds are argued here and not proven. Every ``merger_queue``
stops a simulation with an error on a push into a full queue (under ``ifndef
SYNTHESIS``), and ``check-core_merger`` builds a copy with room for two
counts in the request queue, which must stop on the order scenario.

Closing loop
^^^^^^^^^^^^

Every stage of the loop is one register level. Cycles count from the cycle
in which the lane input registers hold a head.

=====  ===============================================  ======================================
Stage  Registers                                        Contents
=====  ===============================================  ======================================
S0     ``in_valid``, ``in_gap``, ``in_tag``,            lane ports, and the first-level
       ``in_watermark``, ``in_hits``, ``in_single``,    compares of the head keys
       ``in_word`` (each lane); ``pair_precedes``
       (each lane pair)
S1     ``group_q`` (each group)                         lowest key of the group's leaves
S2     ``side_q`` (each side)                           lowest key of the four groups
S3     ``candidate_q``, ``rejoin_check`` (central)      lowest key of the two sides
S4     ``candidate_copy``, ``operand_copy``,            copies of ``candidate_q``, of its tag
       ``hold_copy``, ``close_copy`` (each side);       or ``closed_next``, of
       ``candidate_compared``, ``hold_compared``        ``rejoin_check`` and of ``do_close``
       (central)
S5     ``match``, ``lower``, ``gap_blocked``,           S0's current heads compared with S4's
       ``watermark_reached``, ``past_last``,            copies, and their hit flags
       ``seen_hits``, ``seen_single``,
       ``seen_known`` (each lane); ``seen_candidate``,
       ``seen_late``, ``watermark_stale`` (central)
S6     ``close_ready``, ``gap_ready``,                  reduced flags and lane picks.
       ``drop_waiting``, ``drop_pick``, ``gap_lane``,   ``do_close``, ``do_gap`` and
       ``chosen_*``, ``drop_side_hits``,                ``do_drop`` are ``allowed`` and the
       ``drop_side_single``, ``drop_low``,              ready flag, ``head_pop`` one LUT on.
       ``allowed`` (central); ``first_lane``,           A drop's hit flags are kept for each
       ``first_any``, ``first_single`` (each side)      side and picked after the registers
S7     ``refresh_copy``, ``forcing_copy``,              the action's effects
       ``taking_copy`` (each group); ``gap_pop``,
       ``word_held``, ``pending``, ``closed_next``,
       ``hush``, ``closed_last``, ``gap_hold``,
       ``forcing``, ``taking`` (central)
=====  ===============================================  ======================================

With a close in cycle ``d`` the popped lanes leave the tree leaves at
``d + 1`` (``refresh_copy``), the next candidate reaches ``candidate_q`` at
``d + 4`` and the side stages' copies at ``d + 5``, the lane flags follow at
``d + 6`` and the next close can come at ``d + 7``. The loop is therefore
seven cycles when the next event shares no lane with this one, which is
the budget of the specification's merger rate. A lane shared with the
previous event adds the time its buffer takes to show the next head.

The candidate in S4 was formed from heads four cycles older than the lane
side of each compare. A head that has appeared since shows as ``lower`` and
blocks every action, and a lane whose head is being replaced is masked by
``refresh_copy`` and shows ``seen_known`` low. ``hush`` and the registered
``allowed`` keep two cycles free of actions after each action and rejoin,
so the flags of the next decision were compared after ``refresh_copy`` masked
the popped lanes. The closed tag stays the candidate for a few cycles more,
and ``seen_late`` keeps it from being closed again. After a take-in,
``gap_hold`` keeps actions off until the flags come from a candidate formed
after ``forcing``.

The copies keep every compare input inside its half of the die in the cycle
of the compare. Each side stage loads ``candidate_q`` (33 bits) and, through
one multiplexer under ``rejoin_check``, the candidate's tag or
``closed_next`` (32 bits) into the copies at its top, beside its second tree
level, at a cost of one cycle in the loop, which was six before. Its four
groups compare against these copies. Until d0ceb1c each group held a set of
its own, which kept every compare inside one band but cost 402 flip-flops
more. The copies are identical flip-flops of one input, which Yosys's
``opt_merge`` merges unless the cell itself is kept, since it honours
``keep`` on a cell and ignores it on a wire. Each copy is therefore written
in an ``always_ff`` of its own under ``(* keep *)``, which ``read_slang``
puts on the flip-flop cell. ``check-core_merger_copies`` synthesizes the
merger and counts the flip-flops of every copy (66 in ``candidate_copy``, 64
in ``operand_copy``, 2 each in ``hold_copy`` and ``close_copy``, 34 and 1 in
the central ``candidate_compared`` and ``hold_compared``, and in the groups
8 in ``forcing_copy`` and 28 each in ``taking_copy`` and ``refresh_copy``).
Its planted side stage without the ``keep`` lines must fail the count.

Hit requests
^^^^^^^^^^^^

The hits are fetched in event order through the hit word select of the side
stages, one lane asked a cycle. A request crosses the die in two
registers, ``hit_ask`` in the central merger and ``hit_ready`` in the side
stage's group beside the lane's buffer, so neither register's input
travels further than half the die. A transfer shows a cycle after
``hit_ready``, with its word in the side stage's ``side_word`` and its flag
in the central ``side_valid``, three cycles after the request was formed,
and the requester keeps a flag for each of the three
requests in flight that says which lane it went to. The lanes of every
action with hits wait a cycle in the serve queue, which carries the
action's lowest lane and its one-hit flag as well, so the request never
depends on the decision of the same cycle and the lane search is out of
the request's path.

A close's lowest lane with hits is searched in the side stages, not in the
centre. Each side stage registers, from its ``match`` and ``seen_hits``
registers, the number of its lowest matched lane with hits
(``first_lane``), whether it has one (``first_any``) and that lane's
one-hit flag (``first_single``). These load in the same cycle as the
decision registers, and the centre decodes them into ``chosen_first`` in
the cycle of the close, taking side 1 only when side 0 has no such lane.
The 28-bit search used to sit behind the match bits' trip from the bands
to the centre, which takes most of a cycle in the full design. A drop's
lane is still searched in the centre, because it excludes the lanes that
are ``pending``, which only the centre holds. A simulation check compares
the decoded lane, its one-hit flag and ``close_hits`` with the full search
in every cycle.

The request latency stays out of the merger's loop because each buffer
moves its hits into an output register without waiting for the request.
The next head can therefore load while the request for the last hit is
still on its way, and a lane of a one-hit fragment shows its next head, or
``drained``, as early as it did when ``hit_ready`` came straight from the
decision.

A lane is finished when its transfers match its hit count. Counts above one
come from the issue stage through the request queue. Only a one-hit lane
can finish on the transfer of the same cycle, so ``lane_done`` is written as
the part known from registers (``done_before``) or a one-hit lane's
transfer, and ``ahead_taken`` (the lane ahead's hit has come) is neither
reset nor held while lanes move, because it is read only as the lane ahead
becomes current and is cleared whenever a new lane ahead is asked. A lane with exactly
one hit needs no count, because the decision registers a one-hit flag next
to the has-hits flag (``seen_single`` from the side stages, taken from the
head like ``seen_hits``), and only counts above one enter the request
queue. While the request to a one-hit lane is out, the next lane is already
asked (the lane ahead), so two one-hit lanes are served in consecutive
cycles. If the one hit was not there, the lane is asked again, and a word
from the lane ahead is parked in a register until the current lane's hit
has arrived, which keeps the hits in event order. Extra requests to a lane
whose hits are all taken are harmless, because a lane's stream holds only
the hits of its last pop. The parked word counts against the hit FIFO
credit.

The credit allows a request while the hits in the FIFO, the three
requests in flight and the parked word add up to at most 6. The credit
and ``done_before`` both started paths through the request logic into
the enables of ``serve_mask`` and ``mask_first``, whose nets cross much of
the centre, so each is a register decided a cycle ahead. ``credit`` is
loaded with the same sum formed from the next values of its terms (the
FIFO level after this cycle's push and pop, the next ``asking`` and the
next parked flag). ``done_before`` is loaded with the compare of the next
``taken`` against the next count, which is the count of the request queue's
front when it is popped in this cycle, or with the lane ahead's
``ahead_taken`` when that lane becomes current. Simulation checks compare
each register with its expression on the current values in every cycle.

For example, event 200 has lanes 6 and 7 with one hit each and closes in
cycle ``D``. Both lanes are popped in ``D`` and move their hits into their
output registers in ``D + 1``. The requester forms lane 6's request in
``D + 1``, and ``hit_ready`` reaches lane 6 in ``D + 3`` and lane 7 in
``D + 4``, the cycle in which lane 6's hit arrives at the side register.

The merger testbench's lane model has the output register and shows the
next head two cycles (``refresh_latency``) after its last hit has entered
it. With it the merger takes 7.01 cycles an event of one hit on one lane
(``merger_tb rate``), 7.21 cycles and 4.00 bytes a cycle with header-only
events of the burst shape (``merger_tb burst``), and 7.23 cycles and 3.99
bytes a cycle with the same burst made of one-hit fragments
(``check-core_merger_burst_single_hit``), all on 836711d. With
``hit_ready`` straight from the decision and no output register the last
figure was 7.52 cycles and 3.84 bytes a cycle, and with the two request
registers but no output register (a version that was not committed) it fell
to 9.51 cycles and 3.03 bytes a cycle, below the 3.74 bytes a cycle that
the burst needs.

Side stages
^^^^^^^^^^^

``merger_side`` holds every part of the merger that is per lane and wide,
and ``merger`` instantiates it once for each side of the die, as
``g_side[0].lanes`` for lanes 0 to 13 and ``g_side[1].lanes`` for lanes 14
to 27. A side stage contains the input registers of its 14 lanes (head tag,
watermark, header word register and flags), the first two levels of the
candidate tree, its copies of the candidate and the watermark operand, the
tag and watermark compares of every lane, and the 14-to-1 selects of the
header word and the hit word. Both selects are AND-OR trees on one-hot
picks. What leaves the stage is one bit a lane for each flag and a few
buses, 246 wires a side, where the lane ports bring about 150 wires a lane.
In the netlist the cells of a stage carry the prefix
``core.merge.g_side[s].lanes.``, so a floorplan can place each stage beside
its side's fragment buffers by name.

Inside a stage every tree group of lanes has a generate block of its own,
``g_group[k]``. The groups are those of the first tree level, that is lanes
0 to 3, 4 to 7, 8 to 11, and 12 and 13 on the left side, and lanes 14 to 17
and so on on the right. A group block contains the input registers and tree
leaves of its lanes, the registered compares of its lane pairs, its
``group_q`` register, its own copies of the central pop and take-in state,
the lane compares against the stage's copies together with the flag
registers they load, and the group's share of every AND-OR select (header
word, hit word, gap end bits and ``lower_any``), with the gap end share
registered. The top of the stage keeps the second tree level (``side_q``),
the operand copies, the four-way ORs of the group shares, the first lane
with hits and the output registers.

==============  ==========  ===========  ==================================================
Block           Left lanes  Right lanes  Contents
==============  ==========  ===========  ==================================================
``g_group[0]``  0 to 3      14 to 17     input registers, leaves, ``group_q``, pop and
                                         take-in copies, lane compares and flag
                                         registers, partial selects
``g_group[1]``  4 to 7      18 to 21     as ``g_group[0]``
``g_group[2]``  8 to 11     22 to 25     as ``g_group[0]``
``g_group[3]``  12 and 13   26 and 27    as ``g_group[0]``, with a two-input ``group_q``
stage top       all 14      all 14       ``side_q``, candidate and operand copies,
                                         four-way ORs, first lane with hits,
                                         ``stage1_word``,
                                         ``side_word``
==============  ==========  ===========  ==================================================

The first tree level of a group is split across the input registers. The
keys of each lane pair (lanes 0 and 1 and lanes 2 and 3 of a four-lane
group, lanes 12 and 13 of the two-lane group) are compared on the lane
ports, ``head_tag`` and ``head_is_gap``, and the result is registered as one
bit a pair, ``pair_precedes``. ``in_tag`` and ``in_gap`` are loaded from the
same ports every cycle with no enable, so the bit always belongs to the keys
in the input registers. The first level then selects on that bit and on the
leaves' valid bits, which are still formed in the cycle of use from
``forcing_copy``, ``taking_copy``, ``refresh_copy`` and ``in_valid``, and only the second
level subtracts on the way into ``group_q``. The result is exactly that of
``lower_of`` on the registered keys, including its tie rule (with equal keys
the second lane of the pair is taken). The number of subtractions is
unchanged. ``in_tag`` now reaches the tree's one remaining subtraction
through a select, and one compare and its select leave the path into
``group_q``, which ran from ``in_tag`` through two compares and their
selects and was the core clock's worst in the routed trials (14.51 ns
against 12.5 ns). The moved compare sits at the end of the buffer's head
path instead, which starts at the buffer's word FIFO in distributed RAM and
goes through ``head_is_gap`` and the tag multiplexer, so its slack in a
routed design still has to be seen.

Each pair bit is checked against the registered keys in every cycle by an
assertion under ``ifndef SYNTHESIS``. ``check-core_merger`` builds a copy of
the side stage whose pair compares take the registered keys, so that every
bit lags its keys by a cycle, and that copy must stop on the assertion in
the order scenario. A Yosys ``equiv_simple -seq 3`` run proved the stage
equal at its ports and registers to the one that compared after the input
registers. Its script is not in the repository.

A group's registers have the names of the port bits they drive, so their
cells sit under ``core.merge.g_side[s].lanes.g_group[k].`` in the netlist
(``core.merge.g_side[1].lanes.g_group[2].match_TRELLIS_FF_Q`` is one of
them). A floorplan can therefore place each group by name near the fragment
buffers of its lanes. In the synthesized full design of 45ff504, before
the groups had their own operand copies, most cells of a stage carry a
group prefix:

====  ===========  ==============  ==============  ==============  ==============  ==============
Side  Stage cells  ``g_group[0]``  ``g_group[1]``  ``g_group[2]``  ``g_group[3]``  Outside groups
====  ===========  ==============  ==============  ==============  ==============  ==============
0     4,383        1,130           1,128           1,128           666             331
1     4,267        1,130           1,133           1,141           537             326
====  ===========  ==============  ==============  ==============  ==============  ==============

The cells outside the groups are the second tree level, the four-way ORs
and the output registers. The group shares of the header and hit word
selects (``header_part``, ``hit_part``) are marked ``keep``. Without it ABC
merges the four shares of each select bit and their OR into one tree, whose
LUTs take the side-wide names (``stage0_choice``, ``side_pick``) and gather
every lane's front word in one place. With the shares kept, 795 cells a side
were left outside the groups before and 331 after, and the whole design
still packs into 62,070 logic cells.

Every output is a register except three. ``lower_any`` is the OR of the 14
lanes' registered flags, because the decision only asks whether any head is
below the candidate. ``side_hit`` is the OR of the 14 lanes' transfers
(``hit_valid`` and ``hit_ready``), which the central merger registers as
``side_valid`` beside the requester. That register sat at the top of the
stage until the routed trials showed its hop to the centre ahead of the
requester's lane-done logic (13.05 ns from ``side_valid`` into
``ahead_taken``). ``gap_end_pick`` is the OR of the groups' registered gap
end bits. When the stage was first split from the merger built as
one block, a sequential equivalence run in Yosys showed the two equal cycle
for cycle, though its scripts are not in the repository, and the merger
testbench gives the same logs for both. Putting the groups in blocks of
their own changed no port, register or pipeline depth, and a second
sequential equivalence run against the stage without groups passed as
well.

Each group keeps its own copies of three central registers, ``refresh``
(a pop is passing the lane's input registers), ``forcing`` (a gap record is
being taken in) and ``taking`` (the record's lane). The leaves' valid bits
and the lane compares read them in the cycle of ``group_q`` and of the lane
flags. Fed from the central flops, these nets reached all four bands of
each side in that cycle, and in the routed trials ``refresh`` and
``forcing`` took 4.9 to 7.2 ns of paths of up to 19.06 ns into ``group_q``.
The copies load the values that the centre loads into its own registers
(``refresh_next``, ``forcing_next`` and ``gap_lane``), so the long nets now
end at flip-flops in the bands and the copies equal the central registers
in every cycle. Nothing central reads ``refresh``, so synthesis keeps only
its copies. In simulation the central registers stay, and a check compares
every copy with them in every cycle. ``check-core_merger`` builds a side
stage whose ``taking_copy`` loads a cycle late, which must stop on that
check.

===============================  ===  =======  ==============================================
Port                             Dir  Width    Meaning
===============================  ===  =======  ==============================================
``head_valid``, ``head_is_gap``  in   14       lane port flags
``lane_up``, ``drained``         in   14
``head_tag``, ``watermark``      in   14 x 32  lane port values
``header_fields``                in   14 x 25  ``head_word`` bits ``[29:22]`` and ``[16:0]``,
                                               the hit count, flags and hybrid status
``gap_end_bits``                 in   14 x 7   ``head_gap_end`` bits ``[31:30]`` and
                                               ``[21:17]``
``hit_valid``                    in   14       hit stream
``hit_word``                     in   14 x 46  hit word without its kind bits
``hit_ask``                      in   14       the merger's registered hit request
``hit_ready``                    out  14       ``hit_ask`` registered again in the lane's
                                               group, also the hit word select
``refresh_next``                 in   14       loaded into ``refresh_copy``
``word_held``                    in   14       the lane's header word register is frozen
``gap_lane``                     in   14       one-hot select of ``gap_end_pick``, loaded
                                               into ``taking_copy``
``stage0_pick``                  in   14       one-hot select of ``stage1_word``
``forcing_next``                 in   1        loaded into ``forcing_copy``, under which
                                               only the lanes in ``taking_copy`` enter
                                               the tree
``rejoin_check``                 in   1        the stage's watermark operand copy takes
                                               ``closed_next``
``closed_next``                  in   32       last closed tag plus one
``closed_any``                   in   1        a tag has been closed
``do_close``                     in   1        close decision, clears ``past_last``
``candidate``                    in   33       ``candidate_q``, the key ``{tag, gap}`` of
                                               the lower of the two ``side_q``, loaded
                                               into the stage's copies
``side_q``                       out  34       lowest head key of the side, valid bit on
                                               top
``match``                        out  14       head fragment at the candidate
``lower_any``                    out  1        some head below the candidate
``gap_blocked``                  out  14       gap record at head whose key is the
                                               candidate
``watermark_reached``            out  14       watermark at or above the candidate
``past_last``                    out  14       watermark above the last closed tag, from
                                               the rejoin check
``seen_hits``                    out  14       the head's header has a hit count above zero
``seen_single``                  out  14       the head's header has a hit count of exactly
                                               one
``seen_known``                   out  14       ``head_valid`` or ``drained``, with no pop
                                               still passing the input registers
``in_up``                        out  14       ``lane_up``, registered
``watermark_moved``              out  14       the watermark's low 16 bits changed
``gap_end_pick``                 out  7        ``gap_end_bits`` of the lane in ``gap_lane``,
                                               registered in the groups
``stage1_word``                  out  25       header word register of the lane in
                                               ``stage0_pick``
``side_hit``                     out  1        a lane transfers a hit, not registered
``side_word``                    out  46       hit taken from the lane in ``hit_ready``
===============================  ===  =======  ==============================================

The third level of the candidate tree (``candidate_q``), the candidate
checks, the gap RAMs and their scan, the decision, the lane state
(``word_held``, ``pending``, and ``forcing`` and ``taking`` beside the
groups' copies), the stall timers, the issue
stage's pick and its final 2-to-1, the hit requester, the queues, the record
assembly and the packer stay in ``merger``. Each of them compares the two
sides, reduces over all 28 lanes in one cycle (``&lane_ready``, the
lowest-lane picks, the time-out pick) or follows a decision that covers
every lane, so a copy on each side would need the other side's flags in the
same cycle. The side stages' copies are loaded from ``candidate_q``, so no
compare input crosses from the centre in the cycle of the compare.

Command frames
~~~~~~~~~~~~~~

Command frames use the line frame unchanged. Their data field is:

===========  =================================================================
Bits         Field
===========  =================================================================
47           busy
46           fast command valid
45:42        fast command code: 1 BX sync, 2 hybrid reset, 3 test pulse
41:26        target crossing, ``bx_count[15:0]`` at which the command acts
25:16        zero
15:0         ``bx_count[15:0]`` when the frame was built
===========  =================================================================

The crossing in bits 15:0 keeps an idle command stream changing around the
header in every frame. With those bits zero the scrambler stays at zero, all
frames are equal, and a receiver that locks only when exactly one offset
qualifies never locks.

The slow-control bits carry a 32-bit word written by register, MSB first,
four bits a frame over eight frames, and zero otherwise. BX sync makes a
hybrid load its tag counter with the target crossing at that crossing, so a
synchronized hybrid's tags follow ``bx_count[15:0]``. Lanes 0 to 6 are served
by command pair 0, 7 to 13 by 1, 14 to 20 by 2 and 21 to 27 by 3. Busy is the
OR of the 28 lane busy levels and goes to all four pairs.

``cmd_encoder`` (core clock, one per command pair) builds a frame at the
start of each of its slots, so one frame leaves every 20 core cycles. It
counts the slots itself, and only the configuration reset (``slot_rst``)
restarts the count, so the slots run on through core resets. It is placed in
``core_top``, which decodes the pair's registers at ``0x1100 + 0x10c`` onto
its register port and brings ``scrambled`` and ``frame_toggle`` of all four
pairs out to ``daq_top`` (``cmd_frame[4*52-1:0]``, pair ``c`` in bits
``[52c+51:52c]``, and ``cmd_toggle[3:0]``).

==================  ===  ======  ============================================
Port                Dir  Width   Meaning
==================  ===  ======  ============================================
``core_clk``        in   1
``core_rst``        in   1
``slot_rst``        in   1       configuration reset of the slot count
``bx_count``        in   16      ``bx_count[15:0]``
``busy``            in   1       OR of the 28 lane busy levels
``reg_write``       in   1       one-cycle write strobe
``reg_addr``        in   2       register offset, 0 to 3
``reg_wdata``       in   32
``reg_rdata``       out  32      register at ``reg_addr``, without a flop
``scrambled``       out  52      payload scrambled from the all-zero
                                 state, stable from a cycle before its
                                 toggle to the next slot
``frame_toggle``    out  1       flips once per frame, after
                                 ``scrambled``
==================  ===  ======  ============================================

A fast command stays in the frames while its target crossing is more than
``CMD_LEAD`` = 40 crossings (1 us) ahead of ``bx_count[15:0]``, counted as a
signed 16-bit difference. The compare with ``CMD_LEAD`` is split at bit 6
so that it maps to LUTs rather than a second carry chain, which holds for
any ``CMD_LEAD`` below 64. This lead covers the hand-over, the wait for the
serializer's frame boundary, one frame on the line and one frame of decoding
in the hybrid, so no frame reaches a hybrid after its target has passed. A
command written less than 40 or more than 32,767 crossings ahead is never
sent, and its pending bit clears in the next frame. Writing code 0 cancels a
pending command. The slot of the first frame after a core reset schedules a
BX sync for crossing ``SYNC_CROSSING`` = 2,048, which starts the new epoch's
tags on every hybrid. A ``FAST_CMD`` write disarms it, so a write made
between the release and that slot, up to 19 core cycles later, stands.
A shorter lead would end before the hybrids' command receivers had relocked
after the zero frames sent during the reset (32 frames, 8 us).

A hybrid descrambles each frame against the frame before it on the line.
Only the serializer knows which frame that was, because a lane reset or a
slot without a frame puts zeros on the line that the encoder never sees. So
the encoder scrambles the payload from the all-zero state, and the
serializer adds the previous line frame's share. The scrambler is linear,
so the two parts simply add. The payload leaves the encoder as
``scrambled`` without a flop of its own. It is written at the start of the
slot and the toggle flips one core cycle later, so ``scrambled`` stands
still from one cycle before its toggle to the start of the next slot.

Neither ``scrambled`` nor ``frame_toggle`` is reset, because the serializer
is not reached by the core reset. A reset that cleared the toggle would make
an edge whenever the toggle was 1, and the serializer would send the cleared
payload as a frame with a valid header. A reset that cleared the payload
could do the same to a frame announced just before it. The core reset only
stops both registers, so the last frame announced before it goes out as
built, and every slot that the reset leaves without a frame goes out as a
zero frame. The flag that flips the toggle a cycle after the slot start
is not cleared by the reset either, so a frame built in the cycle before the
reset is still announced. All three start from zero at configuration.

The slot count is kept through core resets for the same reason. If it
restarted at the release, a reset shorter than a slot would let the first
frame after it overwrite ``scrambled`` before the serializer had sampled
the last one, without a toggle to announce it. The new slot grid would
also move the toggle into the serializer's guard window at some phases,
and the boundary placed afresh would cut the frame on the line. Because
``bx_count`` restarts at the release, the first frame after a core reset
carries a crossing from 0 to 9.

``cmd_serializer`` (lane clock of its side, one per command pair) samples the
payload at the frame boundary that follows its toggle, adds the previous
line frame's share of the scrambler and sends the frame four bits a lane
cycle, ``tx_bits[3]`` first, 30 cycles a frame. The share is
``scramble_payload(0, sending)`` of the frame on the line, or zero while that
is a zero frame, and it is registered during the slot, so the load at the
boundary gains only an XOR. Its frame
boundary is placed half a frame after the first toggle that follows a lane
reset and then runs freely, because the core and lane clocks come from one
PLL. Because the payload is sampled at the boundary rather than on arrival,
the boundary has to stay clear of the next change of the payload. If a
toggle is ever seen less than 8 cycles after the boundary or within 4 cycles
before it, the boundary is placed afresh. In steady state the toggle is seen
13 cycles after the boundary. Since the encoder's slots are kept through
core resets, only a lane reset places the boundary afresh in the design. A
frame slot with no new frame (core in reset) is sent as zeros, which a
hybrid sees as a lost command link, as it does when the reference is lost.

A lane reset (``stop``) must not cut the frame on the line. With its tail
replaced by zeros a frame keeps its header, and codewords 0 to 3 become the
all-zero codeword or a word within two errors of one, so in about a quarter
of the phases every codeword still decodes and a hybrid takes the frame as
good, with random content in its upper blocks. So the serializer takes
``stop`` at its next boundary, or at once while it sends zeros, and then
resets itself and holds the line low until ``stop`` falls. A ``stop``
shorter than the rest of the frame is kept in ``stopping`` until the
boundary. The reset is a flip-flop (``reset``), so a reset taken at the
boundary lets the frame's last nibble out and stops the next header. After
it the serializer starts as after any reset, with a zero line share. The
ODDRX2F's reset (``phy_rst``) follows ``reset`` two lane cycles later, when
the last nibble has left the cell. ``reset``, ``blank`` and ``phy_rst``
start set from configuration, because the lane reset does too.

Each lane cycle carries one bit of four codewords, ``tx_bits[i]`` carrying
codeword ``4 + i`` in cycles 0 to 14 and codeword ``i`` in cycles 15 to 29,
most significant bit first. Bits 14 to 8 of a codeword are its message,
taken from the header and the sampled payload. Bits 7 to 0 are the parity,
which a serial BCH divider on each ``tx_bits`` line forms while the message
goes out and then shifts out, leaving itself at zero for the next codeword.
Parity bit 0 of codewords 4 to 7 is computed from the payload instead,
because a boundary placed afresh restarts the position at cycle 14, after
the divider has been cleared. The message bit of each line is picked a cycle
ahead, from the position before it, and registered, so the 14-way pick and
the divider's feedback no longer share one lane cycle. That is exact because
the payload is loaded only as the position moves to cycle 0, whose bit is
the header, and a new boundary moves it to cycle 14, which has no message
bit. A simulation check compares the registered bit with the pick from the
position itself in every cycle.

The decision to place the boundary afresh (``replace``) restarts the
position, the dividers and the message bits, so it is a flip-flop too. It
is taken a cycle ahead from the toggle one synchronizer stage earlier and
from the guard window moved back by one position. Each codeword's message
pick and cycle 14 parity read that codeword's own copy of the 14 position
bits they use (``pick_upper`` for positions 29 and 0 to 5, ``pick_lower``
for 14 to 20), which leaves the ring and the boundary logic with short nets.
With one copy shared by the four codewords, a copy flop drove sinks in every
codeword and its net was the longest part of a failing lane path. The
copies carry ``keep``, because Yosys merges flip-flops with the same inputs
otherwise. A second simulation check compares ``replace`` with the decision
taken from the position itself, and the command path testbench compares
every copy with the position bits it stands for.

==================  ===  ======  ============================================
Port                Dir  Width   Meaning
==================  ===  ======  ============================================
``sclk``            in   1       lane clock of its side
``stop``            in   1       lane reset of its side
``scrambled``       in   52      from ``cmd_encoder``, scrambled from
                                 the all-zero state
``frame_toggle``    in   1
``tx_bits``         out  4       to ``cmd_phy``
``phy_rst``         out  1       reset of the ODDRX2F in ``cmd_phy``
==================  ===  ======  ============================================

Event FIFO (``rtl/sys``, core to system clock)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``event_fifo`` is 16384 x 36 (parameter ``DEPTH``, 32 EBRs). The plan's
8192 entries assumed 4.5 stream bytes an entry. An entry here carries 4 bytes
and its record-start bits, so 8192 entries would hold 32,768 bytes and leave
the lane buffers only 6 words under the busy level in the 2.8-word burst.
16,384 entries restore the margin. Entry bits ``[31:0]`` are four stream bytes, the
first in ``[31:24]``. Bit 32 says that a record starts in this entry and bit
33 that it starts at byte 2 rather than byte 0. Bits 35:34 are zero. A
two-byte filler ``0x0000`` may stand between records, only where the writer
flushed a half entry.

=====================  ===  ======  ============================================
Port                   Dir  Width   Meaning
=====================  ===  ======  ============================================
``wr_clk``             in   1       ``core_clk``
``wr_rst``             in   1       ``core_rst``
``wr_en``              in   1       taken exactly when ``wr_free`` is not zero
``wr_data``            in   36
``wr_commit``          in   1       publish every entry written so far,
                                    including one written in the same cycle
``wr_free``            out  15      entries free, counted against the read
                                    side, zero in reset and until the restart
                                    notice has gone
``rd_clk``             in   1       ``sys_clk``
``rd_rst``             in   1       ``sys_rst``
``rd_avail``           out  15      committed entries not read, zero in reset
                                    and while none has reached the read queue
``rd_ready``           out  1       ``rd_avail`` is not zero, from the
                                    read queue's flag and the reset only
``rd_en``              in   1       taken when ``rd_ready`` is high
``rd_data``            out  36      valid the cycle after ``rd_en``
``rd_writer_reset``    out  1       pulse, the write side was reset
=====================  ===  ======  ============================================

The read side prefetches into a six-entry queue through five stages, so
``rd_avail`` rises about six cycles after a commit arrives:

=====  ==================================================================
Cycle  Stage
=====  ==================================================================
1      ``fetch`` decides from flops whether the next entry is published and
       fits in the queue
2      each 2,048-entry bank reads with its own copy of ``fetch`` and of
       the low fetch pointer bits
3      block RAM read register
4      flop after each bank, which the output register step moves into the
       RAM
5      one register per group of four banks, each 9-bit slice with its own
       copy of the bank select
6      the 2-to-1 group multiplexer writes the queue
=====  ==================================================================

The copies keep the fetch decision and the reset off the enable and
address pins of the 32 RAMs, which are spread over the FIFO's floorplan
box, and the group registers stop any RAM output from crossing that box in
one cycle. On a routed trial ``fetch`` alone took 8.15 ns of a 10.45 ns
path into the RAMs' ``CEB`` (``runs/pnr-12-boxes-and-ram-registers.md``).
The fetch limit counts the entries in those stages and in the queue, and
the queue is one entry deeper than the pipeline, so back-to-back reads
still run without a gap. Simulation assertions check that every bank's
copy equals the previous cycle's ``fetch`` and fetch pointer, and that the
queue never takes an entry while full. The two extra stages delay
``rd_avail`` and ``rd_ready`` after a commit by two cycles against the
earlier four-entry queue. Nothing else changes at the ports.

``fetch_more``, the flag that the fetch pointer is behind the published
pointer, is stepped from three compares of flops, one for each way that a
new publish and a fetch can move the two pointers, so the publish decision
only drives the last multiplexer. ``rd_writer_reset`` pulses
once every entry committed before the writer reset has been read, and
``rd_avail`` is zero in that cycle, so the next entry read is the first one
written after the reset. Two writer resets with nothing committed between
them may give a single pulse.

``rd_ready`` equals ``rd_avail != 0`` in every cycle, because every entry in
the read queue is committed and unread. The packetizer reads on it rather
than on the 15-bit count, which keeps a wide OR out of the loop from the
FIFO through the packetizer's ``rd_en`` back into the FIFO's pop. Both FIFO
testbenches check the equality on every read cycle. ``sys_top`` leaves
``rd_avail`` open, so synthesis removes its count logic.

Crossing protocols
~~~~~~~~~~~~~~~~~~

The event FIFO pointer crossing and the register bridge were model-checked
(``model/murphi``). The RTL must keep these rules:

* The holding registers and toggles of a crossing are not cleared by a reset
  of one side. The side that was reset reloads its own pointers from them:
  the event FIFO writer restarts at its committed pointer, which is kept
  through the reset as well, and the reader drops what it had not read by
  moving its read pointer to the last published write pointer it received.
  Keeping the committed pointer means that a commit made just before the
  reset, and not yet published, is not lost. The Murphi model restarts at
  the last published pointer instead.
* After a writer reset the first publish is a restart notice alone. It
  carries the pointer committed before the reset, and the writer takes no
  entry until the notice has gone, so new data goes only in later
  publishes and the reader places the abort record exactly after the data
  that was committed before the reset.
* The bridge's master sends a request only when the previous handshake has
  been answered. A request that reached the core while it was in reset is
  answered "not done" when the reset ends, which frees the handshake and
  never runs the request. The time-out is far longer than the core's answer,
  so a timed-out request did not run and never will. A system reset loses
  the reply and the replay store, so a repeated request runs again.

Register bus
~~~~~~~~~~~~

Registers are 32 bits with 16-bit word addresses. Addresses below ``0x1000``
are in the system clock, the rest are in the core and are reached through the
bridge, which refuses a request at once while the synchronized core reset is
asserted.

==================  ============================================
Range               Block
==================  ============================================
``0x0000-0x00FF``   identity, control, clock monitor, destination
``0x0100-0x01FF``   Ethernet port 0
``0x0200-0x02FF``   Ethernet port 1
``0x1000-0x10FF``   core: BX counter, busy, merger, event FIFO
``0x1100-0x11FF``   core: command encoders, fast commands, slow control
``0x2000-0x23FF``   core: lane ``L`` at ``0x2000 + 32L``
==================  ============================================

Inside the core the bus is ``req``, ``we``, ``addr[15:0]``, ``wdata[31:0]``
with ``ack``, ``err`` and ``rdata[31:0]`` one or more cycles later. ``req`` is
a one-cycle strobe, and the other inputs hold until ``ack`` or ``err``.

A lane register read chooses its lane in two registered stages. A
``side_read`` under each ``g_side`` of ``core_top`` AND-ORs the fields of
its own 14 lanes on a one-hot lane select, and ``core_regs`` ORs the two
101-bit results. Each ``side_read`` decodes its select from ``addr[9:5]``
into flip-flops of its own at ``req``, in the cycle in which ``core_regs``
decodes its other selects. A single select decoded centrally had to cross
the die into all 101 AND-ORs of a side. The address holds from ``req``
until the answer, so the long route is now taken by the address into the
select's flip-flops. Only 202 bits instead of 2,828
then reach the register block in the middle of the die, which was one of
the congested groups of the first full place and route. The extra stage
makes every read in the lane block answer five core cycles after ``req``
rather than four.

Datagrams
~~~~~~~~~

Event datagrams are UDP, from source port 50000 to the destination register's
port (50000 by default), with a 12-byte header in front of at most 1,460
payload bytes of the event byte stream:

=======  =====================================================================
Bytes    Field
=======  =====================================================================
0-1      magic ``0x4D44``
2        version 1 in bits 7:4, port number in bits 3:0
3        flags: bit 0 restart (a record open in earlier datagrams is
         abandoned, and the payload starts with a record)
4-7      sequence number, one counter for both ports
8-9      offset of the first record that starts in the payload, ``0xFFFF``
         when none starts
10-11    payload length in bytes
=======  =====================================================================

A host sorts the datagrams of both ports by sequence number and parses the
concatenated payloads as one record stream, skipping ``0x0000`` fillers.

The IPv4 header has identification equal to the low 16 bits of the sequence
number, the don't-fragment bit and a TTL of 64. The UDP checksum is zero.

Packetizer and MAC transmit (``rtl/sys``, system clock)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``packetizer`` reads the event FIFO and writes each datagram payload straight
into a staging slot of one ``mac_tx``. Every ``mac_tx`` has a 1024 x 32 block
RAM (2 EBRs) cut into two 512-word slots, so one slot is filled while the other
is sent and both ports run at line rate. A datagram goes to whichever port has
a free slot, alternating when both have one. It is handed over when it holds
365 entries, or when ``FLUSH_US`` microseconds have passed since it took its
first entry (or since the last hand-over, if entries were already waiting)
and the FIFO has nothing more for it. The flush timer counts the ticks of a
free-running microsecond prescaler, so the hand-over comes 2 to 126 cycles
more than ``FLUSH_US`` microseconds after the timer starts. Its restart is
registered, which keeps the hand-over decision off the timer's reset, so
the timer starts a cycle after the first entry or the hand-over.

The packetizer follows the record lengths. When ``rd_writer_reset`` comes
with a record open, it hands over the datagram in progress and starts a new
one with the restart flag, beginning with the abort record. The abort record
copies the epoch and tag of the cut record; tag bytes that were never
committed read as zero. After its own reset the packetizer drops entries up
to the first record that starts at byte 0 of an entry, and its first
datagram carries the restart flag. The sequence number restarts at 0.

The read strobe ``rd_en`` goes from the packetizer into about 70 flip-flop
enables of the event FIFO, so its inputs are kept in flops. It is formed
from ``rd_ready``, the port room and the entry limit, which is held in two
flags (``count_full``, ``count_last``) stepped with the entry count rather
than compared with it. The port room is registered as well (``room``),
because ``datagram_room`` comes from each port's reset and slot flags far
away at the MAC. A port only loses room through a hand-over to it, so
``room`` masks the port in the cycle of its ``datagram_valid``, and the
packetizer takes a newly freed slot one cycle later than the MAC reports
it. A simulation assertion checks that no payload word goes to a port
without room. ``record_open`` is a flop stepped with the record
parser. ``close`` is left out of ``rd_en``, because with an entry ready, reads
enabled and no abort under way it can only rise on a full datagram, when
the entry limit already stops the read.

The packetizer's own part of ``rd_en`` (no abort pending or being written,
and the entry limit or the port room) is decided a cycle ahead from the next
values of those flops. It is held in two flops, ``permit_word`` for the case
that the entry just read is taken and ``permit_idle`` for the case that it
is not, so ``rd_en`` is left with ``rd_ready``, ``readout_enable``,
``rd_writer_reset``, the reset and a multiplexer on ``word_in``. The
abort flags and the entry limit flags no longer sit in front of the FIFO's
enables. Simulation assertions compare both flops with the terms they
replace in every cycle outside reset, so ``rd_en`` is the same as before
in every cycle.

``packetizer`` ports:

=====================  ===  ======  =========================================
Port                   Dir  Width   Meaning
=====================  ===  ======  =========================================
``rd_ready``           in   1       from ``event_fifo``
``rd_en``              out  1
``rd_data``            in   36
``rd_writer_reset``    in   1
``readout_enable``     in   1       ``CONTROL`` bit 0, gates every read
``flush_us``           in   16      ``FLUSH_US``
``port_room``          in   2       ``datagram_room`` of port ``p`` in bit
                                    ``p``
``payload_we``         out  2       write to port ``p`` in bit ``p``
``payload_addr``       out  9       word in the slot being filled
``payload_data``       out  32
``datagram_valid``     out  2       hand-over pulse to port ``p``
``datagram_length``    out  11      payload bytes
``datagram_offset``    out  16      header bytes 8-9
``datagram_restart``   out  1       header byte 3 bit 0
``datagram_sequence``  out  32
``counters_clear``     in   1       clears ``aborts``
``next_sequence``      out  32      ``SEQUENCE``
``aborts``             out  32      ``ABORTS``
=====================  ===  ======  =========================================

``mac_tx`` ports (parameter ``PORT``, the port number in the datagram
header). The payload and datagram inputs connect to the packetizer outputs of
the same name, bit ``p`` for port ``p``. The address inputs are the register
values and are sampled as each frame starts.

=====================  ===  ======  =========================================
Port                   Dir  Width   Meaning
=====================  ===  ======  =========================================
``clk``, ``rst``       in   1       ``sys_clk``, ``sys_rst``
``src_mac``            in   48      ``SRC_MAC_HI/LO`` of the port
``src_ip``             in   32      ``SRC_IP`` of the port
``dst_mac``            in   48      ``DEST_MAC_HI/LO``
``dst_ip``             in   32      ``DEST_IP``
``dst_port``           in   16      ``DEST_PORT``
``datagram_room``      out  1       the slot being filled is free
``reply_valid``        in   1       a reply frame is waiting
``reply_data``         in   8       from the destination MAC on
``reply_last``         in   1       last byte before padding and FCS
``reply_ready``        out  1       a byte is taken when both are high
``tx_data``            out  8       to ``rgmii_phy``, ``tx_err`` is tied low
``tx_en``              out  1
``counters_clear``     in   1
``datagrams_sent``     out  32      port register +4
``frames_sent``        out  32      port register +5, replies included
=====================  ===  ======  =========================================

A reply frame is started only at a frame boundary and ahead of any staged
datagram. Once its first byte is taken, ``reply_valid`` must stay high until
``reply_last``, because the MAC cannot pause the wire in mid-frame.

The content of a data frame ends when the payload count reaches one, and
padding follows while the frame holds fewer than 59 bytes. ``mac_tx`` keeps
both compares in flags that step with their counts (``payload_last`` and
``pad_due``), so no count compare sits in front of the sequencer, and an
assertion checks each flag against its count every cycle.

``mac_tx`` has no header byte select. While the MAC is idle, all 54 header
bytes are loaded into a ring of byte registers from the address inputs and
the descriptor of the slot being sent, and the ring turns one byte a cycle
from then on. The preamble and SFD always take eight cycles, so every
header byte reaches the ring's output slot exactly when it is due. The ring
is loaded seven slots back for this, and byte 0 is in the output slot at the
SFD. Against the frame registers and the one-hot byte select that it
replaces, the ring costs about 125 flip-flops and 90 logic cells more in
each port.

The IPv4 header checksum is summed one 16-bit word at a time during the
preamble. Each word is read from the two ring slots that its bytes hold in
that cycle and is picked a byte ahead into a register, so the selection
does not sit in front of the adder. The sum is final in the cycle of header
byte 1, and at the end of that cycle it is written into the two slots that
the checksum bytes hold next.

Receive path and responder (``rtl/sys``, receive and system clocks)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port has a ``mac_rx`` on its ``rx_clk`` and an ``rx_fifo`` into
``sys_clk``. One ``net_responder`` serves both ports. Only gigabit operation
is supported, one byte per ``rx_clk`` cycle.

``mac_rx`` drops the preamble and SFD and passes the frame without its FCS.
Bytes leave five cycles late, so the last data byte carries ``out_last`` and
the verdict ``out_good``. A frame is good when its CRC residue is right,
``rx_err`` stayed low, its destination is the port's ``SRC_MAC`` or
broadcast, and it is 64 to 1,518 bytes long with its FCS (no VLAN tag).
Counter events leave as toggles and are counted in ``sys_regs``:

=================  ============================================================
Counter            Counts
=================  ============================================================
frames received    frames with a good FCS addressed to the port, whatever
                   happens to them afterwards
FCS errors         frames with a bad FCS or a receive error, any destination
frames dropped     received frames outside the length limits, and good
                   frames the receive FIFO had no room for
=================  ============================================================

``mac_rx`` ports (on the port's ``rx_clk``):

=====================  ===  ======  =========================================
Port                   Dir  Width   Meaning
=====================  ===  ======  =========================================
``rx_data``            in   8       from ``rgmii_phy``
``rx_dv``, ``rx_err``  in   1
``own_mac``            in   48      the port's ``SRC_MAC``, quasi-static
``out_data``           out  8       frame byte, FCS removed
``out_valid``          out  1
``out_last``           out  1       with the last byte
``out_good``           out  1       with the last byte, keep the frame
``frame_toggle``       out  1       frames received
``fcs_error_toggle``   out  1       FCS errors
``drop_toggle``        out  1       length drops
=====================  ===  ======  =========================================

Three frame checks are kept in flops to shorten the paths into the frame
end decisions: ``crc_good`` is updated with the CRC as the CRC residue
compare of the next value, ``address_phase`` stands for the first six bytes,
and the expected byte of ``own_mac`` is picked a byte ahead into
``own_byte``. ``own_mac`` is a system clock register read in the receive
clock, and each of its bytes is sampled one byte time before it is
compared. A change of the address during a frame's address field gives an
undefined match.

``rx_fifo`` holds 2,048 bytes in one EBR, nine bits a byte with the last
flag. Its write side takes the ``out_*`` bytes of ``mac_rx`` as ``wr_data``,
``wr_valid``, ``wr_last`` and ``wr_good`` and reports refused good frames on
``wr_drop_toggle``. Its read side gives ``rd_data``, ``rd_valid`` and
``rd_last`` in the system clock, a byte being taken when ``rd_ready`` is
also high, and offers nothing while its reset is high. The RAM output
passes a fabric stage before the output register, because the RAM can be
placed in a row far from the reader. The RAM's read enable and the stage
enable, which becomes the RAM's output register enable after synthesis, are
each one LUT of flops and ``rd_ready``. For this the reader keeps two flags
decided a cycle ahead, ``rd_more`` for a read pointer below the commit and
``rd_full`` for all three read slots full, and an assertion checks each of
them every cycle. A commit taken from the writer always lies ahead of the
read pointer, so it sets ``rd_more`` at once. The read reset is kept off
both enables, because every register that they steer is reset or unused
while it is high. A good frame is committed at its last byte, and a bad or refused frame
is dropped by rewinding to the last commit. Both pointers cross with a
holding register and a toggle and follow the crossing rules above. A receive
reset drops only the frame in progress, a system reset drops the frames not
yet read, and neither side takes a frame while it sees the other side's
reset.

``net_responder`` takes one whole frame at a time, from the other port first
when both have one waiting, and answers:

* ARP requests whose target address is the port's ``SRC_IP``;
* ICMP echo requests to the port's ``SRC_IP`` of up to 1,500 IP bytes whose
  IPv4 and ICMP checksums are right;
* UDP datagrams to the port's ``SRC_IP`` and ``REG_PORT`` that start with
  ``0x4D52``.

IPv4 packets with options or fragments are ignored, and the UDP checksum of a
request is not checked. A reply goes out of the port the request came in on,
to the request's Ethernet source (for ARP, the sender hardware address). Its
IPv4 header has no flags, a TTL of 64 and identification 0, except that an
echo reply keeps the request's identification. The UDP checksum is zero.
The responder feeds each reply through a 16-byte FIFO and generates one byte
a cycle, which keeps ``reply_valid`` high from the first byte the MAC takes
to ``reply_last``.

Most of the responder's logic is arranged so that no system clock path
starts at a block RAM output, with its 4.26 ns clock to output, and ends in
logic. The placer can put the frame buffer and the reply store rows away
from the responder's logic, so both RAMs are read from registered addresses
(``frame_read_address``, ``store_read_address``) and their outputs go only
to a fabric stage (``late_frame_q``, ``late_store_q``). The address logic,
the hop out to the RAM, and the RAM's clock to output with the hop back then
have a cycle each. A RAM is never read in a cycle it is written, so its
write and read ports are in separate processes under ``no_rw_check``, which
keeps Yosys's collision logic off the RAM output. A reply byte is pushed
into the reply FIFO three cycles after it is issued, one more than with the
RAMs read directly, so a reply frame starts a cycle later. Its bytes are
unchanged, and with three bytes in flight the FIFO's margin of four entries
lets it fill up to its sixteenth entry. A simulation assertion stops on a
push into a full FIFO.

The eight bytes of an operation are read two cycles ahead of the FETCH
steps, the first operation's from CLASSIFY on and a later one's from STORE
step 6, and the address register counts through them. The operation fields
are loaded from ``late_frame_q`` on strobes decoded a cycle ahead, byte
``k`` at FETCH step ``k + 1``. The address is used only well after the fetch
ends, and ``sys_regs`` looks at it only with ``access_valid``. Synthesis
folds the address flops into ``sys_regs``' constant decode tables as a
synchronous read, so loaded from the RAM output directly they would put the
table lookup right behind the block RAM.

A byte taken from the receive FIFO is first registered (``rx_byte``,
``byte_valid``) and stored, summed and counted a cycle later. The FIFO's
``rx_valid`` then reaches only those flops and the state, instead of the
enables of the head bytes, the sums and the index. The state DRAIN between
RECEIVE and FINISH stores the last byte, so the classification and every
answer (reply, counter pulse or register access) start one cycle later than
with the bytes stored on arrival. The FIFO sees the same ``rx_ready``. The
byte position terms that enable the sums, the high byte and the operation
checks are decided for the next index as each byte is stored
(``high_due``, ``ip_word_due``, ``icmp_word_due``, ``operation_due``), and
``ip_end`` is loaded on ``head_hot[17]``, so no index compare sits in front
of those enables. ``ip_end`` is loaded at byte 17 and only used from byte 34
on, so the terms never see it change. A simulation assertion compares the
terms with the index compares on every stored byte.

The head bytes are stored on a 48-bit one-hot position rather than by
decoding a byte index. The IPv4 checksum word is picked a step ahead, the
UDP length sums and the fixed UDP fields are checked in the cycle before
they are used, and the reply FIFO's room is compared for both values of
the pop, which arrives late through the MACs' ``reply_ready``. The selected
port's ``SRC_MAC``, ``SRC_IP`` and ``REG_PORT`` are registered (``own_mac``,
``own_ip``, ``own_reg_port``), which keeps the port select off the address
compares and the reply bytes. The port is chosen when the frame is taken and
the addresses change only through the responder's own accesses, so the
copies are up to date long before FINISH first uses them. Their 96
multiplexers take the select from ``address_port``, a kept flop that steps
exactly as ``port`` does, so ``port`` drives only the receive side, the
state and the reply's port tag. A simulation assertion checks that the two
are equal in every cycle.

The replay match is compared in four 16-bit parts in SUMS, and the parts are
combined in FOLD, because CLASSIFY is the first state to use it. The start
of execution, which clears ``stored_valid`` and ``operation_index``, is
decided in CLASSIFY into ``operations_start`` for the DECIDE cycle, so those
enables no longer come from the decode of the classification flops. In the
same way ``store_done`` is set at STORE step 6 of the last operation and
loads the stored reply's key at step 7. Simulation assertions compare both
flags with the terms they replace in every cycle, and another compares the
split replay match with the whole compare in CLASSIFY. Apart from the
reply's extra cycle and DRAIN, none of these registers adds a cycle to the
responder's sequence, and an operation still takes 17 cycles besides its
access.

=====================  ===  ======  =========================================
Port                   Dir  Width   Meaning
=====================  ===  ======  =========================================
``rx_data``            in   16      from ``rx_fifo`` of port ``p`` in bits
                                    ``[8p+7:8p]``
``rx_valid``           in   2       bit ``p`` for port ``p``
``rx_last``            in   2
``rx_ready``           out  2
``reply_valid``        out  2       to ``mac_tx`` of port ``p`` in bit ``p``
``reply_data``         out  8       shared by both ports
``reply_last``         out  1
``reply_ready``        in   2
``src_mac``            in   96      port ``p`` in bits ``[48p+47:48p]``
``src_ip``             in   64      port ``p`` in bits ``[32p+31:32p]``
``reg_port``           in   32      port ``p`` in bits ``[16p+15:16p]``
``access_*``           out          one register access, held until
                                    ``access_done``
``arp_reply``,         out  2       one-cycle pulses for the port counters
``echo_reply``,
``register_request``
=====================  ===  ======  =========================================

Register requests are handled in this order:

1. The header is malformed when the count is 0 or above 64, the byte after
   it is not zero, or the UDP length is not 14 + 8N. The reply then has
   count 1 and a single result of operation 0, status 4, address 0 and data
   0.
2. An operation is malformed when its code is not 1 or 2 or its second byte
   is not zero. Then no operation runs, and every result echoes its
   operation with status 4.
3. A request with the sequence number, source IP address and UDP source
   port of the stored reply is answered from the store and does not run.
4. Otherwise the operations run in order through ``sys_regs``, each after
   the previous one has answered, and the reply replaces the stored one.

Malformed requests neither run nor replace the store. A result carries the
read data, or the data written for a write, and zero for a refused read.

``sys_regs`` holds the system registers and passes every address from
``0x1000`` up to the bridge. A local access answers in two cycles. A write
to a read-only or missing register answers status 1 and changes nothing.
One MDIO master (MDC at ``sys_clk`` / 64, 1.95 MHz) serves both PHYs, so
both ports' MDIO registers reach the same master and the PHY address in the
command picks the PHY.

The first read stage picks each page's half with its own kept copy of the
access's word and port bits (``system_select``, ``port_select``,
``port_page``), so no single flop drives all of the multiplexers spread over
the system and port views. The MDIO master's shift register steps on
``bit_step``, which is set a cycle ahead for the cycle in which the divider
is 0. A simulation assertion compares it with the divider in every cycle.

The port counters are kept in a 16-word memory with one adder. Each counter
has a 2-bit pending count, and each cycle the lowest slot with a pending
count, other than the slot being read, is served. The slot number and the
count go to ``read_slot`` and ``read_amount`` through a tree of pairs, each
keeping its lower half when that half has a slot to serve. The one-hot
``serve_hot``, a carry chain, only clears the served count and loads
``read_hot``. Slots 6, 7, 14 and 15 have no counter and are left out of the
pick. Simulation assertions compare the tree with the one-hot pick in every
cycle and check that those four slots never hold a count.

``reg_bridge`` follows the crossing rules above. Its system half refuses an
access at once (status 2) while ``core_in_reset`` from the sequencer or the
synchronized ``core_rst`` is high. Its time-out is 2,048 system cycles
(16.4 us). On the core bus ``req`` is a one-cycle strobe, and ``we``,
``addr`` and ``wdata`` hold until ``ack`` or ``err``. An answer that arrives
in the cycle the core reset starts still counts as done. An access cut off
inside the core by a reset is answered status 2, because the reset has
cleared whatever it touched.

``sys_top`` has the ports that ``daq_top`` connects: the status inputs
(``ref_locked`` and ``sys_locked`` asynchronous, ``busy`` in the core clock,
the rest in the system clock), the soft reset outputs, the event FIFO write
side and the core register bus in the core clock, each port's byte-wide
transmit side in the system clock and receive side in its ``rx_clk``, the
MDIO pins (``mdio_out``, ``mdio_oe``, ``mdio_in``), ``phy_reset_n`` and
``phy_int_n``, and ``link_activity`` for the LED, stretched to 34 ms.
``link_activity`` comes from a flop that is set with the stretch timer and
cleared a cycle ahead as the timer reaches 0, so the timer's zero compare
drives only that flop and not the timer's enable.

Register protocol
~~~~~~~~~~~~~~~~~

Requests go to UDP port 50001 of either port's address. A request is a
6-byte header (magic ``0x4D52``, 16-bit sequence number, operation count
``N`` from 1 to 64, one zero byte) and ``N`` operations of 8 bytes (operation
1 read or 2 write, a zero byte, 16-bit address, 32-bit data). The reply has
magic ``0x4D53``, the same sequence number and count, and ``N`` results of 8
bytes (operation, status, address, data). Status is 0 done, 1 bad address,
2 refused because the core is in reset, 3 bridge time-out, 4 malformed
request. Operations run in order. A request with the same sequence number
and source as the last one executed is not executed again; the stored reply
is sent instead.

Register map
~~~~~~~~~~~~

The register map is in ``doc/interface.rst``.

File layout
-----------

==================  ===========================================================
Folder              Content
==================  ===========================================================
``rtl/pkg``         packages shared by several units
``rtl/phy/ecp5``    primitive wrappers for the device
``rtl/lane``        lane receiver and hand-over
``rtl/decoder``     decoder and command encoder
``rtl/core``        splitter, fragment buffer, merger, core top
``rtl/sys``         event FIFO, packetizer, MAC, RGMII, register protocol
``rtl/top``         top level, clocking, reset sequencer
``constraints``     pin table and generated constraint file
``flow``            synthesis, place and route and timing scripts
``model``           bit-exact C++ model with a C interface
``tb``              unit and top-level testbenches, behavioural PHY models
``tests/cases``     inputs and tables written by the project
``runs``            run records
``mk``              one make fragment per area
==================  ===========================================================
