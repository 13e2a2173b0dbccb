Clock and reset plan
====================

Two PLLs make every internal clock. The reference PLL in the upper-left
corner locks to the 40 MHz bunch-crossing reference and drives the lane and
core clocks. The system PLL in the upper-right corner runs from the 25 MHz
oscillator, so Ethernet and the register bus keep running when the reference
is lost. Each RGMII port brings its own receive clock. The cells are in
``rtl/phy/ecp5/daq_clocking.sv``.

Clocks
------

==========================  =========  ==============================================
Clock                       Frequency  Source
==========================  =========  ==============================================
``eclk_left``               240 MHz    reference PLL CLKOP, left ECLKSYNCB
``eclk_right``              240 MHz    reference PLL CLKOP, ECLKBRIDGECS, right
                                       ECLKSYNCB
``lane_clk_left``           120 MHz    CLKDIVF on ``eclk_left``, divide by 2
``lane_clk_right``          120 MHz    CLKDIVF on ``eclk_right``, divide by 2
``core_clk``                80 MHz     reference PLL CLKOS
``bx_clk``                  40 MHz     reference PLL CLKOS2, also the PLL feedback
``sys_clk``                 125 MHz    system PLL CLKOP, also its feedback
``sys_clk_90``              125 MHz    system PLL CLKOS, 90 degrees after ``sys_clk``
``rx_clk0``, ``rx_clk1``    125 MHz    PHY receive clocks on PCLK pins
==========================  =========  ==============================================

The reference PLL divides nothing at its input, so its phase detector runs at
40 MHz against the 40 MHz feedback. The feedback comes from the CLKOS2
output, whose divider is 18, so the VCO runs at 720 MHz, and the other
output dividers are 3 (240 MHz) and 9 (80 MHz). Taking the feedback from the
40 MHz output keeps ``bx_clk`` and the two forwarded clocks at one fixed phase
to the reference after every lock.

``check-fwd-clock`` reads the synthesized netlist and fails unless both
``fwd_clk_pad`` outputs come from ODDRX1F cells with D0 at 1, D1 at 0 and RST
at 0 on one clock net, and that net is the CLKOS2 output of a PLL with
FEEDBK_PATH CLKOS2, CLKFB on the same net and CLKI from ``ref_clk_pad``. No
divider or reset can then give a side its own start phase. The routed delay
from the PLL to each pad and the skew between the two sides are checked after
routing (see Forwarded clocks below). The phase that the PLL itself puts
between CLKI and CLKOS2 is not checked.

The system PLL multiplies 25 MHz by 5 in its feedback from CLKOP (divider 4),
so its VCO runs at 500 MHz. CLKOS uses the same divider and starts one VCO
cycle later, which is 2 ns or 90 degrees at 125 MHz. ``sys_clk_90`` clocks
only the RGMII transmit clock pins, so the clock edge sits in the middle of
the data at the PHY.

Edge clocks
~~~~~~~~~~~

Each side has one edge clock and one lane clock, shared by its two banks.
nextpnr promotes the left ECLKSYNCB output onto the edge clocks of banks 6 and
7, and the right one onto banks 2 and 3. The reference PLL reaches the right
side through the edge clock bridge on dedicated routing, so no fabric route
and no third PLL is needed. A placement trial with two lanes per bank routed
every edge clock source on dedicated paths.

Start-up
--------

The reset sequencer (``rtl/top/reset_sequencer.sv``) starts the edge clocks
in the order that the ECP5 high-speed I/O interface guide gives for generic
DDR interfaces: the divider is held in reset until the PLL has locked, the
edge clock is stopped, the divider is released, and the edge clock is started
again. The lane clock and the edge clock then start together from a known
phase, which the IDDRX2F and ODDRX2F cells need.

===================  =====================================  ===============
State                Outputs                                Leaves after
===================  =====================================  ===============
``HOLD``             PLL reset while the reference is       one cycle
                     missing or ``sys_rst`` is asserted,
                     divider reset
``WAIT_LOCK``        divider reset                          1,024 cycles of
                                                            unbroken lock
``STOP``             edge clock stopped, divider reset      17 cycles
``RELEASE_DIVIDER``  edge clock stopped                     17 cycles
``START``            nothing held                           17 cycles
``RUN``              lane and core resets released          reference loss
``DRAIN``            lane and core resets, clocks running   64 cycles
===================  =====================================  ===============

The sequencer counts on the system clock (8 ns), so the lanes and core leave
reset about 21 us after the reference appears, plus the PLL's own lock time:
12.8 us to declare the reference present, 8.2 us of unbroken lock and
0.4 us for the three steps. Loss of the reference or of PLL lock, or a
system reset, sends it from ``RUN`` to ``DRAIN``, which asserts the lane and
core resets at once but keeps the reference PLL and the edge clocks running
for 64 cycles (512 ns). That covers the lane reset's synchronizer and the
rest of a command frame (30 lane cycles, 250 ns), so each command pair ends
its frame before the clocks stop. ``DRAIN`` then leads to ``HOLD``. In the
states before ``RUN`` such a loss returns the sequencer to ``HOLD`` at once.

Reference monitor
~~~~~~~~~~~~~~~~~

``daq_clocking`` divides the raw reference by 8 in a free-running counter
(``ref_heartbeat``, 5 MHz). The clock monitor synchronizes it into the system
clock and counts its rising edges. The reference is declared missing after
128 system cycles (1.02 us) without an edge and present again after 64
edges without such a gap (12.8 us). ``REF_FREQ`` is the edge count of each
1 ms window times 8, so 40,000 for a nominal reference. The last cycle of
a window is flagged a cycle ahead in a flop of its own, which clears the
window and loads ``REF_FREQ``. We watch the raw reference rather than PLL
lock, because a PLL can keep running for a while after its input stops.

Resets
------

Every reset is active high and synchronous in the logic it resets. Each one
is made by a three-flop synchronizer (``reset_sync``) that asserts as soon as
its request rises and releases on the third edge of its own clock. Assertion
does not wait for a clock, so a domain whose clock has stopped is already in
reset on the first edge after its clock returns.

The lane resets reach 14 receivers and two command outputs spread along a
die edge. Their synchronizers therefore keep the third flop twice, one copy
for each box of seven receivers and its command output, and the floorplan
places each copy in its box. Both copies of a side take the second flop on
the same edge and assert with the request, so they never differ. Before the
copies, the one flop of a side was the worst lane clock path on several
placements, with 4.4 to 4.7 ns on the reset net alone. Each receiver then
registers its box's copy once more, because the copy's spread over seven
receivers still took 4.6 ns on a trial placement. That copy is synchronous,
so after a clock stop a receiver enters reset one edge after its box. The
lane clocks stop only with the reference, and the core is then in reset as
well, so nothing takes in what the receiver does on that edge.

A command serializer takes its box's copy as a request to stop rather than
as a reset. It ends the frame it is sending, then resets itself and holds
its pair low until the copy is released, and it resets its ODDRX2F two lane
cycles after itself. When the sequencer restarts the clocks, ``DRAIN`` has
already put every serializer and ODDRX2F in reset, and they stay there
until ``RUN``.

The core reset leaves its synchronizer as one flop and goes to every unit
of the core clock, 7,856 loads in the final netlist from the hand-overs at
the die edges to the merger in the middle. On the routed placements of
``runs/pnr-16-router-margin.md`` its net reaches 8.23 ns (seed 8) and
10.16 ns (seed 6) on an earlier netlist, and on seed 6 it starts the worst
core clock paths into the splitters, hand-overs and buffers. On the final
netlist its farthest load is 12.11, 10.21 and 10.57 ns from the
synchronizer on seeds 1, 2 and 8 (``runs/release-08.md``). The flow routes
with router2's timing-driven rip-up, which reroutes arcs that fail their
setup slack; on seed 2 it brought the farthest load to 9.31 ns and the core
clock from 74.3 to 85.3 MHz, and seed 8 routed as before
(``runs/pnr-17-timing-ripup.md``). A kept copy of the synchronizer's
last flop for each group of nearby loads (76 copies) shortened the net, but
it raised the placement's wire length by 12k to 25k, and no seed of that
netlist routed (``runs/pnr-15-routability.md``, trial W of
``runs/pnr-16-router-margin.md``), so the copies were taken out again.

==================  ===============  ===========================================
Reset               Clock            Requested by
==================  ===============  ===========================================
``sys_rst``         ``sys_clk``      power-on (256 cycles after system PLL
                                     lock) and system PLL loss
``core_rst``        ``core_clk``     sequencer not in ``RUN``, or ``CONTROL``
                                     bit 1
``lane_rst_left``,  lane clock of    sequencer not in ``RUN``, or ``CONTROL``
``lane_rst_right``  its side         bit 2
``rx_rst0/1``       ``rx_clk0/1``    the same request as ``sys_rst``
==================  ===============  ===========================================

A system reset is never confined to the system clock. ``sys_rst`` sends the
sequencer to ``HOLD`` (through ``DRAIN`` from ``RUN``), and ``ref_pll_reset``
follows ``sys_rst`` from ``HOLD`` on, so every
system reset also resets the reference PLL, the core and both lane sides,
which then restart as at power-on, about 21 us after the reset plus the
PLL's lock time. ``rx_rst0/1`` come from the same request. Only the core
reset and the lane reset of both sides can be requested alone, through
``CONTROL``. What each reset does is given in the specification's Resets
section.

The system PLL's outputs are undefined while it is unlocked and can stop
with the oscillator, so the loss of lock must not wait for a system clock
edge. The loss clears the two flops that take ``sys_locked`` into the system
clock and sets the power-on request asynchronously, which asserts
``sys_rst`` at once. When the clock returns, ``sys_rst`` stays asserted
until 256 cycles after the lock has passed the two flops, as at power-on.
The sequencer, ``ref_pll_reset`` and the core and lane requests take
``sys_rst`` on the first edges, so they follow whether the clock stopped or
ran on. Only the first of the two flops can change on the first edge after
the lock returns, so the asynchronous release has no recovery time to meet.

The event FIFO's two sides see only their own resets. A reset of the read
side moves its read pointer to the last published commit, dropping every
committed entry not yet read, and returns the new pointer through the read
pointer's holding register and toggle. The write side keeps its open record
until the core reset reaches it.

Registers on the sending side of a crossing that has no reset of its own
start from their configuration value as well as being reset. The crossing
registers of the receive FIFO, the register bridge and the event FIFO's read
pointer take ``mac_rx.out_valid``, ``sys_regs.bridge_valid`` and
``event_fifo.read_ptr`` from the first clock edge, before the synchronous
reset has reached them. On the device every flip-flop starts at zero, but a
four-state simulation without the initial values carries an unknown through
those crossings to the RGMII, MDIO and command pins (``make xprop-top``).

The command frames and the decoder feedback cross from the core into the
lane clocks, which the core reset does not reach. Their toggles and the
holding registers they announce (``cmd_encoder.scrambled`` and
``frame_toggle``, ``lane_handover.lane_fb_*``) are therefore never reset.
They start from their configuration value, and the core reset only stops
them, so it never makes a toggle edge or changes a value still to be
sampled. The command encoders' slot counts are cleared by the configuration
reset only, so a core reset also never shortens the time a payload holds.

The probe interval register and its timer in ``core_regs`` are reset by the
configuration reset only (``slot_rst`` of ``core_top``), like the lanes'
slot decisions, so a core reset leaves the lanes' probe cadence running.

Crossings
---------

Every crossing is treated as asynchronous, including those between clocks of
the reference PLL. Each uses one of four patterns:

* a two-flop synchronizer on a level or a toggle;
* a holding register launched with its toggle and captured two or more
  destination cycles after the toggle changes, so it only has to settle
  within a bound on its routed delay;
* a block RAM written before its pointer is published through a holding
  register and toggle;
* a distributed RAM written before its toggle and read a bounded time after
  it, and not written again until well after the last read.

=========================  ===============  =====================  ===============
Crossing                   From, to         Synchronizer           Routed delay
                                                                   bound
=========================  ===============  =====================  ===============
lane frame toggle          lane, core       two flops              none
lane frame bank, first,    lane, core       holding register       45 ns
damaged flags
lane frame store           lane, core       distributed RAM,       100 ns
                                            written before the
                                            toggle, read from the
                                            release on
decoder feedback toggle    core, lane       two flops              none
decoder feedback bits      core, lane       holding register       20 ns
lane locked, lane status   lane, core       two flops, quasi-      none
                                            static, lock losses
                                            Gray coded
lane enable                core, lane       two flops              none
probe toggle               core, lane       two flops and an edge  none
                                            flop, flips at most
                                            once a frame
command frame toggle       core, lane       two flops              none
command frame              core, lane       the encoder's 52       58 ns
                                            scrambler flops,
                                            sampled at the frame
                                            boundary
event FIFO commit          core, system     holding register and   8 ns
                                            toggle
event FIFO read pointer    system, core     holding register and   12.5 ns
                                            toggle
event FIFO contents        core, system     block RAM, written     none
                                            before the commit
register bridge request    system, core     holding register and   12.5 ns
                                            toggle
register bridge answer     core, system     holding register and   8 ns
                                            toggle
core reset to the bridge   core, system     two flops              none
receive FIFO commit and    receive, system  holding register and   8 ns
read pointers                               toggle
receive event toggles      receive, system  two flops              none
status levels              any, system      two flops              none
reference heartbeat        reference,       three flops, edge      none
                           system           count
PLL lock                   PLL, system      two flops              none
system PLL lock to the     PLL, system      two flops, cleared     none
power-on reset                              with the power-on
                                            request set
                                            asynchronously on the
                                            loss
reset requests             system, every    asynchronous assert,   none
                           domain           three-flop release
LED sources                core, system     two flops              none
=========================  ===============  =====================  ===============

The command frame bound is seven lane cycles. The serializer sees the toggle
two lane cycles after it flips and samples the frame at the next frame
boundary, which the guard keeps at least five lane cycles later. The payload
is taken from scrambler flops that change a core cycle before the toggle,
which adds 12.5 ns to that. The next frame comes at least 37 ns after the
sample. The command path testbench restarts the encoder's slots at 60 lane phases and
measures at least 74 ns between a change of the frame and its sample, and
46 ns from the sample to the next change.

The probe toggle flips at the end of each probe interval, so it holds for
at least one frame (250 ns, 30 lane cycles). Each receiver takes it through
a two-flop synchronizer and a third flop for the edge, and every change
leaves one probe due. No multi-bit value crosses, so no routed delay bound
is needed, and a change seen a lane cycle late moves one probe by a lane
cycle.

The lane frame store bound is the shortest time from the last write of a
frame to the decoder's first read of it. The toggle flips on the edge of
that write, and the decoder reads the first codeword at least eight core
cycles (100 ns) after the first synchronizer flop has sampled the toggle,
which covers the synchronizer, a release latency of at least five cycles and
the engine's issue. The bank is written again no earlier than 97 lane cycles
(808 ns) after the toggle, while the decoder reads the last codeword at most
450 ns after it. A good frame held back by the hand-over's release spacing
still leaves within 16 core cycles of its arrival, so that figure holds. A
flagged frame can leave up to 20 cycles after its arrival, and its word is
marked whatever the decoder reads. The holding register bound is the 33.3 ns that
``frame_bank``, ``frame_first`` and ``frame_damaged`` lead the toggle, plus
one 12.5 ns core cycle.

The lane frame and feedback bounds come from ``lane_handover``, the FIFO and
bridge bounds from ``event_fifo``, ``reg_bridge`` and ``rx_fifo``, each of
which lists its own crossings in its header.

nextpnr does not time these paths against the bounds, because its
``set_false_path`` has no effect and the bounds are not clock periods. It
does print the largest routed delay between every pair of clocks, and
``flow/pnr_report.py`` sets each pair against the smallest bound of its
crossings. That figure also covers the two-flop synchronizer paths of the
pair, so a pair above its bound fails the run and has to be examined path by
path, while a pair below it is bounded for every crossing it carries.

``sys_clk_90`` clocks only the RGMII transmit clock cells, which have no
reset, so no path runs from ``sys_clk`` into it except through the PLL.

Timing analysis
---------------

nextpnr 0.11 checks setup and hold on every register-to-register path after
routing, and the release runs give it no option that lets timing fail, so a
seed that misses either fails ``make pnr``. It still writes its log, timing
report and configuration, and ``flow/pnr_report.py`` makes the run record
from them. Hold is reported in a section headed ``Hold/min time violations``
that appears only when there is a violation. The report script parses that
section, or confirms its absence in the timing report printed after routing,
and fails on a violation, on a line it cannot parse and on a log without that
report. ``check-pnr-hold`` routes a small design with four real hold
violations and the same design without them to show both outcomes.

The hold analysis includes the delay of clocks routed through fabric, but
nextpnr's ECP5 model gives the primary and edge clock trees zero delay, and
only the hop from a PLL output or a pad to its clock buffer has one. The skew
of a global clock between two registers is therefore not in the figures. It times every I/O register port on the
register's CLK pin with a fixed 0.5 ns clock-to-output and 0.1 ns setup,
instead of the cell figures of the Trellis database. No register is clocked
by ECLK in that model, so the 240 MHz edge clocks have a derived 240 MHz
constraint but no timed path. The IDDRX2F and ODDRX2F fabric ports are timed
on the lane clocks, inside each lane clock's own Fmax. The transfer inside the
gearbox, from the edge clock to the lane clock, has a fixed phase set by the
start-up sequence, and the pad side of each lane is trained (see Lane inputs
below).

Because clock pins are not timing endpoints and an I/O register's output into
its pad is not timed at all, the timing report and its detailed net timings
contain no figure for the clock paths to the pads. ``flow/pnr_clock_delays.py``
runs inside nextpnr after routing and traces each I/O register's clock net by
net back to its PLL output or pad, with the routed sink delay that the timing
analyser uses. The report takes the forwarded and RGMII clock figures from it.

Forwarded clocks
----------------

Each hybrid tags its hits with the crossing counted on its forwarded clock, so
a hit seen on both sides in one crossing must get one tag on both. The skew
between the two forwarded clocks shifts every left hybrid's sampling point
against every right one. We allow the two sides 2.5 ns at the hybrids' clock
inputs, 10% of the 25 ns crossing (*assumed*, to be confirmed against the
hybrid's front-end timing).

================================================  =======  ==========================
Share of the left-right skew                      Bound    Source
================================================  =======  ==========================
Cables and board traces to the two sides          1.0 ns   *assumed*, length matched
Clock input delay spread of the hybrids           0.5 ns   *assumed*
Primary clock tree, left edge against right       0.4 ns   *assumed*, zero in
                                                           nextpnr's model
ODDRX1F and LVDS output cell, left against right  0.1 ns   *assumed*, the database's
                                                           spread is 4 ps and 2 ps
Routed skew in nextpnr's figures                  0.5 ns   checked on every run
Total                                             2.5 ns
================================================  =======  ==========================

``flow/pnr_report.py`` fails a run whose forwarded clocks do not both come
from the reference PLL's CLKOS2 or whose routed skew is above 0.5 ns. It lists
the routed delay from the PLL to each ODDRX1F and from the cell to its pad.
The cells add 0.74 ns (ODDRX1F clock to output) and 0.96 ns (LVDS output) on
each side (Trellis database, grade 8). The skew is fixed for the life of a
placement, so a site that measures it can also trim it out in the hybrids.

External interface budgets
--------------------------

Figures marked *assumed* are not backed by a data sheet of the part at the
other end or by a board measurement and must be confirmed before the image is
used. Cell figures come from the Trellis timing database for speed grade 8,
which nextpnr does not apply to the I/O cells.

Lane inputs
~~~~~~~~~~~

Each lane brings 480 Mb/s on LVDS, a unit interval of 2.08 ns, and is captured
by an IDDRX2F on the 240 MHz edge clock of its side. Each lane trains its own
DELAYF tap to the middle of the eye it measures, so the board skew, the edge
clock insertion delay and the pad delay drop out, and the budget is one of eye
width.

=================================  ========  ====================================
Item                               Value     Source
=================================  ========  ====================================
Unit interval                      2.08 ns
Hybrid output jitter and line ISI  0.62 ns   *assumed*, 0.3 unit interval peak to
                                             peak
IDDRX2F setup and hold to ECLK     0.38 ns   Trellis database (0.284 and 0.098)
Edge clock jitter from the PLL     0.20 ns   *assumed* peak to peak
DELAYF tap, twice for rounding     0.05 ns   *assumed* 25 ps a tap
Eye left for drift between probes  0.83 ns
=================================  ========  ====================================

The delay line has 128 taps, so it spans 3.2 ns (*assumed* tap), which is 1.5
unit intervals and lets every lane find a whole eye.

Command and forwarded clock outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each command pair leaves through an ODDRX2F at 480 Mb/s on the edge clock of
its side, and each forwarded clock through an ODDRX1F from the reference PLL's
40 MHz output. The 240 MHz and 40 MHz outputs come from one VCO, so the
command bit boundaries have a fixed phase to the forwarded clock after each
start, but the frame boundary takes one of the phases of the lane clock. The
hybrid is *assumed* to recover the bit phase and the frame itself, as the
concentrator does on its lanes, so no static setup or hold applies at the
hybrid. The concentrator's share of the command eye is its output jitter, the
PLL's output jitter (*assumed* under 0.2 ns peak to peak), which leaves more
than 1.8 ns of the 2.08 ns unit interval. The skew between the two forwarded
clocks is budgeted above.

RGMII transmit, both ports
~~~~~~~~~~~~~~~~~~~~~~~~~~

Data and control leave through ODDRX1F cells on ``sys_clk``, and TXC through
an ODDRX1F on ``sys_clk_90``, which the system PLL starts 2.0 ns later. TXC
therefore reaches the pins in the middle of each 4 ns nibble, which makes this
side the transmitter with the internal delay of RGMII v2.0. The PHY must not
add a transmit delay of its own (*assumed*, set by its strap pins or over
MDIO).

====================================  ========  ================================
Item                                  Value     Source
====================================  ========  ================================
TXC edge after the data change        2.0 ns    PLL setting
PLL output to output phase error      0.1 ns    *assumed*
Routed clock delay, TXC cell against  0.2 ns    bound, checked on every run
any data cell
Cell delay spread, TXC against TXD    0.03 ns   Trellis database (ODDRX1F
                                                0.739 to 0.743 ns, LVCMOS25
                                                output 1.736 to 1.766 ns)
Primary clock tree between the cells  0.3 ns    *assumed*, zero in nextpnr's
                                                model
Setup and hold at our pins            1.37 ns   2.0 - 0.1 - 0.2 - 0.03 - 0.3
Needed at the transmitter             1.2 ns    RGMII v2.0, TsetupT and TholdT
Margin                                0.17 ns
====================================  ========  ================================

RGMII receive, both ports
~~~~~~~~~~~~~~~~~~~~~~~~~

The PHY is *assumed* to delay its receive clock by 2 ns (RGMII-ID), so at our
pins the data is valid at least 1.0 ns before and after each RXC edge (RGMII
v2.0, TsetupR and TholdR, board skew included). RXC enters on a PCLK pin and
reaches the IDDRX1F cells through the primary clock tree. Each data pin passes
a DELAYG in SCLK_CENTERED mode, the device's own setting for a centred input
on a primary clock, meant to cancel the tree's insertion delay.

====================================  ========  ================================
Item                                  Value     Source
====================================  ========  ================================
Data valid window at the pins         2.0 ns    RGMII v2.0 with the PHY's delay,
                                                *assumed* PHY setting
IDDRX1F setup and hold                0.50 ns   Trellis database (0.305 and
                                                0.197)
Routed RXC delay, spread over the     0.2 ns    bound, checked on every run
port's five capture registers
Spare for the clock insertion delay   1.30 ns   *assumed*, neither value is in
against the DELAYG delay                        the database
====================================  ========  ================================

The receive side is the tighter one. Its margin rests on the SCLK_CENTERED
delay matching the clock insertion delay within 0.65 ns either way, which
neither nextpnr nor the database shows. The routed figures list the RXC delay
to every capture register, of which nextpnr's model holds only the hop from
the pad to the clock buffer.

PHY management
~~~~~~~~~~~~~~

One Clause 22 master drives ``phy_mdc`` at ``sys_clk`` / 64, a 512 ns period
with 256 ns high and low, against the 400 ns period and 160 ns high and low
that IEEE 802.3 Clause 22 allows at the least. Our MDIO bit changes on the
same register edge that takes MDC low, so the PHY sees the data 256 ns before
and after each rising edge, against 10 ns of setup and hold. On a read the PHY
drives each bit 0 to 300 ns after the rising MDC edge at its pin. We sample
MDIO through two flops, so the value taken is the pin 488 ns after our rising
edge and 24 ns before the next one. That leaves 188 ns of setup, less the
round trip through the pins and the board (*assumed* under 20 ns), and at
least 24 ns of hold, to which the round trip adds. ``phy_reset_n``,
``phy_int_n`` and the LEDs are static and synchronized where they are read.

Reference and oscillator
~~~~~~~~~~~~~~~~~~~~~~~~

The 40 MHz reference enters on LVDS at the dedicated input of the upper-left
PLL, whose phase detector runs at 40 MHz. The PLL passes the reference's
jitter below its loop bandwidth on to the lane, core and forwarded clocks.
The lanes track slow phase and the hybrids take their clock from the same
reference, so only jitter above the tracking rate costs eye. That jitter must
stay within the 0.2 ns peak to peak given to the PLL outputs in the lane and
command budgets (*assumed*). The heartbeat divider runs on the raw reference and is timed by
nextpnr as ``ref_clk`` at 40 MHz. ``REF_FREQ`` counts 5,000 heartbeat edges
in each 1 ms window, so it reads the reference to one part in 5,000.

The 25 MHz oscillator enters on LVCMOS25 at the dedicated input of the
upper-right PLL, which multiplies it to 125 MHz. Ethernet allows each end
100 ppm of frequency error, so the oscillator must be within 100 ppm over
temperature and life (*assumed* to be a 50 ppm part). Its jitter reaches TXC
and the transmit data alike and so cancels in the transmit budget, except for
the PLL's own output jitter, which the 0.1 ns phase error above covers.
