#!/usr/bin/env python3
"""Draft a run record from a nextpnr report: clocks against targets, utilization and log excerpts."""

import argparse
import json
import pathlib
import re
import sys

# Real clock targets in MHz, matched against nextpnr's clock net names
TARGETS = [
    (r"lane_clk_left", "lane_clk_left", 120.0),
    (r"lane_clk_right", "lane_clk_right", 120.0),
    (r"core_clk", "core_clk", 80.0),
    (r"sys_clk_90", "sys_clk_90", 125.0),
    (r"sys_clk", "sys_clk", 125.0),
    (r"rgmii0_rxc|rx_clk0", "rx_clk0", 125.0),
    (r"rgmii1_rxc|rx_clk1", "rx_clk1", 125.0),
    (r"bx_clk", "bx_clk", 40.0),
    (r"heartbeat|ref_clk_pad|ref_divider", "ref_clk", 40.0),
]
# Routed-delay bounds of the holding-register crossings, per clock pair, in
# ns (the clock and reset plan's crossing table). nextpnr reports only the
# largest delay of each pair, which also covers the two-flop synchronizer
# paths, so a pair above its bound must be looked at path by path.
CROSSING_BOUNDS = {
    ("lane_clk_left", "core_clk"): 20.0,
    ("lane_clk_right", "core_clk"): 20.0,
    ("core_clk", "lane_clk_left"): 16.7,
    ("core_clk", "lane_clk_right"): 16.7,
    ("core_clk", "sys_clk"): 8.0,
    ("sys_clk", "core_clk"): 12.5,
    ("rx_clk0", "sys_clk"): 8.0,
    ("rx_clk1", "sys_clk"): 8.0,
    ("sys_clk", "rx_clk0"): 8.0,
    ("sys_clk", "rx_clk1"): 8.0,
}
RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "EHXPLLL", "TRELLIS_IO",
             "IOLOGIC", "SIOLOGIC", "DCCA", "ECLKSYNCB", "CLKDIVF", "ECLKBRIDGECS", "MULT18X18D"]


def clock_name(net):
    for pattern, name, target in TARGETS:
        if re.search(pattern, net):
            return name, target
    return net, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pnr_dir", type=pathlib.Path)
    parser.add_argument("synth_dir", type=pathlib.Path)
    parser.add_argument("--seed", default="?")
    args = parser.parse_args()

    log_path = args.pnr_dir / "pnr.log"
    report_path = args.pnr_dir / "report.json"
    log = log_path.read_text(errors="replace") if log_path.exists() else ""
    status = (args.pnr_dir / "pnr.status").read_text().strip() if (args.pnr_dir / "pnr.status").exists() else "?"

    out = [f"# Place and route, seed {args.seed}", ""]
    out += [f"nextpnr exit status {status}. Synthesis `{args.synth_dir.name}`, run `{args.pnr_dir.name}`.", ""]

    failed = status != "0"
    if report_path.exists():
        report = json.loads(report_path.read_text())
        out += ["| Clock | Net | Target (MHz) | Achieved (MHz) | Slack (ns) |", "| --- | --- | --- | --- | --- |"]
        for net, figures in sorted(report.get("fmax", {}).items()):
            name, target = clock_name(net)
            achieved = figures.get("achieved", 0.0)
            constraint = figures.get("constraint", 0.0)
            goal = target if target is not None else constraint
            slack = 1000.0 / goal - 1000.0 / achieved if achieved else float("-inf")
            mark = "" if achieved >= goal else " (missed)"
            failed |= achieved < goal
            out.append(f"| {name} | `{net}` | {goal:.1f} | {achieved:.1f}{mark} | {slack:.2f} |")
        out += ["", "| Resource | Used | Available |", "| --- | --- | --- |"]
        utilization = report.get("utilization", {})
        for name in RESOURCES:
            if name in utilization:
                used = utilization[name]["used"]
                available = utilization[name]["available"]
                out.append(f"| {name} | {used} | {available} |")
        out.append("")
    else:
        out += ["No timing report was written.", ""]
        failed = True

    # Worst path of every clock pair, with its largest routing hops
    if report_path.exists():
        paths = json.loads(report_path.read_text()).get("critical_paths", [])
        if paths:
            out += ["| From | To | Delay (ns) | Logic (ns) | Routing (ns) | Start | End |",
                    "| --- | --- | --- | --- | --- | --- | --- |"]
        hops = []
        for path in paths:
            steps = path.get("path", [])
            if not steps:
                continue
            source, _ = clock_name(path.get("from", "?").split()[-1])
            destination, _ = clock_name(path.get("to", "?").split()[-1])
            routing = sum(step.get("delay", 0.0) for step in steps if step.get("type") == "routing")
            total = sum(step.get("delay", 0.0) for step in steps)
            start = steps[0].get("from", {}).get("cell", "?")
            end = steps[-1].get("to", {}).get("cell", "?")
            out.append(f"| {source} | {destination} | {total:.2f} | {total - routing:.2f} | {routing:.2f} "
                       f"| `{start}` | `{end}` |")
            for step in steps:
                if step.get("type") == "routing":
                    hops.append((step.get("delay", 0.0), source, step.get("net", "?")))
        if paths:
            out += ["", "Largest routing hops on those paths:", ""]
            for delay, source, net in sorted(hops, reverse=True)[:8]:
                out.append(f"- {delay:.2f} ns on `{net}` ({source})")
            out.append("")

    # Cross-clock delays, last report in the log (after routing when it ran)
    pairs = {}
    for line in log.splitlines():
        match = re.search(r"Max delay (?:posedge|negedge) (\S+)\s+-> (?:posedge|negedge) (\S+)\s*: ([\d.]+) ns", line)
        if match:
            source, _ = clock_name(match.group(1))
            destination, _ = clock_name(match.group(2))
            pairs[(source, destination)] = float(match.group(3))
    if pairs:
        out += ["| From | To | Largest delay (ns) | Bound (ns) |", "| --- | --- | --- | --- |"]
        for (source, destination), delay in sorted(pairs.items()):
            bound = CROSSING_BOUNDS.get((source, destination))
            text = "none" if bound is None else f"{bound:.1f}" + (" (above)" if delay > bound else "")
            out.append(f"| {source} | {destination} | {delay:.2f} | {text} |")
        out.append("")

    excerpt = [line for line in log.splitlines()
               if re.search(r"ERROR|Max frequency|Max delay|Critical path|Program finished|routing failed", line)]
    out += ["```"] + excerpt[-30:] + ["```", ""]
    if (args.pnr_dir / "daq_top.bit").exists():
        out.append(f"Bitstream `daq_top.bit` packed, {(args.pnr_dir / 'daq_top.bit').stat().st_size} bytes.")
    else:
        out.append("No bitstream was packed.")
        failed = True
    out.append("Result: " + ("FAILED" if failed else "all clocks met"))
    print("\n".join(out))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
