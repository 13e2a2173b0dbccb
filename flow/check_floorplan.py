#!/usr/bin/env python3
"""Check of flow/floorplan.py without nextpnr.

floorplan.py runs inside nextpnr with the packed netlist as `ctx`. Here it
runs against a small stand-in netlist that has the shapes the packer makes:
a LUT feeding a flip-flop through DI, two LUTs joined into a wide function
through F1, and cells that the name rules put in different regions.

    check_floorplan.py [--floorplan FILE]

Fails unless every cluster ends up in at most one region, the clusters that
span two regions are left to the placer whole, and the other cells keep
their rule's region.
"""
import argparse
import sys


class Name:
    def __init__(self, name):
        self.name = name

    def __str__(self):
        return self.name


class Cell:
    def __init__(self, name, cell_type):
        self.name = Name(name)
        self.type = cell_type
        self.ports = []


class Driver:
    def __init__(self, cell):
        self.cell = cell


class Net:
    def __init__(self, driver):
        self.driver = Driver(driver)


class Port:
    def __init__(self, net):
        self.net = net


class Entry:
    def __init__(self, first, second):
        self.first = first
        self.second = second


class Context:
    def __init__(self):
        self.cell_map = {}
        self.regions = {}
        self.constrained = {}

    @property
    def cells(self):
        return list(self.cell_map.items())

    def add(self, name, cell_type="TRELLIS_COMB"):
        self.cell_map[name] = Cell(name, cell_type)
        return self.cell_map[name]

    def link(self, sink, port, driver):
        self.cell_map[sink].ports.append(Entry(port, Port(Net(self.cell_map[driver]))))

    def createRectangularRegion(self, name, x0, y0, x1, y1):
        self.regions[name] = (x0, y0, x1, y1)

    def constrainCellToRegion(self, cell, region):
        if region not in self.regions:
            raise SystemExit("constrained to unknown region " + region)
        if cell in self.constrained:
            raise SystemExit("constrained twice: " + cell)
        self.constrained[cell] = region


def netlist():
    ctx = Context()
    # A wide function of two LUTs that the rules put in the bands of lanes
    # 14 and 20 (rows 22 and 46 of the right half): to be left whole.
    ctx.add("core.g_lane[14].buffer.head_counted_LUT4_B")
    ctx.add("core.g_lane[20].buffer.head_counted_LUT4_B_Z_PFUMX_Z_ALUT_LUT4_Z")
    ctx.link("core.g_lane[14].buffer.head_counted_LUT4_B", "F1",
             "core.g_lane[20].buffer.head_counted_LUT4_B_Z_PFUMX_Z_ALUT_LUT4_Z")
    # A flip-flop of lane 2's receiver fed through DI by a LUT that carries
    # lane 2's buffer name: lane box and band overlap, but they are two
    # regions, so the pair is left whole as well.
    ctx.add("g_lane[2].receiver.state_TRELLIS_FF_Q", "TRELLIS_FF")
    ctx.add("core.g_lane[2].buffer.level_LUT4_Z")
    ctx.link("g_lane[2].receiver.state_TRELLIS_FF_Q", "DI", "core.g_lane[2].buffer.level_LUT4_Z")
    # A pair inside one lane box keeps its box.
    ctx.add("g_lane[3].receiver.count_TRELLIS_FF_Q", "TRELLIS_FF")
    ctx.add("g_lane[3].receiver.count_LUT4_Z")
    ctx.link("g_lane[3].receiver.count_TRELLIS_FF_Q", "DI", "g_lane[3].receiver.count_LUT4_Z")
    # A constrained LUT feeding an unconstrained flip-flop keeps its band.
    ctx.add("core.merge.side_q_TRELLIS_FF_Q", "TRELLIS_FF")
    ctx.add("core.g_lane[5].buffer.front_LUT4_Z")
    ctx.link("core.merge.side_q_TRELLIS_FF_Q", "DI", "core.g_lane[5].buffer.front_LUT4_Z")
    # A link through a general input joins no cluster.
    ctx.add("system.mac.crc_TRELLIS_FF_Q", "TRELLIS_FF")
    ctx.add("core.g_lane[27].buffer.tag_LUT4_Z")
    ctx.link("system.mac.crc_TRELLIS_FF_Q", "M", "core.g_lane[27].buffer.tag_LUT4_Z")
    # LUT RAMs of two lanes on one clock: the write port joins its read
    # LUT, the clock joins nothing.
    ctx.add("lane_clk_buffer", "DCCA")
    for lane, box in ((0, "left_low"), (14, "right_low")):
        ram = "g_lane[%d].receiver.store.0.0" % lane
        ctx.add(ram + "$RAMW_SLICE", "TRELLIS_RAMW")
        ctx.add(ram + "$DPRAM_COMB0")
        ctx.link(ram + "$DPRAM_COMB0", "WD", ram + "$RAMW_SLICE")
        ctx.link(ram + "$DPRAM_COMB0", "WCK", "lane_clk_buffer")
        EXPECTED[ram + "$RAMW_SLICE"] = box
        EXPECTED[ram + "$DPRAM_COMB0"] = box
    # The system box takes only logic cells.
    ctx.add("system.tx.ram", "DP16KD")
    return ctx


EXPECTED = {
    "core.g_lane[14].buffer.head_counted_LUT4_B": None,
    "core.g_lane[20].buffer.head_counted_LUT4_B_Z_PFUMX_Z_ALUT_LUT4_Z": None,
    "g_lane[2].receiver.state_TRELLIS_FF_Q": None,
    "core.g_lane[2].buffer.level_LUT4_Z": None,
    "g_lane[3].receiver.count_TRELLIS_FF_Q": "left_low",
    "g_lane[3].receiver.count_LUT4_Z": "left_low",
    "core.merge.side_q_TRELLIS_FF_Q": None,
    "core.g_lane[5].buffer.front_LUT4_Z": "band_left_46",
    "system.mac.crc_TRELLIS_FF_Q": "system",
    "core.g_lane[27].buffer.tag_LUT4_Z": "band_right_82",
    "system.tx.ram": None,
    "lane_clk_buffer": None,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", default="flow/floorplan.py")
    args = parser.parse_args()
    ctx = netlist()
    scope = {"ctx": ctx, "__name__": "floorplan"}
    exec(compile(open(args.floorplan).read(), args.floorplan, "exec"), scope)
    failures = []
    for cell, region in EXPECTED.items():
        got = ctx.constrained.get(cell)
        if got != region:
            failures.append("%s: region %s, expected %s" % (cell, got, region))
    for cell in ctx.constrained:
        if cell not in EXPECTED:
            failures.append("%s: constrained but not in the case" % cell)
    for line in failures:
        print("floorplan check: " + line)
    if failures:
        print("floorplan check: FAILED, %d cells" % len(failures))
        return 1
    print("floorplan check: %d cells as expected, clusters across regions left to the placer"
          % len(EXPECTED))
    return 0


if __name__ == "__main__":
    sys.exit(main())
