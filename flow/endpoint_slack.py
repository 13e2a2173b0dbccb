#!/usr/bin/env python3
"""Setup slack of every register endpoint from a routed design's net delays.

nextpnr prints only the worst path of each clock. This walks the routed
sink delays that flow/pnr_net_delays.py writes after routing, adds the
cell delays of the speed 8 grade as nextpnr reports them, and lists every
endpoint of each clock that misses its period or comes within a margin of
it, grouped by unit. Paths through I/O registers, the PLLs and the clock
trees are not timed here.
"""

import argparse
import collections
import json
import re
import sys

# Clock nets and periods in ns
PERIODS = {
    "lane_clk_left": 1000 / 120.02,
    "lane_clk_right": 1000 / 120.02,
    "core_clk": 12.5,
    "sys_clk": 8.0,
    "rgmii0_rxc": 8.0,
    "rgmii1_rxc": 8.0,
}

# Cell delays in ns, as nextpnr's critical path reports give them
CLOCK_TO_Q = 0.395
RAM_CLOCK_TO_OUT = {"NOREG": 4.263, "OUTREG": 0.718}
DISTRIBUTED_RAM_READ = 1.0
ARCS = {
    ("A", "F"): 0.18, ("B", "F"): 0.18, ("C", "F"): 0.18, ("D", "F"): 0.18,
    ("A", "FCO"): 0.355, ("B", "FCO"): 0.355,
    ("A", "OFX"): 0.306, ("B", "OFX"): 0.306, ("C", "OFX"): 0.306, ("D", "OFX"): 0.306,
    ("M", "OFX"): 0.193, ("F1", "OFX"): 0.126, ("FXA", "OFX"): 0.126, ("FXB", "OFX"): 0.126,
    ("FCI", "F"): 0.31, ("FCI", "FCO"): 0.03,
}
SETUP = {"LSR": 0.287, "CEA": 0.256, "CEB": 0.256, "OCEA": 0.196, "OCEB": 0.196,
         "WEA": 0.129, "WEB": 0.129}
ADDRESS_SETUP = 0.174
FF_DATA_PORTS = ("DI", "M", "CE", "LSR")
KNOWN_TYPES = {"TRELLIS_FF", "TRELLIS_COMB", "TRELLIS_RAMW", "DP16KD"}


def clock_of(net):
    if net is None:
        return None
    for name in PERIODS:
        if re.search(r"(^|\$)%s(\$|$)" % re.escape(name), net) or net == name:
            return name
    return None


def setup_of(port):
    if port in SETUP:
        return SETUP[port]
    if re.match(r"AD[AB]\d+$", port):
        return ADDRESS_SETUP
    return 0.0


def ram_side(port):
    match = re.match(r"(AD|DI|CS)([AB])", port)
    return match.group(2) if match else port[-1]


def unit_of(cell):
    cell = re.sub(r"(_(TRELLIS|LUT4|CCU2C|PFUMX|L6MUX|DPR16|DP16KD)|\$).*", "", cell)
    cell = re.sub(r"\[\d+\]", "[]", cell)
    return ".".join(cell.split(".")[:5])


def load(path):
    with open(path) as handle:
        dump = json.load(handle)
    cells = dump["cells"]
    driver_of = {}
    inputs = collections.defaultdict(list)
    for entry in dump["nets"]:
        net, cell, port, sinks = entry
        if cell not in cells:
            raise ValueError("net %s driven by unknown cell %s" % (net, cell))
        for sink_cell, sink_port, delay in sinks:
            if not isinstance(delay, (int, float)) or delay < 0:
                raise ValueError("net %s: bad delay %r at %s.%s" % (net, delay, sink_cell, sink_port))
            driver_of[(sink_cell, sink_port)] = (net, (cell, port), float(delay))
            inputs[sink_cell].append(sink_port)
    return cells, driver_of, inputs


class Timing:
    def __init__(self, cells, driver_of, inputs):
        self.cells, self.driver_of, self.inputs = cells, driver_of, inputs
        self.arrival = {}

    def start(self, cell, port):
        entry = self.cells[cell]
        kind = entry["type"]
        if kind == "TRELLIS_FF" and port == "Q":
            return CLOCK_TO_Q, clock_of(entry.get("CLK"))
        if kind == "DP16KD" and port.startswith("DO"):
            side = port[2]
            return RAM_CLOCK_TO_OUT.get(entry.get("REGMODE_" + side), 4.263), clock_of(entry.get("CLK" + side))
        if kind == "TRELLIS_COMB" and port == "F" and "WCK" in entry:
            return DISTRIBUTED_RAM_READ, clock_of(entry["WCK"])
        return None

    def output(self, cell, port):
        # (time, clock, input port on the worst arc or None); a net that
        # loops back into its own cone is cut where the loop closes
        key = (cell, port)
        stack = [key]
        visiting = set()
        while stack:
            node = stack[-1]
            if node in self.arrival:
                stack.pop()
                continue
            c, p = node
            launch = self.start(c, p)
            best = (launch[0], launch[1], None) if launch else None
            if self.cells[c]["type"] != "TRELLIS_COMB":
                self.arrival[node] = best
                stack.pop()
                continue
            sources = [self.driver_of[(c, ip)][1] for ip in self.inputs[c]
                       if (ip, p) in ARCS and (c, ip) in self.driver_of]
            if node not in visiting:
                visiting.add(node)
                pending = [s for s in sources if s not in self.arrival and s not in visiting]
                if pending:
                    stack.extend(pending)
                    continue
            for ip in self.inputs[c]:
                if (ip, p) not in ARCS or (c, ip) not in self.driver_of:
                    continue
                net, source, delay = self.driver_of[(c, ip)]
                launched = self.arrival.get(source)
                if launched is None:
                    continue
                time = launched[0] + delay + ARCS[(ip, p)]
                if best is None or time > best[0]:
                    best = (time, launched[1], ip)
            self.arrival[node] = best
            stack.pop()
        return self.arrival[key]

    def at_input(self, cell, port):
        if (cell, port) not in self.driver_of:
            return None
        net, source, delay = self.driver_of[(cell, port)]
        launched = self.output(*source)
        if launched is None:
            return None
        return launched[0] + delay, launched[1]

    def path(self, cell, port):
        hops = []
        while (cell, port) in self.driver_of:
            net, source, delay = self.driver_of[(cell, port)]
            hops.append((net, delay))
            launched = self.arrival.get(source)
            if launched is None or launched[2] is None:
                hops.append(("%s.%s" % source, 0.0))
                break
            cell, port = source[0], launched[2]
        return hops[::-1]


def endpoints(timing):
    result = []
    for (cell, port) in list(timing.driver_of):
        entry = timing.cells[cell]
        kind = entry["type"]
        if kind == "TRELLIS_FF" and port in FF_DATA_PORTS:
            clock = clock_of(entry.get("CLK"))
        elif kind == "DP16KD" and not port.startswith(("CLK", "RST")):
            clock = clock_of(entry.get("CLK" + ram_side(port)))
        elif kind == "TRELLIS_COMB" and "WCK" in entry and port in ("WD", "WRE") or kind == "TRELLIS_RAMW":
            clock = clock_of(entry.get("WCK"))
        else:
            continue
        if clock is None:
            continue
        at = timing.at_input(cell, port)
        if at is None or at[1] != clock:
            continue
        result.append((at[0] + setup_of(port), clock, cell, port))
    return result


def nextpnr_worst(path):
    # worst path of each clock to itself in nextpnr's timing report
    with open(path) as handle:
        report = json.load(handle)
    worst = {}
    for entry in report["critical_paths"]:
        source, target = clock_of(entry["from"].split()[-1]), clock_of(entry["to"].split()[-1])
        if source is not None and source == target:
            worst[source] = sum(step["delay"] for step in entry["path"])
    return worst


def report(timing, margin, paths, out, reference):
    ends = endpoints(timing)
    untimed = collections.Counter(e["type"] for e in timing.cells.values() if e["type"] not in KNOWN_TYPES)
    out.write("Endpoint slack from routed net delays (flow/endpoint_slack.py), margin %.2f ns\n\n" % margin)
    out.write("| Clock | Period (ns) | Endpoints | Failing | Within margin | Worst path (ns) | nextpnr's worst (ns) |\n")
    out.write("| --- | --- | --- | --- | --- | --- | --- |\n")
    by_clock = {}
    for clock, period in PERIODS.items():
        mine = sorted((e for e in ends if e[1] == clock), reverse=True)
        by_clock[clock] = mine
        if not mine:
            continue
        failing = sum(1 for e in mine if e[0] > period)
        near = sum(1 for e in mine if e[0] > period - margin)
        theirs = "%.2f" % reference[clock] if clock in reference else "not reported"
        out.write("| %s | %.3f | %d | %d | %d | %.2f | %s |\n" %
                  (clock, period, len(mine), failing, near, mine[0][0], theirs))
    for clock, mine in by_clock.items():
        period = PERIODS[clock]
        near = [e for e in mine if e[0] > period - margin]
        if not near:
            continue
        out.write("\n%s, endpoints above %.2f ns by unit:\n\n" % (clock, period - margin))
        for unit, count in collections.Counter(unit_of(e[2]) for e in near).most_common():
            worst = max(e[0] for e in near if unit_of(e[2]) == unit)
            out.write("  %5d  %6.2f  %s\n" % (count, worst, unit))
        shown = set()
        for time, _, cell, port in near:
            if unit_of(cell) in shown or len(shown) >= paths:
                continue
            shown.add(unit_of(cell))
            out.write("\n  %.2f ns to %s.%s\n" % (time, cell, port))
            for net, delay in timing.path(cell, port):
                if delay >= 0.7 or net.endswith(".Q") or ".DO" in net:
                    out.write("    %5.2f  %s\n" % (delay, net))
    out.write("\nCells of other types, not timed here: %s\n" %
              (", ".join("%s %d" % item for item in sorted(untimed.items())) or "none"))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("dump")
    parser.add_argument("--margin", type=float, default=0.0)
    parser.add_argument("--paths", type=int, default=10)
    parser.add_argument("--report", help="nextpnr's timing report, for its worst path of each clock")
    args = parser.parse_args()
    try:
        cells, driver_of, inputs = load(args.dump)
        reference = nextpnr_worst(args.report) if args.report else {}
    except (OSError, ValueError, KeyError, TypeError) as error:
        print("endpoint_slack: cannot read input: %s" % error, file=sys.stderr)
        return 1
    timing = Timing(cells, driver_of, inputs)
    report(timing, args.margin, args.paths, sys.stdout, reference)
    return 0


if __name__ == "__main__":
    sys.exit(main())
