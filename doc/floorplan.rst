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
``left_low``                1 to 30       4 to 44   receivers of lanes 0 to 6, command output 0
``left_high``               1 to 30       45 to 84  receivers of lanes 7 to 13, command output 1
``right_low``               96 to 125     4 to 44   receivers of lanes 14 to 20, command output 2
``right_high``              96 to 125     45 to 84  receivers of lanes 21 to 27, command output 3
``band_left_R``             1 to 62       R-5, R+5  fragment buffers of the left lanes of row R
``band_right_R``            64 to 125     R-5, R+5  fragment buffers of the right lanes of row R
``half_left``               1 to 62       1 to 94   the merger's side stage of lanes 0 to 13
``half_right``              64 to 125     1 to 94   the merger's side stage of lanes 14 to 27
``events``                  31 to 95      14 to 50  event FIFO, both clock sides
==========================  ============  ========  ============================================

Each side's lanes take the RAM rows in order: lanes 0 to 2 row 22, 3 to 6
row 46, 7 to 10 row 70 and 11 to 13 row 82, and the same for lanes 14 to 27
on the right. A band holds the buffer's RAMs and logic of three or four
lanes.

Boxing the receivers beside their pads raised the lane clock estimates from
56 to 91 MHz to 98 to 135 MHz (``runs/pnr-05-floorplan.md``). Without the
bands, the buffers crowded the two RAM rows nearest the merger, at the
bottom of the die, and most of router2's overuse sat there. The event FIFO's
32 RAMs otherwise spread over the width of the die (columns 4 to 118), with
the system clock's placement estimate at 76 MHz. With the box the estimate
was 84 to 97 MHz in four trials, still short of 125 MHz. The
merger's side stages are kept in their halves so that each side's wide
lane buses end in its own half and only lane flags and a few registered
buses reach the central merger.

The splitter engines, hand-overs, decoder pairs, central merger, counters
and registers are left to the placer. With the splitter engines,
hand-overs and decoder pairs also kept in their halves, the static placer's
refinement had not finished after 20 minutes, and narrower boxes for those
units beside the pads kept its strict legaliser busy for more than 25
minutes.

The script matches cells by their hierarchical names. Yosys names most
cells after the nets they drive, so nearly every cell of a lane carries the
lane's prefix. Cells that Yosys names anonymously are not constrained and
follow their neighbours.
