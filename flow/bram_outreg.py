#!/usr/bin/env python3
"""Move the fabric register behind a block RAM read port into the RAM's output register."""

# Yosys maps every inferred RAM to DP16KD without its output register, so a
# read costs the RAM's 4.26 ns clock to output plus the hop to the register
# that the RTL puts behind it. With REGMODE OUTREG the output leaves the RAM
# 0.72 ns after the clock. A read port is converted only when every output
# bit in use drives exactly one flip-flop on the port's clock and nothing
# else, with no set or reset on it and one clock enable shared by all of
# them. That register then behaves exactly as the RAM's output register
# with OCE on the same enable. Ports of 36 bits are left alone.

import argparse
import collections
import json
import sys


def width(value):
    return int(value, 2) if set(value) <= {"0", "1"} else int(value)


def convertible(cells, sinks, ram, port):
    """Return the flip-flops behind the port's outputs, or the reason there are none."""
    connections = ram["connections"]
    clock = connections["CLK" + port][0]
    registers = []
    enables = set()
    for bit in range(18):
        output = connections.get(f"DO{port}{bit}", [None])[0]
        users = sinks.get(output, [])
        if not users:
            continue
        if len(users) != 1:
            return None, f"DO{port}{bit} drives {len(users)} inputs"
        name, pin, _ = users[0]
        register = cells[name]
        if register["type"] != "TRELLIS_FF" or pin != "DI":
            return None, f"DO{port}{bit} drives {register['type']}.{pin}"
        ports = register["connections"]
        settings = {key: str(value).strip() for key, value in register["parameters"].items()}
        if ports["CLK"][0] != clock or settings.get("CLKMUX", "CLK") != "CLK":
            return None, f"DO{port}{bit} register on another clock"
        if ports.get("LSR", ["0"])[0] != "0" or settings.get("LSRMUX", "LSR") != "LSR":
            return None, f"DO{port}{bit} register with a set or reset"
        if settings.get("REGSET", "RESET") != "RESET" or settings.get("GSR", "DISABLED") != "DISABLED":
            return None, f"DO{port}{bit} register starts at one or follows GSR"
        if settings.get("CEMUX", "CE") == "1":
            enable = "1"
        elif settings.get("CEMUX", "CE") == "CE":
            enable = ports.get("CE", ["1"])[0]
        else:
            return None, f"DO{port}{bit} register with an inverted enable"
        enables.add(enable)
        registers.append((bit, name))
    if not registers:
        return None, "no output in use"
    if len(enables) != 1:
        return None, "registers on different enables"
    return (registers, enables.pop()), None


def absorb(module):
    cells = module["cells"]
    sinks = collections.defaultdict(list)
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input":
                for index, bit in enumerate(bits):
                    sinks[bit].append((name, pin, index))

    report = []
    for name in sorted(name for name, cell in cells.items() if cell["type"] == "DP16KD"):
        ram = cells[name]
        parameters = ram["parameters"]
        for port in "AB":
            if width(parameters[f"DATA_WIDTH_{port}"]) == 36:
                continue
            if parameters.get(f"REGMODE_{port}", "NOREG") != "NOREG":
                continue
            found, reason = convertible(cells, sinks, ram, port)
            if found is None:
                if reason != "no output in use":
                    report.append(f"kept    {name} port {port}: {reason}")
                continue
            registers, enable = found
            for bit, register in registers:
                ram["connections"][f"DO{port}{bit}"] = cells[register]["connections"]["Q"]
                del cells[register]
            parameters[f"REGMODE_{port}"] = "OUTREG"
            ram["connections"][f"OCE{port}"] = [enable]
            report.append(f"outreg  {name} port {port}: {len(registers)} registers, enable {enable}")
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="daq_top")
    args = parser.parse_args()

    design = json.load(open(args.netlist))
    try:
        module = design["modules"][args.top]
    except KeyError:
        print(f"FAIL no module {args.top} in {args.netlist}")
        return 1
    report = absorb(module)
    for line in report:
        print(line)
    converted = sum(line.startswith("outreg") for line in report)
    print(f"{converted} read ports converted to the output register")
    with open(args.output, "w") as output:
        json.dump(design, output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
