# Worst routed delays on the block RAM read pins, run by nextpnr after routing

import os
import re

output_path = os.environ.get("RAM_PIN_DELAYS", "ram_pin_delays.txt")

READ_INPUTS = {"enable": re.compile(r"CEB$"), "address": re.compile(r"ADB\d+$")}

worst = {"enable": (0.0, ""), "address": (0.0, ""), "data": (0.0, "")}
for name, cell in ctx.cells:
    if cell.type != "DP16KD":
        continue
    for port_name, port in cell.ports:
        net = port.net
        if net is None:
            continue
        for user in net.users:
            delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
            if re.match(r"DOB\d+$", port_name) and user.cell is not None:
                key, where = "data", f"{name}.{port_name} -> {user.cell.name}.{user.port}"
            elif user.cell is not None and user.cell.name == name:
                key = next((key for key, pattern in READ_INPUTS.items() if pattern.search(port_name)), None)
                where = f"{net.name} -> {name}.{port_name}"
            else:
                continue
            if key is not None and delay > worst[key][0]:
                worst[key] = (delay, where)

with open(output_path, "w") as output:
    for key, (delay, where) in worst.items():
        output.write(f"block RAM read {key}: worst routed net {delay:.2f} ns, {where}\n")
