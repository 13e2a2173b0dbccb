# Routed delay of every net sink, with cell types and clocks, run by nextpnr
# after routing for flow/endpoint_slack.py

import json
import os

output_path = os.environ.get("PNR_NET_DELAYS", "net_delays.json")

cells = {}
for name, cell in ctx.cells:
    entry = {"type": str(cell.type)}
    for port in ("CLK", "CLKA", "CLKB", "WCK"):
        if port in cell.ports and cell.ports[port].net is not None:
            entry[port] = cell.ports[port].net.name
    if entry["type"] == "DP16KD":
        for side in "AB":
            key = "REGMODE_" + side
            entry[key] = str(cell.params[key]) if key in cell.params else "NOREG"
    cells[name] = entry

nets = []
for name, net in ctx.nets:
    if net.driver.cell is None:
        continue
    sinks = []
    for user in net.users:
        sinks.append([user.cell.name, user.port, ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))])
    nets.append([name, net.driver.cell.name, net.driver.port, sinks])

with open(output_path, "w") as handle:
    json.dump({"cells": cells, "nets": nets}, handle)
