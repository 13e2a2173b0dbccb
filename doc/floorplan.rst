Floorplan
=========

The floorplan keeps the lane receivers beside their pads, spreads the
fragment buffers over all four block RAM rows and holds the event FIFO in
one box under the system side. The LFE5U-85F has a grid of 127 by 96 tiles,
with the left I/O banks (6 and 7) in column 0 and the right ones (2 and 3)
in column 126. Lanes 0 to 6 and 14 to 20 have their pads in rows 14 to 32 of
their edge, lanes 7 to 13 and 21 to 27 in rows 53 to 71, and each group has
one command output beside it (rows 35 and 74). The 208 block RAMs sit in
four rows (Y 22, 46, 70 and 82), 52 to a row, spread from column 2 to
column 124.

``flow/floorplan.py`` runs in nextpnr before placement and creates these
regions:

==========================  ============  ========  ============================================
Region                      Columns       Rows      Contents
==========================  ============  ========  ============================================
``left_low``                1 to 35       4 to 44   receivers of lanes 0 to 6, command output 0
``left_high``               1 to 35       45 to 84  receivers of lanes 7 to 13, command output 1
``right_low``               91 to 125     4 to 44   receivers of lanes 14 to 20, command output 2
``right_high``              91 to 125     45 to 84  receivers of lanes 21 to 27, command output 3
``band_left_R``             1 to 62       R-5, R+5  buffers and merger group of the left lanes of row R
``band_right_R``            64 to 125     R-5, R+5  buffers and merger group of the right lanes of row R
``half_left``               1 to 62       1 to 94   rest of the merger's side stage of lanes 0 to 13
``half_right``              64 to 125     1 to 94   rest of the merger's side stage of lanes 14 to 27
``engine_left``             1 to 62       65 to 87  block RAMs of the left splitter engine
``engine_right``            64 to 125     65 to 87  block RAMs of the right splitter engine
``events``                  31 to 95      14 to 75  event FIFO, both clock sides
``system``                  31 to 95      1 to 21   logic cells of the system side but the
                                                    event FIFO, with the clock monitor, the
                                                    system reset and both RGMII ports
==========================  ============  ========  ============================================

The lane boxes are 35 columns deep and overlap the event FIFO's and the
system side's boxes by five columns. With boxes of 30 columns the static
placer's strict legaliser never finished on many seeds: on the netlist of
``7a728a8`` it stalled on all four seeds, with 35 columns all four
legalised, and 40 columns legalised as well but left router2 unable to
converge on three seeds of four, because the deeper right boxes crowd the
bands and the splitter engine's rows. With only the pad boxes as regions
seed 2 still stalled, and with no region at all it legalised, so the pad
boxes' density is what stops the legaliser
(``runs/pnr-12-boxes-and-ram-registers.md``). Each box also holds the copy
of its side's lane reset that drives its receivers.

The lanes of a side go to the bands by the merger's tree groups, in lane
order: lanes 0 to 3 to row 22, 4 to 7 to row 46, 8 to 11 to row 70 and 12
and 13 to row 82, and the same for lanes 14 to 27 on the right. A band
holds the buffers of two or four lanes with their group of the merger's
side stage (``g_group[k]``), so each lane's head tag, watermark and front
word end in its own band and only the group's results travel on. Row 82
takes the smallest group because the splitter engines' block RAMs share it
and row 70. The event FIFO's box reaches down to row 75: rows 22 and 46
keep 40 sites after their bands, exactly the event FIFO's 32 and the system
side's 8 RAMs, so the FIFO may also use row 70.

Up to ``22aa27f`` the groups went to rows 46, 70, 82 and 22. Three of the
RAM rows lie beside the upper pad boxes (rows 45 to 84), so those rows then
held the buffers of twelve lanes a side, the receivers of seven and the
engine RAMs, while the lower pad box shared its rows with two lanes'
buffers. router2's overuse settled there and rose again on every seed and
every router setting tried (``runs/pnr-09-router-and-floorplan.md``). In
lane order each RAM row beside the upper pad boxes carries one fewer lane
group, and the design routed on seeds 2 and 3 in the trial
(``runs/pnr-10-routed.md``).

The system side's pins sit in the top banks 0 and 1, in row 0 between
columns 45 and 94. The ``system`` box takes the columns between the lane
boxes from the top edge down to row 21, just above block RAM row 22, and
overlaps the top of the event FIFO's box, so the FIFO's read side meets the
packetizer at the boundary. Only logic cells, flip-flops and LUT RAM write
ports are placed in it. The RGMII DDR cells are bound to their pins while
packing, and the system side's eight block RAMs are left to the placer.
With those RAMs also held in the box's part of row 22, where the event FIFO
and that row's lane buffers take RAMs too, the static placer's strict
legaliser had not finished after 20 minutes on seed 4.

Boxing the receivers beside their pads raised the lane clock estimates from
56 to 91 MHz to 98 to 135 MHz (``runs/pnr-05-floorplan.md``). Without the
bands, the buffers crowded the two RAM rows nearest the merger, at the
bottom of the die, and most of router2's overuse sat there. With the bands
and the side stages in their halves, router2 still turned back up at 1,807
overused wires, with the side stages' input registers and word selects at
the top of the congestion report. Moving each tree group into its band
routed the design (``runs/pnr-06-routed.md``). The event FIFO's
32 RAMs otherwise spread over the width of the die (columns 4 to 118), with
the system clock's placement estimate at 76 MHz. With the box the estimate
was 79 to 97 MHz in the trials, and the routed system clock reaches 79.7
MHz, limited by the responder's register writes and not by the FIFO. The
merger's side stages are kept in their halves so that each side's wide
lane buses end in its own half and only lane flags and a few registered
buses reach the central merger. The cost is the core clock: the candidate
and the rejoin operand now reach all four bands of both halves in one
cycle, and that path limits the core clock after routing.

Each splitter engine reads its port, field, status and fragment rows from
14 block RAMs. With 193 of the 208 RAMs in use the placer put them on
whatever sites were left, all over the die, and their read buses made the
most congested spot. The ``engine`` regions keep them in rows 70 and 82 of
their half, where the bands leave 28 sites, and the engine's logic follows
them. This lowered router2's lowest congestion by about a third in trials
(``runs/pnr-08-legaliser-and-routability.md``).

The release netlist (``65bcf45``) places and routes with this floorplan on
all four seeds (``runs/release-06.md``). On the netlist of ``7331b3b``, with
boxes 30 columns deep, two variants were tried
(``runs/pnr-11-closure-trials.md``). Bands of 13 rows gave a better core
clock (78.7 MHz on seed 1), and the system side's block RAMs kept in rows
22 and 46 removed the system clock's RAM paths (118.3 MHz on seed 4), but
each routed on fewer of seeds 1 to 4, so neither is committed. The RAM
paths have since gone with the RAMs' output registers.

The splitter engines' logic, the hand-overs, decoder pairs, central merger,
counters and registers are left to the placer. With the splitter engines,
hand-overs and decoder pairs also kept in their halves, the static placer's
refinement had not finished after 20 minutes, and narrower boxes for those
units beside the pads kept its strict legaliser busy for more than 25
minutes.

The script matches cells by their hierarchical names. Yosys names most
cells after the nets they drive, so nearly every cell of a lane carries the
lane's prefix. Cells that Yosys names anonymously are not constrained and
follow their neighbours. Some LUTs are named after a net they read
instead, so a LUT of a splitter engine can carry a buffer's name.

nextpnr places some cells only together, as one cluster: a LUT with the
flip-flop it feeds through ``DI``, the two LUTs of a wide function (``F1``,
``FXA``, ``FXB``), a carry chain (``FCI``) and a LUT RAM's write port with
its read LUTs (``WD``, ``WAD``). A cluster whose cells
carry rules of two regions is left to the placer whole. In the netlist
that registers the lock LED's source in the core (synthesis
``040cb44e5b4d``) one wide function of a splitter engine joined a LUT named
after lane 14's buffer with one named after lane 20's, rules of the bands
of rows 22 and 46, which have no tile in common. Such a cluster fits
nowhere, and the static placer's strict legaliser then searched without
end: on nine seeds of that netlist it had not finished after 19 minutes
(``runs/release-10.md``). With the script that leaves such clusters to
the placer, the same netlist legalised on seed 2 within minutes
(``runs/pnr-18-clusters-and-congestion.md``). ``check-floorplan`` runs the
script on a small stand-in netlist with a cluster across two bands, one
across a lane box and a band, and pairs that keep their region, and it
catches a copy that keeps the rules inside clusters and one that takes a
LUT RAM's clock for a cluster link.

Block RAM output registers
--------------------------

Yosys maps every inferred RAM to a DP16KD without its output register, and
such a RAM's data leaves 4.26 ns after the clock, which with the hop to the
register behind it took most of a system clock cycle wherever the RAM was
placed away from its logic. With ``REGMODE`` set to ``OUTREG`` the data
leaves 0.72 ns after the clock. After synthesis, ``flow/bram_outreg.py``
therefore moves the fabric register that the RTL puts behind a read port
into the RAM itself, when every output bit in use drives exactly one
flip-flop on the port's clock and nothing else, with no set or reset and
one enable for all of them, which then drives ``OCE``. The cycle behaviour
does not change. Ports of 36 bits are left alone. ``bram_outreg.log`` in
the synthesis folder lists every port it converted or kept, with the
reason. ``check-bram-outreg`` runs a small design before and after the step
under the same random stimulus and compares the traces, and a copy of the
step that ignores the register's clock is caught. The netlist smoke test
makes its own synthesis, which keeps the nets its probes reach, and runs
the same step on it, with the output register in its block RAM model.
