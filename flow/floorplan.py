# Floorplan regions, run by nextpnr before placement
import re

# LFE5U-85F tile grid. Its four block RAM rows (Y 22, 46, 70 and 82) span
# X 2 to 124 with 52 RAMs each.
WIDTH = 127
HEIGHT = 96
MIDDLE = 63
RAM_ROWS = (22, 46, 70, 82)

# Each group of seven lanes has its pads in rows 14 to 32 or 53 to 71 of its
# edge, with one command output beside them (rows 35 and 74). The group's
# receivers and its command serializer are kept in a box 35 columns deep
# beside those rows, so the lane clock paths from the I/O cells stay short.
# With boxes 30 columns deep the static placer's strict legaliser ran
# without end on most seeds (all four of one netlist), and at 40 columns
# router2 did not converge on three seeds of four.
DEPTH = 35
REGIONS = {
    "left_low": (1, 4, DEPTH, 44),
    "left_high": (1, 45, DEPTH, 84),
    "right_low": (WIDTH - 1 - DEPTH, 4, WIDTH - 2, 44),
    "right_high": (WIDTH - 1 - DEPTH, 45, WIDTH - 2, 84),
    "half_left": (1, 1, MIDDLE - 1, HEIGHT - 2),
    "half_right": (MIDDLE + 1, 1, WIDTH - 2, HEIGHT - 2),
}

# The event FIFO's and the system side's boxes keep the columns between
# boxes of 30 columns, so they overlap the lane boxes by five columns.
INNER = 30
REGIONS["events"] = (INNER + 1, 14, WIDTH - 2 - INNER, 75)

# The event FIFO's box reaches down to the third block RAM row, because the
# bands of the first two rows leave its 32 block RAMs too few sites there.
#
# The system side's pins sit in the top banks (0 and 1), columns 45 to 94 of
# row 0. Its logic is kept in the columns between the lane boxes from the top
# edge down to the first block RAM row. The box overlaps the top of the event
# FIFO's box, so the FIFO's read side meets the packetizer at the boundary.
REGIONS["system"] = (INNER + 1, 1, WIDTH - 2 - INNER, RAM_ROWS[0] - 1)

# Each group of four lanes of a side (lanes 12 and 13 make the last) lives
# in a band of 11 rows around one block RAM row of its half: the lanes'
# fragment buffers and their group of the merger's side stage. The buffers
# then use all four rows instead of crowding the two nearest the merger, and
# each lane's head tag and front word end in its own band. The groups take
# the rows in lane order, so the two-lane group and the splitter engine's
# block RAMs share the last row. Three of the four rows lie beside the upper
# pad boxes; with the four-lane groups in rows 46, 70 and 82 those rows held
# twelve lanes' buffers, seven receivers and the engine RAMs, and router2
# turned back up there on every seed (runs/pnr-09-router-and-floorplan.md).
BAND_OF_GROUP = (22, 46, 70, 82)
for row in RAM_ROWS:
    REGIONS["band_left_%d" % row] = (1, row - 5, MIDDLE - 1, row + 5)
    REGIONS["band_right_%d" % row] = (MIDDLE + 1, row - 5, WIDTH - 2, row + 5)

# Each side's splitter engine reads its port, field, status and fragment
# rows from 14 block RAMs. Left to the placer they scatter over every row,
# and their wide read buses made the most congested spot of the design, so
# they are kept in the two lower block RAM rows of their half, next to the
# engine's logic.
REGIONS["engine_left"] = (1, RAM_ROWS[2] - 5, MIDDLE - 1, RAM_ROWS[3] + 5)
REGIONS["engine_right"] = (MIDDLE + 1, RAM_ROWS[2] - 5, WIDTH - 2, RAM_ROWS[3] + 5)

for name, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)


def side(lane):
    return "left" if lane < 14 else "right"


def lane_group(lane):
    return side(lane) + ("_low" if lane % 14 < 7 else "_high")


def command_group(output):
    return ("left" if output < 2 else "right") + ("_low" if output % 2 == 0 else "_high")


def lane_band(lane):
    return "band_%s_%d" % (side(lane), BAND_OF_GROUP[lane % 14 // 4])


def group_band(side_index, group):
    return lane_band(14 * side_index + 4 * group)


# Cells by hierarchical name. Each copy of a side's lane reset goes to the
# box of the seven receivers and the command output that it drives. The
# event FIFO is kept in one box under the system side, because its 32 block
# RAMs otherwise spread over the whole die, and its reset copy goes with it. Each tree group of the merger's side
# stages goes to its lanes' band, and the rest of a stage stays in its half.
# The rest of the system side goes to the system box. The splitters,
# hand-overs, decoders, central merger and core registers are left to the
# placer, and so are the clock monitor, the reset sequencer and the RGMII
# ports' fabric flops: with those in the system box as well, the static
# placer's refinement made no progress for 25 minutes on seed 4.
RULES = [
    (re.compile(r"^core\.g_side\[(\d+)\]\.splitter\.(?:g_port\[\d+\]\.(?:field|status|word)|fragment)_ram\."),
     lambda s: "engine_" + side(14 * s)),
    (re.compile(r"^sequencer\.left_sync\.g_copy\[(\d)\]\."), lambda k: command_group(k)),
    (re.compile(r"^sequencer\.right_sync\.g_copy\[(\d)\]\."), lambda k: command_group(2 + k)),
    (re.compile(r"^g_lane\[(\d+)\]\.receiver\."), lane_group),
    (re.compile(r"^g_cmd\[(\d+)\]\."), command_group),
    (re.compile(r"^core\.g_lane\[(\d+)\]\.buffer\."), lane_band),
    (re.compile(r"^core\.merge\.g_side\[(\d+)\]\.lanes\.g_group\[(\d+)\]\."), group_band),
    (re.compile(r"^core\.merge\.g_side\[(\d+)\]\."), lambda s: "half_" + side(14 * s)),
    (re.compile(r"^system\.events(?:\.|_rst)()"), lambda _: "events"),
    (re.compile(r"^system\.()"), lambda _: "system"),
]

# Only the logic cells of the system side take its box. Its eight block RAMs
# are left to the placer: with them held in the box's part of row 22, where
# the event FIFO and that row's lane buffers also take RAMs, the static
# placer's strict legaliser had not finished after 20 minutes on seed 4.
SYSTEM_CELLS = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")

# Cells that nextpnr places as one cluster must share one region. The packer
# joins a LUT to the flip-flop it feeds through DI, two LUTs into a wide
# function through F1, FXA and FXB, a carry chain through FCI, and a
# distributed RAM's write port to its read LUTs through WD and WAD (their
# WRE and WCK come from general nets, which join nothing). The rules above
# go by name, and Yosys names some LUTs after an input
# net, so a LUT of the splitter engine can carry a buffer's name. Two such
# LUTs of different lanes' bands in one wide function made a cluster that
# fits in no region, and the static placer's strict legaliser then searched
# without end. Every cluster whose cells the rules would put in more than
# one region is left to the placer whole.
CLUSTER_PORTS = ("DI", "F1", "FXA", "FXB", "FCI", "WD", "WAD0", "WAD1", "WAD2", "WAD3")


def region_of_cell(cell_name, cell_type):
    for pattern, region in RULES:
        match = pattern.match(cell_name)
        if match:
            name = region(*(int(group or 0) for group in match.groups()))
            if name == "system" and cell_type not in SYSTEM_CELLS:
                return None
            return name
    return None


def cluster_links(cells):
    """Pairs of cell names joined by a dedicated path, from (name, cell) pairs."""
    for cell_name, cell in cells:
        for entry in cell.ports:
            if str(entry.first) not in CLUSTER_PORTS:
                continue
            net = entry.second.net
            if net is None or net.driver.cell is None:
                continue
            yield cell_name, str(net.driver.cell.name)


def assign_regions(cells):
    """Region of every constrained cell, and the cells released from a rule."""
    # nextpnr's cell map iterator cannot be iterated again, which a list
    # comprehension does, so the cells are copied in a plain loop
    listed = []
    for name, cell in cells:
        listed.append((str(name), cell))
    cells = listed
    wanted = {}
    for cell_name, cell in cells:
        name = region_of_cell(cell_name, str(cell.type))
        if name is not None:
            wanted[cell_name] = name
    parent = {}

    def root(cell_name):
        parent.setdefault(cell_name, cell_name)
        while parent[cell_name] != cell_name:
            parent[cell_name] = parent[parent[cell_name]]
            cell_name = parent[cell_name]
        return cell_name

    for a, b in cluster_links(cells):
        parent[root(a)] = root(b)
    regions_of_cluster = {}
    for cell_name, name in wanted.items():
        if cell_name in parent:
            regions_of_cluster.setdefault(root(cell_name), set()).add(name)
    released = [cell_name for cell_name in wanted
                if cell_name in parent and len(regions_of_cluster[root(cell_name)]) > 1]
    for cell_name in released:
        del wanted[cell_name]
    return wanted, released


wanted, released = assign_regions(ctx.cells)
placed = {name: 0 for name in REGIONS}
for cell_name, name in sorted(wanted.items()):
    ctx.constrainCellToRegion(cell_name, name)
    placed[name] += 1

print("floorplan: " + ", ".join("%s %d cells" % item for item in sorted(placed.items()) if item[1]) +
      "; %d cells of clusters across regions left to the placer" % len(released))
for cell_name in sorted(released):
    print("floorplan: left to the placer: " + cell_name)
