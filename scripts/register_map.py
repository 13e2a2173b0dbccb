#!/usr/bin/env python3
"""Check the register map of doc/register_map.inc against the register blocks in simulation."""

import argparse
import pathlib
import re
import subprocess
import sys

import docutils.core
import docutils.nodes

ROOT = pathlib.Path(__file__).resolve().parent.parent
MAP = ROOT / "doc" / "register_map.inc"
TESTBENCH = ROOT / "tb" / "unit" / "register_map_tb.sv"
SOURCES = ["rtl/pkg/frame_pkg.sv", "rtl/sys/mdio_master.sv", "rtl/sys/sys_regs.sv",
           "rtl/core/core_regs.sv", "rtl/core/side_read.sv", "rtl/core/bx_counter.sv",
           "rtl/decoder/cmd_encoder.sv"]

# Blocks by the heading above their table: base addresses and the stride of
# each copy, from the text of register_map.inc
BLOCKS = {
    "System block": [0],
    "Ethernet ports": [0x0100 + 0x100 * p for p in range(2)],
    "Core block": [0],
    "Command pairs": [0x1100 + 0x10 * c for c in range(4)],
    "Lanes": [0x2000 + 32 * lane for lane in range(28)],
}

# Read-only registers whose writes answer status 0 instead of 1
WRITE_DONE_READ_ONLY = set()

# Counters that run by themselves from the reset on, so a read through the
# bus never sees their reset value
FREE_RUNNING = {"BX_COUNT", "COMMAND_FRAMES"}

# Core reads that a scan covers, up to the top of the lane blocks
SCAN_RANGES = [range(0x0000, 0x1000), range(0x1000, 0x2400)]
SCAN_STRIDE_ABOVE = 0x40


def cell_text(entry):
    return " ".join(entry.astext().split())


def tables(text):
    """Yield (heading, header, rows) for every table, rows as lists of cell texts."""
    tree = docutils.core.publish_doctree(text, settings_overrides={
        "report_level": 5, "halt_level": 5})
    for table in tree.findall(docutils.nodes.table):
        section = table.parent
        while section is not None and not isinstance(section, docutils.nodes.section):
            section = section.parent
        heading = section[0].astext() if section is not None else ""
        header, rows = [], []
        for row in table.findall(docutils.nodes.row):
            cells = [cell_text(entry) for entry in row.findall(docutils.nodes.entry)]
            if isinstance(row.parent, docutils.nodes.thead):
                header = cells
            else:
                rows.append(cells)
        yield heading, header, rows


def reset_value(text, copy):
    """Numeric reset value and its resets, or None for a live value."""
    if text == "live":
        return None
    text = text.replace("``", "")
    match = re.fullmatch(r"(0x[0-9A-Fa-f]+|\d+|p)(?: \+ p)? ?([SCLPX]*)", text)
    if not match:
        raise ValueError(f"reset value {text!r} not understood")
    number = copy if match.group(1) == "p" else int(match.group(1), 0)
    if "+ p" in text:
        number += copy
    return number, match.group(2)


def registers(text):
    found = []
    for heading, header, rows in tables(text):
        if heading not in BLOCKS or header[:1] not in (["Address"], ["Offset"]):
            continue
        for row in rows:
            if len(row) != 5:
                raise ValueError(f"{heading}: row {row} does not have five cells")
            where, name, access, reset, _ = row
            offset = int(where.replace("``", ""), 0)
            name = name.replace("``", "")
            if not re.fullmatch(r"RW(, SC)?|RO", access):
                raise ValueError(f"{name}: access {access!r} not understood")
            for copy, base in enumerate(BLOCKS[heading]):
                found.append((base + offset, name, access, reset_value(reset, copy)))
    if not found:
        raise ValueError("no register tables found")
    addresses = [entry[0] for entry in found]
    if len(set(addresses)) != len(addresses):
        raise ValueError("an address is listed twice")
    return found


def vectors(found):
    """Lines of: operation, address, write data, status, data, data mask."""
    listed = {address: (name, access, reset) for address, name, access, reset in found}
    lines = []

    # Reset values first, before the command encoders send their BX sync. A
    # value set at configuration only is not checked, because the testbench
    # has already released the core once.
    checked = [(address, name, access, reset) for address, name, access, reset in found
               if reset is not None and reset[1] != "P" and name not in FREE_RUNNING]
    for address, name, access, reset in checked:
        lines.append(f"R {address:04x} 00000000 0 {reset[0]:08x} ffffffff")

    # Every address of the scan, and a sample above it
    addresses = [a for span in SCAN_RANGES for a in span]
    addresses += list(range(0x2400, 0x10000, SCAN_STRIDE_ABOVE))
    for address in addresses:
        status = 0 if address in listed else 1
        lines.append(f"R {address:04x} 00000000 {status} 00000000 00000000")

    # Writes to read-only registers, which keep their values and which a
    # system block refuses, and then to every writable one
    for address, name, access, reset in found:
        if access == "RO":
            status = 1 if address < 0x1000 and name not in WRITE_DONE_READ_ONLY else 0
            lines.append(f"W {address:04x} 5a5a5a5a {status} 00000000 00000000")
    for address, name, access, reset in checked:
        if access == "RO":
            lines.append(f"R {address:04x} 00000000 0 {reset[0]:08x} ffffffff")
    for address, name, access, reset in found:
        if access != "RO":
            lines.append(f"W {address:04x} 00000000 0 00000000 00000000")
    return lines


def run(text, build, label):
    build.mkdir(parents=True, exist_ok=True)
    stimulus = build / f"{label}.txt"
    stimulus.write_text("\n".join(vectors(registers(text))) + "\n")
    binary = build / "register_map_tb"
    if not binary.exists() or binary.stat().st_mtime < max(
            (ROOT / s).stat().st_mtime for s in SOURCES + [str(TESTBENCH)]):
        subprocess.run(["iverilog", "-g2012", "-o", str(binary)]
                       + [str(ROOT / s) for s in SOURCES] + [str(TESTBENCH)], check=True)
    result = subprocess.run(["vvp", "-n", str(binary), f"+vectors={stimulus}"],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def verdict(output):
    lines = output.strip().splitlines()
    return lines[-1] if lines else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/register_map")
    args = parser.parse_args()
    build = pathlib.Path(args.build)
    text = MAP.read_text()

    # Planted wrong row: the reset value of STALL_LIMIT one too high
    planted = text.replace("``0x100A``  ``STALL_LIMIT``     RW      80000 ",
                           "``0x100A``  ``STALL_LIMIT``     RW      80001 ")
    if planted == text:
        print("FAIL the planted row was not found in the map")
        return 1
    code, output = run(planted, build, "planted")
    if code == 0 and verdict(output).startswith("PASS"):
        print("FAIL the planted wrong reset value was not caught")
        return 1
    if "0x100a" not in output:
        print("FAIL the planted run failed without naming the planted address\n" + output)
        return 1
    print("planted wrong reset value caught")

    code, output = run(text, build, "map")
    print(output.strip())
    if code != 0 or not verdict(output).startswith("PASS"):
        print("FAIL the register map does not match the register blocks")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
