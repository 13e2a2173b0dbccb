#!/usr/bin/env python3
"""Check a synthesis result: no error, no unmapped cell, and print the utilization."""

import argparse
import json
import pathlib
import re
import sys

# nextpnr packs a tristate buffer on a top-level inout (phy_mdio) into its
# I/O cell, so these few stay generic after synthesis.
ALLOWED_GENERIC = {"$_TBUF_": 1}
DEVICE = {"LUT4": 83640, "TRELLIS_FF": 83640, "DP16KD": 208, "EHXPLLL": 4, "MULT18X18D": 156, "TRELLIS_IO": 365}


def cell_counts(stat):
    design = stat.get("design")
    if design is None:
        raise ValueError("stat.json has no design section")
    counts = design.get("num_cells_by_type")
    if counts is None:
        raise ValueError("stat.json has no cell counts")
    return {name: int(count) for name, count in counts.items()}


def problems(log_text, counts):
    found = []
    for line in log_text.splitlines():
        if line.startswith("ERROR") or "error:" in line:
            found.append(f"log: {line.strip()}")
    for name, count in sorted(counts.items()):
        if name.startswith("$") and count > ALLOWED_GENERIC.get(name, 0):
            found.append(f"unmapped cell {name} x{count}")
    if not counts:
        found.append("no cells at all")
    return found


# The last flop of each side's lane reset synchronizer is kept once for each
# box of seven receivers, and the floorplan places the copies by these names
RESET_COPY = re.compile(r"^sequencer\.(left|right)_sync\.g_copy\[(\d)\]\.last_TRELLIS_FF_Q$")
RESET_COPIES = 4


# and every receiver registers its box's copy once more
RECEIVER_COPY = re.compile(r"^g_lane\[(\d+)\]\.receiver\.reset_TRELLIS_FF_Q$")
LANES = 28


# Each side's splitter engine counts crossings in a copy of bx_count of its own
BX_COPY = re.compile(r"^core\.g_side\[(\d)\]\.bx_copy_TRELLIS_FF_Q(_\d+)?$")
BX_COPY_FLOPS = 2 * 32


def kept_copies(cells):
    found = []
    copies = {match.groups() for name, cell in cells.items()
              if cell.get("type") == "TRELLIS_FF" and (match := RESET_COPY.match(name))}
    if len(copies) != RESET_COPIES:
        found.append(f"{len(copies)} lane reset copies instead of {RESET_COPIES}")
    lanes = {match.group(1) for name, cell in cells.items()
             if cell.get("type") == "TRELLIS_FF" and (match := RECEIVER_COPY.match(name))}
    if len(lanes) != LANES:
        found.append(f"{len(lanes)} receiver reset copies instead of {LANES}")
    crossing = [name for name, cell in cells.items()
                if cell.get("type") == "TRELLIS_FF" and BX_COPY.match(name)]
    if len(crossing) != BX_COPY_FLOPS:
        found.append(f"{len(crossing)} crossing counter copy flip-flops instead of {BX_COPY_FLOPS}")
    return found


def outreg_summary(log_text):
    for line in log_text.splitlines():
        if re.match(r"^\d+ read ports converted to the output register$", line):
            return line, []
    return None, ["bram_outreg.log has no summary line"]


def utilization(counts):
    lines = []
    luts = counts.get("LUT4", 0) + 2 * counts.get("CCU2C", 0)
    rows = [("LUT4 (CCU2C as two)", luts, DEVICE["LUT4"])]
    rows += [(name, counts.get(name, 0), DEVICE[name]) for name in ("TRELLIS_FF", "DP16KD", "EHXPLLL", "MULT18X18D")]
    for name, used, total in rows:
        lines.append(f"{name:22s} {used:7d} of {total:6d}  {100.0 * used / total:5.1f}%")
    other = {k: v for k, v in counts.items() if k not in DEVICE and k != "CCU2C"}
    for name, count in sorted(other.items()):
        lines.append(f"{name:22s} {count:7d}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("synth_dir", type=pathlib.Path)
    parser.add_argument("--self-test", action="store_true",
                        help="also require that a planted unmapped cell and a planted error are caught")
    args = parser.parse_args()

    try:
        log_text = (args.synth_dir / "synth.log").read_text(errors="replace")
        counts = cell_counts(json.loads((args.synth_dir / "stat.json").read_text()))
        cells = json.loads((args.synth_dir / "daq_top.json").read_text())["modules"]["daq_top"]["cells"]
        outreg_log = (args.synth_dir / "bram_outreg.log").read_text()
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL cannot read the synthesis result: {error}")
        return 1

    summary, outreg_problems = outreg_summary(outreg_log)
    # stat.json counts the flip-flops before the output register step
    moved = sum(int(match.group(1)) for match in re.finditer(r": (\d+) registers, enable", outreg_log))
    counts["TRELLIS_FF"] = counts.get("TRELLIS_FF", 0) - moved
    found = problems(log_text, counts) + kept_copies(cells) + outreg_problems
    for line in utilization(counts):
        print(line)
    if summary:
        print(summary)
    for problem in found:
        print(f"FAIL {problem}")

    if args.self_test:
        planted = [
            ("unmapped $mul", problems(log_text, {**counts, "$mul": 1})),
            ("error line", problems(log_text + "\nERROR: planted\n", counts)),
            ("output register step without a summary", outreg_summary(outreg_log.replace("read ports", "ports"))[1]),
            ("merged reset copies", kept_copies({name: cell for name, cell in cells.items()
                                                  if "g_copy[1]" not in name})),
            ("merged receiver reset copies", kept_copies({name: cell for name, cell in cells.items()
                                                           if not name.startswith("g_lane[1")})),
            ("merged crossing counter copies", kept_copies({name: cell for name, cell in cells.items()
                                                             if not name.startswith("core.g_side[1].bx_copy")})),
        ]
        for title, result in planted:
            if result:
                print(f"planted {title} caught")
            else:
                print(f"FAIL planted {title} not caught")
                found.append(title)
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
