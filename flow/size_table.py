#!/usr/bin/env python3
"""Per-unit logic cells and flip-flops from a hierarchical synthesis, beside the requirements' estimates."""

import argparse
import json
import sys

# Requirements' size estimate: unit, instances, LUTs
ESTIMATES = [
    ("Lane capture, training, lock, de-interleave", 28, 12600),
    ("BCH decoder with error counters", 28, 19600),
    ("Splitter and fragment buffer", 28, 7000),
    ("Merger and event builder", 1, 4000),
    ("Command encoder and sequencer", 4, 800),
    ("MAC, UDP framing and FIFOs", 2, 4800),
    ("Register bus, counters, clocks and resets", 1, 1800),
    ("Top-level glue", 1, 0),
]

# Every module of the design belongs to exactly one unit. The counter bank
# holds the decoder's error counters besides the splitter's, and the
# responder frames ARP, ICMP and register replies for both ports.
UNIT_OF = {
    "lane_phy": 0, "lane_rx": 0, "lane_handover": 0,
    "decoder_pair": 1, "decoder_engine": 1, "lane_decoder": 1, "syndrome_table": 1, "counter_bank": 1,
    "side_splitter": 2, "lane_splitter": 2, "frag_buffer": 2,
    "merger": 3, "merger_side": 3, "merger_queue": 3, "event_packer": 3,
    "cmd_encoder": 4, "cmd_serializer": 4, "cmd_phy": 4,
    "mac_tx": 5, "mac_rx": 5, "packetizer": 5, "event_fifo": 5, "rx_fifo": 5, "net_responder": 5,
    "rgmii_phy": 5,
    "core_regs": 6, "side_read": 6, "sys_regs": 6, "reg_bridge": 6, "clock_monitor": 6,
    "reset_sequencer": 6, "reset_sync": 6, "bx_counter": 6, "mdio_master": 6, "daq_clocking": 6,
    "fwd_clk_phy": 6,
    "daq_top": 7, "core_top": 7, "sys_top": 7,
}

# Cell types and their logic cells; a CCU2C fills two, a DPR16X4 six
LOGIC_CELLS = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}
FLIP_FLOPS = {"TRELLIS_FF"}
BLOCK_RAMS = {"DP16KD", "PDPW16KD"}
OTHER_CELLS = {
    "PFUMX", "L6MUX21", "TRELLIS_IO", "DELAYF", "DELAYG", "IDDRX2F", "ODDRX2F", "IDDRX1F", "ODDRX1F",
    "ECLKSYNCB", "CLKDIVF", "EHXPLLL", "DCCA", "ECLKBRIDGECS", "OSCG", "DDRDLLA", "DLLDELD",
    "TRELLIS_SLICE", "VHI", "VLO", "GSR", "SGSR", "USRMCLK", "TRELLIS_ECLKBUF", "$_TBUF_",
}


def base_name(module):
    return module.split("$")[0]


def load(path):
    with open(path) as handle:
        text = handle.read()
    # Yosys writes the JSON after a log header when teed
    start = text.find("{")
    if start < 0:
        raise ValueError(f"{path}: no JSON object")
    modules = json.loads(text[start:])["modules"]
    return {name.lstrip("\\"): module for name, module in modules.items()}


def tabulate(modules, top):
    """Cells of each unit, every module's own cells counted once per instance."""
    names = {name: base_name(name) for name in modules}
    by_base = {}
    for name, base in names.items():
        by_base.setdefault(base, []).append(name)

    problems = []
    for base in sorted(by_base):
        if base not in UNIT_OF:
            problems.append(f"module {base} belongs to no unit")
    for base in sorted(UNIT_OF):
        if base not in by_base:
            problems.append(f"module {base} missing from the synthesis")

    tops = [name for name in modules if names[name] == top]
    if len(tops) != 1:
        problems.append(f"top module {top} found {len(tops)} times")
        return None, None, problems

    # Instance counts, walking down from the top
    instances = {name: 0 for name in modules}
    order = []

    def visit(name, count):
        instances[name] += count
        order.append(name)
        for cell_type, number in modules[name].get("num_cells_by_type", {}).items():
            if cell_type in modules:
                visit(cell_type, count * number)

    visit(tops[0], 1)

    units = [dict(logic=0, lut4=0, ccu2c=0, dpr=0, ff=0, ebr=0) for _ in ESTIMATES]
    per_module = {}
    for name, module in modules.items():
        if instances[name] == 0:
            problems.append(f"module {names[name]} ({name}) is not instantiated under {top}")
            continue
        cells = module.get("num_cells_by_type")
        if cells is None:
            problems.append(f"module {name} has no cell list")
            continue
        own = dict(logic=0, lut4=0, ccu2c=0, dpr=0, ff=0, ebr=0)
        for cell_type, number in cells.items():
            if cell_type in modules:
                continue
            kind = cell_type
            if kind in LOGIC_CELLS:
                own["logic"] += LOGIC_CELLS[kind] * number
                own[{"LUT4": "lut4", "CCU2C": "ccu2c", "TRELLIS_DPR16X4": "dpr"}[kind]] += number
            elif kind in FLIP_FLOPS:
                own["ff"] += number
            elif kind in BLOCK_RAMS:
                own["ebr"] += number
            elif kind not in OTHER_CELLS:
                problems.append(f"module {names[name]}: unknown cell type {cell_type}")
        base = names[name]
        entry = per_module.setdefault(base, dict(instances=0, logic=0, lut4=0, ccu2c=0, dpr=0, ff=0, ebr=0))
        entry["instances"] += instances[name]
        for key in own:
            entry[key] += own[key] * instances[name]
            if base in UNIT_OF:
                units[UNIT_OF[base]][key] += own[key] * instances[name]
    return units, per_module, problems


def print_tables(units, per_module):
    print("| Unit | Instances | Estimate (LUTs) | Logic cells | LUT4 | CCU2C | DPR16X4 | FF | EBR |")
    print("| --- | --- | --- | --- | --- | --- | --- | --- | --- |")
    total = dict(logic=0, lut4=0, ccu2c=0, dpr=0, ff=0, ebr=0)
    for (name, count, estimate), unit in zip(ESTIMATES, units):
        print(f"| {name} | {count} | {estimate:,} | {unit['logic']:,} | {unit['lut4']:,} | {unit['ccu2c']:,} | "
              f"{unit['dpr']:,} | {unit['ff']:,} | {unit['ebr']} |")
        for key in total:
            total[key] += unit[key]
    estimate = sum(row[2] for row in ESTIMATES)
    print(f"| Total | | {estimate:,} | {total['logic']:,} | {total['lut4']:,} | {total['ccu2c']:,} | "
          f"{total['dpr']:,} | {total['ff']:,} | {total['ebr']} |")
    print()
    print("| Module | Unit | Instances | Logic cells | Per instance | LUT4 | CCU2C | DPR16X4 | FF | EBR |")
    print("| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |")
    for base, entry in sorted(per_module.items(), key=lambda item: (UNIT_OF.get(item[0], 99), -item[1]["logic"])):
        unit = ESTIMATES[UNIT_OF[base]][0] if base in UNIT_OF else "none"
        each = entry["logic"] / entry["instances"]
        print(f"| `{base}` | {unit} | {entry['instances']} | {entry['logic']:,} | {each:,.0f} | {entry['lut4']:,} | "
              f"{entry['ccu2c']:,} | {entry['dpr']:,} | {entry['ff']:,} | {entry['ebr']} |")


def self_test(modules, top):
    """A stat with a module renamed, one left out and a cell type unknown here must each fail."""
    renamed = dict(modules)
    victim = next(name for name in modules if base_name(name) == "frag_buffer")
    renamed["mystery_unit" + victim[victim.find("$"):]] = renamed.pop(victim)
    for module in renamed.values():
        cells = module.get("num_cells_by_type", {})
        if victim in cells:
            cells = dict(cells)
            cells["mystery_unit" + victim[victim.find("$"):]] = cells.pop(victim)
            module["num_cells_by_type"] = cells
    if not tabulate(renamed, top)[2]:
        return "a module that belongs to no unit was not caught"
    missing = {name: module for name, module in modules.items() if base_name(name) != "event_packer"}
    if not tabulate(missing, top)[2]:
        return "a module missing from the synthesis was not caught"
    unknown = json.loads(json.dumps(modules))
    unknown[victim]["num_cells_by_type"]["TRELLIS_MYSTERY"] = 1
    if not tabulate(unknown, top)[2]:
        return "an unknown cell type was not caught"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stat", help="JSON from Yosys stat -json of a hierarchical synthesis")
    parser.add_argument("--top", default="daq_top")
    arguments = parser.parse_args()
    try:
        modules = load(arguments.stat)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        return 1
    units, per_module, problems = tabulate(modules, arguments.top)
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        return 1
    failure = self_test(modules, arguments.top)
    if failure:
        print(f"FAIL {failure}")
        return 1
    print_tables(units, per_module)
    return 0


if __name__ == "__main__":
    sys.exit(main())
