#!/usr/bin/env python3
"""Run-record drafts from nextpnr's log, timing report and routed clock delays."""

import argparse
import json
import pathlib
import re
import sys

# Clock targets in MHz, matched against nextpnr's clock net names. Every one
# of them must be timed in a routed run.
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
TIMED_CLOCKS = ["lane_clk_left", "lane_clk_right", "core_clk", "sys_clk", "rx_clk0", "rx_clk1", "ref_clk"]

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

# Forwarded clocks, left and right, and the routed share of their skew bound
# (the clock and reset plan's forwarded clock budget)
FORWARDED_PADS = ["fwd_clk_pad[0]", "fwd_clk_pad[1]"]
FORWARDED_SOURCE = "CLKOS2 (EHXPLLL)"
FORWARDED_SKEW_BOUND = 0.5

# RGMII routed clock bounds (the clock and reset plan's RGMII budgets): TXC's
# clock against every transmit data cell's, and the spread of RXC over the
# five capture cells of a port
RGMII_PORTS = [0, 1]
RGMII_TRANSMIT_BOUND = 0.2
RGMII_RECEIVE_SPREAD = 0.2

RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "EHXPLLL", "TRELLIS_IO",
             "IOLOGIC", "SIOLOGIC", "DCCA", "ECLKSYNCB", "CLKDIVF", "ECLKBRIDGECS", "MULT18X18D"]
RELEASE_FORBIDDEN = ["--timing-allow-fail", "--lpf-allow-unconstrained", "--ignore-rel-clk", "--force", "-f"]

FMAX_LINE = re.compile(r"^(?:Info|Warning|ERROR): Max frequency for clock\s+'(.+)': ([\d.]+) MHz "
                       r"\((PASS|FAIL) at ([\d.]+) MHz\)$")
CROSS_LINE = re.compile(r"^Info: Max delay (<async>|(?:posedge|negedge) \S+)\s+-> "
                        r"(<async>|(?:posedge|negedge) \S+)\s*: (-?[\d.]+) ns$")
EMPTY_CLOCK = re.compile(r"^Info: Clock '(.+)' has no interior paths$")
DERIVED = re.compile(r"^Info:\s+Derived frequency constraint of ([\d.]+) MHz for net (\S+)$")

# Hold section: a count, then that many path reports (ten at most)
HOLD_HEADER = re.compile(r"^Info: (\d+) Hold/min time violations \(showing 10 worst paths\):$")
HOLD_PATH = re.compile(r"^(ERROR|Warning): Hold/min time violation for "
                       r"(?:clock '(.+)'|path '(.+)' -> '(.+)'):$")
PATH_TITLE = re.compile(r"^Info:\s+type curr\s+total name$")
PATH_SEGMENT = re.compile(r"^Info:\s+(clk-to-q|source|logic|routing|clk-to-clk|clk-skew|setup|hold)"
                          r"\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) (Source|Net) .*$")
PATH_SINK = re.compile(r"^Info:\s+Sink \S+$")
PATH_DEFINED = re.compile(r"^Info:\s+Defined in:$")
PATH_SOURCE_FILE = re.compile(r"^Info:\s{20,}\S+$")
PATH_SUMMARY = re.compile(r"^Info: (-?\d+\.\d+) ns logic, (-?\d+\.\d+) ns routing$")


def clock_name(net):
    for pattern, name, target in TARGETS:
        if re.search(pattern, net):
            return name, target
    return net, None


def event_clock(event):
    return "<async>" if event == "<async>" else clock_name(event.split()[-1])[0]


def final_report(lines):
    """Lines of the timing report printed after routing, or None."""
    ends = [number for number, line in enumerate(lines) if line == "Info: Routing complete."]
    return lines[ends[-1] + 1:] if ends else None


def parse_hold(lines):
    """Hold result of a log: 'met', 'violated' or 'unknown', with its paths and problems."""
    result = {"state": "unknown", "count": 0, "paths": [], "problems": []}
    report = final_report(lines)
    if report is None:
        result["problems"].append("no timing report after routing")
        return result

    headers = [number for number, line in enumerate(report) if HOLD_HEADER.match(line)]
    stray = [line for line in report if "Hold/min" in line and not HOLD_HEADER.match(line)
             and not HOLD_PATH.match(line)]
    if len(headers) > 1:
        result["problems"].append(f"{len(headers)} hold sections in one report")
    if stray:
        result["problems"].append(f"unparsed hold line: {stray[0]!r}")

    if not headers:
        closing = [line for line in report if FMAX_LINE.match(line)
                   or line == "Info: No Fmax available; no interior timing paths found in design."]
        if not closing:
            result["problems"].append("the timing report after routing has no Fmax block")
        if not result["problems"]:
            result["state"] = "met"
        return result

    start = headers[0]
    count = int(HOLD_HEADER.match(report[start]).group(1))
    shown = min(count, 10)
    result["count"] = count
    path = None
    after_defined = False
    for line in report[start + 1:]:
        if path is None:
            if not line.strip():
                continue
            header = HOLD_PATH.match(line)
            if header is None:
                if len(result["paths"]) < shown:
                    result["problems"].append(f"unparsed line in the hold section: {line!r}")
                break
            if len(result["paths"]) == shown:
                result["problems"].append(f"more hold paths than the {shown} announced")
                break
            if header.group(2) is not None:
                pair = (header.group(2), header.group(2))
            else:
                pair = (header.group(3), header.group(4))
            path = {"from": pair[0], "to": pair[1], "slack": None, "endpoint": None}
            after_defined = False
            continue

        segment = PATH_SEGMENT.match(line)
        if segment:
            after_defined = False
            if segment.group(1) == "hold":
                path["slack"] = float(segment.group(3))
                path["endpoint"] = line.split("Source ", 1)[1].strip()
        elif PATH_TITLE.match(line) or PATH_SINK.match(line):
            after_defined = False
        elif PATH_DEFINED.match(line):
            after_defined = True
        elif after_defined and PATH_SOURCE_FILE.match(line):
            pass
        elif PATH_SUMMARY.match(line):
            if path["slack"] is None:
                result["problems"].append(f"hold path to '{path['to']}' has no hold segment")
            result["paths"].append(path)
            path = None
        else:
            result["problems"].append(f"unparsed line in the hold section: {line!r}")
            break
    if path is not None:
        result["problems"].append("hold section ends inside a path")
    if len(result["paths"]) != shown and not result["problems"]:
        result["problems"].append(f"{len(result['paths'])} hold paths parsed, {shown} announced")

    if not result["problems"]:
        result["state"] = "violated" if count > 0 else "met"
    return result


def parse_log(text):
    lines = text.splitlines()
    report = final_report(lines)
    log = {"routed": report is not None, "finished": "Info: Program finished normally." in lines,
           "fmax": {}, "pairs": {}, "empty": [], "derived": {}, "errors": [], "hold": parse_hold(lines)}
    for line in lines:
        match = DERIVED.match(line)
        if match:
            log["derived"][match.group(2)] = float(match.group(1))
    for line in report or []:
        match = FMAX_LINE.match(line)
        if match:
            log["fmax"][match.group(1)] = {"achieved": float(match.group(2)), "nextpnr": match.group(3),
                                           "constraint": float(match.group(4))}
        match = CROSS_LINE.match(line)
        if match:
            log["pairs"][(event_clock(match.group(1)), event_clock(match.group(2)))] = float(match.group(3))
        match = EMPTY_CLOCK.match(line)
        if match:
            log["empty"].append(match.group(1))
    log["errors"] = [line for line in lines if line.startswith("ERROR:")]
    log["tail"] = [line for line in lines if line.strip()][-6:]
    return log


def forwarded_clocks(delays):
    """Routed delay of each forwarded clock from the PLL to its pad, and their skew."""
    result = {"pads": {}, "skew": None, "problems": []}
    if delays is None:
        result["problems"].append("no routed clock delays were written")
        return result
    if "error" in delays:
        result["problems"].append(f"routed clock delays failed: {delays['error']}")
        return result
    registers = delays.get("registers", {})
    for pad in FORWARDED_PADS:
        entry = registers.get(pad)
        if entry is None or "CLK" not in entry or "to_pad" not in entry:
            result["problems"].append(f"{pad} has no I/O register with a clock and a pad")
            continue
        clock = entry["CLK"]
        if not clock["source"].endswith(FORWARDED_SOURCE):
            result["problems"].append(f"{pad} is clocked from {clock['source']}, not a PLL CLKOS2")
        result["pads"][pad] = {"clock": clock["delay"], "to_pad": entry["to_pad"],
                               "total": clock["delay"] + entry["to_pad"], "source": clock["source"],
                               "hops": clock["hops"]}
    if len(result["pads"]) == len(FORWARDED_PADS):
        sources = {entry["source"] for entry in result["pads"].values()}
        if len(sources) != 1:
            result["problems"].append("the forwarded clocks come from different outputs: " + ", ".join(sorted(sources)))
        totals = [result["pads"][pad]["total"] for pad in FORWARDED_PADS]
        result["skew"] = totals[1] - totals[0]
        if abs(result["skew"]) > FORWARDED_SKEW_BOUND:
            result["problems"].append(f"forwarded clock skew {result['skew']:.3f} ns is above "
                                      f"{FORWARDED_SKEW_BOUND} ns")
    return result


def rgmii_clocks(delays):
    """Per port: routed delay of the receive clock to its capture registers and of both transmit clocks."""
    rows = []
    registers = (delays or {}).get("registers", {})
    for port in RGMII_PORTS:
        receive = [entry["CLK"]["delay"] for pad, entry in registers.items()
                   if re.match(rf"rgmii{port}_(rxd\[\d\]|rx_ctl)$", pad) and "CLK" in entry]
        transmit_data = [entry["CLK"]["delay"] for pad, entry in registers.items()
                         if re.match(rf"rgmii{port}_(txd\[\d\]|tx_ctl)$", pad) and "CLK" in entry]
        transmit_clock = registers.get(f"rgmii{port}_txc", {}).get("CLK", {}).get("delay")
        rows.append((port, receive, transmit_data, transmit_clock))
    return rows


def analyse(pnr_dir):
    """Everything a run record needs from one place-and-route folder, and why it fails."""
    run = {"dir": pnr_dir, "failures": []}
    fail = run["failures"].append
    log_path = pnr_dir / "pnr.log"
    status_path = pnr_dir / "pnr.status"
    command_path = pnr_dir / "pnr.command"
    report_path = pnr_dir / "report.json"
    delays_path = pnr_dir / "clock_delays.json"

    run["status"] = status_path.read_text().strip() if status_path.exists() else None
    run["command"] = command_path.read_text().strip() if command_path.exists() else None
    if run["status"] is None:
        fail("nextpnr's exit status was not recorded")
    elif run["status"] == "124":
        fail("nextpnr was stopped at the time limit")
    elif run["status"] != "0":
        fail(f"nextpnr exited with status {run['status']}")
    if run["command"] is None:
        fail("the nextpnr command was not recorded")
    else:
        words = run["command"].split()
        for option in RELEASE_FORBIDDEN:
            if option in words:
                fail(f"nextpnr ran with {option}")

    if not log_path.exists():
        fail("no nextpnr log")
        run["log"] = parse_log("")
    else:
        run["log"] = parse_log(log_path.read_text(errors="replace"))
    log = run["log"]
    if not log["routed"]:
        fail("not routed")
    elif not log["finished"]:
        fail("nextpnr did not finish normally after routing")

    # Clocks against their targets
    run["clocks"] = []
    seen = set()
    for net, figures in sorted(log["fmax"].items()):
        name, target = clock_name(net)
        goal = target if target is not None else figures["constraint"]
        met = figures["achieved"] >= goal and figures["nextpnr"] == "PASS"
        run["clocks"].append({"name": name, "net": net, "target": goal, "achieved": figures["achieved"], "met": met})
        seen.add(name)
        if not met:
            fail(f"{name} at {figures['achieved']:.1f} MHz against {goal:.1f}")
    if log["routed"]:
        for name in TIMED_CLOCKS:
            if name not in seen:
                fail(f"{name} was not timed")

    # Hold
    hold = log["hold"]
    if hold["state"] == "violated":
        fail(f"{hold['count']} hold violations")
    elif hold["state"] != "met":
        fail("hold result unknown: " + "; ".join(hold["problems"]))

    # Crossings
    run["pairs"] = []
    for (source, destination), delay in sorted(log["pairs"].items()):
        bound = CROSSING_BOUNDS.get((source, destination))
        run["pairs"].append((source, destination, delay, bound))
        if bound is not None and delay > bound:
            fail(f"{source} to {destination} at {delay:.2f} ns above its {bound:.1f} ns bound")

    # Timing report
    run["paths"] = []
    run["utilization"] = {}
    if report_path.exists():
        report = json.loads(report_path.read_text())
        run["utilization"] = report.get("utilization", {})
        for path in report.get("critical_paths", []):
            steps = path.get("path", [])
            if not steps:
                continue
            routing = sum(step.get("delay", 0.0) for step in steps if step.get("type") == "routing")
            total = sum(step.get("delay", 0.0) for step in steps)
            hops = sorted(((step.get("delay", 0.0), step.get("net", "?")) for step in steps
                           if step.get("type") == "routing"), reverse=True)
            run["paths"].append({"from": event_clock(path.get("from", "?")), "to": event_clock(path.get("to", "?")),
                                 "total": total, "routing": routing, "start": steps[0].get("from", {}).get("cell", "?"),
                                 "end": steps[-1].get("to", {}).get("cell", "?"), "hop": hops[0] if hops else None})
    elif log["routed"]:
        fail("no timing report")

    # Forwarded and RGMII clocks
    delays = json.loads(delays_path.read_text()) if delays_path.exists() else None
    run["forwarded"] = forwarded_clocks(delays) if log["routed"] else None
    if run["forwarded"] is not None:
        for problem in run["forwarded"]["problems"]:
            fail(problem)
    run["rgmii"] = rgmii_clocks(delays)
    if log["routed"] and delays is not None and "error" not in delays:
        for port, receive, transmit_data, transmit_clock in run["rgmii"]:
            if len(receive) != 5 or len(transmit_data) != 5 or transmit_clock is None:
                fail(f"RGMII port {port} has not every I/O register in the routed clock delays")
                continue
            if max(receive) - min(receive) > RGMII_RECEIVE_SPREAD:
                fail(f"RGMII port {port} receive clock spread {max(receive) - min(receive):.3f} ns")
            worst = max(abs(transmit_clock - delay) for delay in transmit_data)
            if worst > RGMII_TRANSMIT_BOUND:
                fail(f"RGMII port {port} transmit clock against data {worst:.3f} ns")

    # Edge clocks, which nextpnr constrains but times on no path
    run["edge_clocks"] = sorted((net, frequency) for net, frequency in log["derived"].items() if "eclk" in net)

    run["bitstream"] = (pnr_dir / "daq_top.bit").stat().st_size if (pnr_dir / "daq_top.bit").exists() else None
    if run["bitstream"] is None and not run["failures"]:
        fail("no bitstream was packed")
    return run


def seed_of(pnr_dir):
    match = re.search(r"seed(\d+)$", pnr_dir.name)
    return match.group(1) if match else "?"


def describe(run):
    """Markdown section of one seed."""
    log = run["log"]
    out = [f"## Seed {seed_of(run['dir'])}", ""]
    out += [f"Run `{run['dir'].name}`, nextpnr exit status {run['status']}.", ""]
    if run["command"]:
        out += ["```", run["command"], "```", ""]

    if run["clocks"]:
        out += ["| Clock | Net | Target (MHz) | Achieved (MHz) | Slack (ns) |", "| --- | --- | --- | --- | --- |"]
        for clock in run["clocks"]:
            slack = 1000.0 / clock["target"] - 1000.0 / clock["achieved"]
            mark = "" if clock["met"] else " (missed)"
            out.append(f"| {clock['name']} | `{clock['net']}` | {clock['target']:.1f} | "
                       f"{clock['achieved']:.1f}{mark} | {slack:.2f} |")
        out.append("")
    empty = ", ".join(f"`{net}`" for net in log["empty"])
    if empty:
        out += [f"Clocks with no register-to-register path: {empty}.", ""]
    if run["edge_clocks"]:
        nets = ", ".join(f"`{net}` ({frequency:.0f} MHz)" for net, frequency in run["edge_clocks"])
        out += [f"Edge clocks constrained by nextpnr but timed on no path: {nets}. nextpnr times every I/O "
                "register port on its CLK pin, so the IDDRX2F and ODDRX2F gearboxes are timed on the lane "
                "clocks and no register is clocked by ECLK.", ""]

    hold = log["hold"]
    if hold["state"] == "met":
        out += ["Hold: no violation in the report after routing.", ""]
    elif hold["state"] == "violated":
        out += [f"Hold: {hold['count']} violations.", "", "| From | To | Endpoint | Slack (ns) |",
                "| --- | --- | --- | --- |"]
        for path in hold["paths"]:
            out.append(f"| {event_clock(path['from'])} | {event_clock(path['to'])} | `{path['endpoint']}` | "
                       f"{path['slack']:.2f} |")
        out.append("")
    else:
        out += ["Hold: unknown (" + "; ".join(hold["problems"]) + ").", ""]

    forwarded = run["forwarded"]
    if forwarded and forwarded["pads"]:
        out += ["| Forwarded clock | PLL to register (ns) | Register to pad (ns) | Total (ns) |",
                "| --- | --- | --- | --- |"]
        for pad, entry in forwarded["pads"].items():
            out.append(f"| `{pad}` | {entry['clock']:.3f} | {entry['to_pad']:.3f} | {entry['total']:.3f} |")
        out.append("")
        if forwarded["skew"] is not None:
            out += [f"Forwarded clock skew, right minus left: {forwarded['skew']:.3f} ns against "
                    f"{FORWARDED_SKEW_BOUND} ns for the routed share.", ""]

    rows = [row for row in run["rgmii"] if row[1] or row[2] or row[3] is not None]
    if rows:
        out += ["| RGMII port | RXC to capture (ns) | TX data clock (ns) | TXC clock (ns) |",
                "| --- | --- | --- | --- |"]
        for port, receive, transmit_data, transmit_clock in rows:
            spread = lambda values: f"{min(values):.3f} to {max(values):.3f}" if values else "none"
            clock = "none" if transmit_clock is None else f"{transmit_clock:.3f}"
            out.append(f"| {port} | {spread(receive)} | {spread(transmit_data)} | {clock} |")
        out.append("")

    if run["paths"]:
        out += ["| From | To | Delay (ns) | Routing (ns) | Largest hop (ns) | Start | End |",
                "| --- | --- | --- | --- | --- | --- | --- |"]
        for path in run["paths"]:
            hop = f"{path['hop'][0]:.2f} on `{path['hop'][1]}`" if path["hop"] else "none"
            out.append(f"| {path['from']} | {path['to']} | {path['total']:.2f} | {path['routing']:.2f} | {hop} "
                       f"| `{path['start']}` | `{path['end']}` |")
        out.append("")

    if run["pairs"]:
        out += ["| From | To | Largest delay (ns) | Bound (ns) |", "| --- | --- | --- | --- |"]
        for source, destination, delay, bound in run["pairs"]:
            text = "none" if bound is None else f"{bound:.1f}" + (" (above)" if delay > bound else "")
            out.append(f"| {source} | {destination} | {delay:.2f} | {text} |")
        out.append("")

    if run["utilization"]:
        out += ["| Resource | Used | Available |", "| --- | --- | --- |"]
        for name in RESOURCES:
            if name in run["utilization"]:
                entry = run["utilization"][name]
                out.append(f"| {name} | {entry['used']} | {entry['available']} |")
        out.append("")

    if log["errors"]:
        out += ["```"] + log["errors"][:20] + ["```", ""]
    if not log["routed"] and log["tail"]:
        out += ["The log ends with:", "", "```"] + log["tail"] + ["```", ""]
    if run["bitstream"] is not None:
        out.append(f"Bitstream `daq_top.bit` packed, {run['bitstream']} bytes.")
    else:
        out.append("No bitstream was packed.")
    out.append("")
    out.append("Result: " + ("FAILED, " + "; ".join(run["failures"]) if run["failures"] else "every check met"))
    return out


def release_rule(runs, committed):
    """The committed seed and at least one other must meet every check."""
    met = [seed_of(run["dir"]) for run in runs if not run["failures"]]
    others = [seed for seed in met if seed != committed]
    passed = committed in met and bool(others)
    text = (f"Seeds that meet every check: {', '.join(met) if met else 'none'}. The release needs the committed "
            f"seed {committed} and at least one other, so this set {'passes' if passed else 'FAILS'}.")
    return passed, text


def record(runs, synth_dir, committed):
    """One draft for every seed, failures included."""
    out = ["# Place and route on seeds " + ", ".join(seed_of(run["dir"]) for run in runs), ""]
    if synth_dir is not None:
        out += [f"Synthesis `{synth_dir.name}`.", ""]
    names = TIMED_CLOCKS
    out += ["| Seed | Routed | " + " | ".join(names) + " | Hold | Forwarded skew (ns) | Result |",
            "| --- | --- | " + " | ".join("---" for _ in names) + " | --- | --- | --- |"]
    for run in runs:
        achieved = {clock["name"]: clock for clock in run["clocks"]}
        cells = []
        for name in names:
            clock = achieved.get(name)
            cells.append("none" if clock is None else f"{clock['achieved']:.1f}" + ("" if clock["met"] else " (missed)"))
        hold = run["log"]["hold"]
        hold_text = {"met": "met", "violated": f"{hold['count']} violations"}.get(hold["state"], "unknown")
        skew = run["forwarded"]["skew"] if run["forwarded"] else None
        skew_text = "none" if skew is None else f"{skew:.3f}"
        out.append(f"| {seed_of(run['dir'])} | {'yes' if run['log']['routed'] else 'no'} | " + " | ".join(cells)
                   + f" | {hold_text} | {skew_text} | {'met' if not run['failures'] else 'FAILED'} |")
    targets = ", ".join(f"{name} {target:.0f}" for _, name, target in TARGETS if name in names)
    out += ["", f"Targets in MHz: {targets}.", ""]
    if committed is not None:
        out += [release_rule(runs, committed)[1], ""]
    for run in runs:
        out += describe(run) + [""]
    return out


def self_test(cases):
    """The hold parser against committed excerpts and planted faults."""
    violated = (cases / "hold_violation.log").read_text().splitlines()
    clean = (cases / "hold_met.log").read_text().splitlines()
    header = next(number for number, line in enumerate(violated) if HOLD_HEADER.match(line))
    segment = next(number for number, line in enumerate(violated) if number > header and PATH_SEGMENT.match(line))
    planted = {
        "unparsed line": violated[:segment] + ["Info:   clock-jitter 0.10 0.10 Net x (1,1) -> (1,1)"]
        + violated[segment:],
        "fewer paths than announced": [line.replace("Info: 4 Hold", "Info: 5 Hold") for line in violated],
        "no report after routing": [line for line in clean if line != "Info: Routing complete."],
        "no Fmax block": [line for line in clean if not FMAX_LINE.match(line)],
    }
    expected = [("hold_violation.log", violated, "violated"), ("hold_met.log", clean, "met")]
    expected += [(name, lines, "unknown") for name, lines in planted.items()]
    failures = 0
    for name, lines, state in expected:
        result = parse_hold(lines)
        good = result["state"] == state
        if state == "violated":
            good = good and result["count"] == 4 and all(path["slack"] < 0 for path in result["paths"])
        print(f"{'ok' if good else 'WRONG'}: {name}: {result['state']} {result['count']} "
              + "; ".join(result["problems"]))
        failures += not good

    # Forwarded clocks, one good placement and planted faults
    def forwarded(right_hop, source="ref_pll.CLKOS2 (EHXPLLL)"):
        registers = {}
        for pad, hop in zip(FORWARDED_PADS, [0.0, right_hop]):
            hops = [{"net": "$glbnet$bx_clk", "sink": f"{pad}$tr_io$IOL.CLK", "delay": hop},
                    {"net": "bx_clk", "sink": "$gbuf$bx_clk.CLKI", "delay": 0.15}]
            registers[pad] = {"CLK": {"source": source, "hops": hops, "delay": hop + 0.15}, "to_pad": 0.1}
        return {"registers": registers}

    for name, delays, good in [("forwarded clocks", forwarded(0.0), True),
                               ("forwarded skew above its bound", forwarded(FORWARDED_SKEW_BOUND + 0.01), False),
                               ("forwarded clock from CLKOP", forwarded(0.0, "ref_pll.CLKOP (EHXPLLL)"), False),
                               ("no routed clock delays", None, False)]:
        result = forwarded_clocks(delays)
        right = (not result["problems"]) == good
        print(f"{'ok' if right else 'WRONG'}: {name}: " + ("; ".join(result["problems"]) or "within bounds"))
        failures += not right
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pnr_dirs", type=pathlib.Path, nargs="*")
    parser.add_argument("--synth", type=pathlib.Path)
    parser.add_argument("--committed", help="committed seed, for the release rule over several seeds")
    parser.add_argument("--hold", type=pathlib.Path, help="report the hold result of one log")
    parser.add_argument("--self-test", type=pathlib.Path, metavar="CASES")
    args = parser.parse_args()

    if args.self_test:
        return self_test(args.self_test)
    if args.hold:
        result = parse_hold(args.hold.read_text(errors="replace").splitlines())
        print(f"hold {result['state']}: {result['count']} violations"
              + "".join(f"\n  {path['from']} -> {path['to']} at {path['endpoint']}: {path['slack']:.2f} ns"
                        for path in result["paths"])
              + "".join(f"\n  {problem}" for problem in result["problems"]))
        return 0 if result["state"] == "met" else 1
    if not args.pnr_dirs:
        parser.error("no place-and-route folder given")

    runs = [analyse(pnr_dir) for pnr_dir in args.pnr_dirs]
    if len(runs) == 1 and args.committed is None:
        print("\n".join([f"# Place and route, seed {seed_of(runs[0]['dir'])}", ""] + describe(runs[0])[2:]))
        return 1 if runs[0]["failures"] else 0
    print("\n".join(record(runs, args.synth, args.committed)))
    if args.committed is not None:
        return 0 if release_rule(runs, args.committed)[0] else 1
    return 1 if any(run["failures"] for run in runs) else 0


if __name__ == "__main__":
    sys.exit(main())
