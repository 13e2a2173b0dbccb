# Routed delay of every net sink, with cell types and clocks, run by nextpnr
# after routing for flow/endpoint_slack.py
#
# A net with sinks but no routed wire fails the run. nextpnr 0.11.1 leaves
# a net driven by a DCCA without wires, and exits with status 0, when no
# global that may drive fabric pins is free, and its timing then gives
# every sink a delay of 0 (runs/pnr-15-routability.md).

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
unrouted = []
for name, net in ctx.nets:
    if net.driver.cell is None:
        continue
    sinks = []
    for user in net.users:
        sinks.append([user.cell.name, user.port, ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))])
    nets.append([name, net.driver.cell.name, net.driver.port, sinks])
    # The wire map's iterator has no __iter__, so it is walked in a plain loop
    routed = False
    for _ in net.wires:
        routed = True
        break
    if sinks and not routed:
        unrouted.append(name)

with open(output_path, "w") as handle:
    json.dump({"cells": cells, "nets": nets, "unrouted": unrouted}, handle)

if unrouted:
    raise RuntimeError("%d nets with sinks have no routed wire: %s" % (len(unrouted), ", ".join(unrouted[:10])))
