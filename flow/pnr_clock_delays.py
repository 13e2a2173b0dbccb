# Routed clock delays to every I/O register, run by nextpnr after routing

# nextpnr's timing report and its detailed net timings list data endpoints
# only: clock pins are not timed, and the I/O register output into its pad
# (IOLDO) is ignored. The forwarded clocks and the RGMII clocks are therefore
# traced here, net by net back to their PLL output or pad, with the same
# routed sink delay that the timing analyser uses.

import json
import os

output_path = os.environ.get("PNR_CLOCK_DELAYS", "clock_delays.json")


def sink_delay(net, cell_name, port_name):
    for user in net.users:
        if user.cell.name == cell_name and user.port == port_name:
            return ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
    raise KeyError(f"{cell_name}.{port_name} is not a sink of {net.name}")


def clock_path(cell, port_name):
    hops = []
    while True:
        net = cell.ports[port_name].net
        hops.append({"net": net.name, "sink": f"{cell.name}.{port_name}",
                     "delay": sink_delay(net, cell.name, port_name)})
        driver = net.driver.cell
        if driver is None:
            return hops, "undriven"
        if driver.type == "DCCA":
            cell, port_name = driver, "CLKI"
            continue
        return hops, f"{driver.name}.{net.driver.port} ({driver.type})"


def pad_registers():
    result = {}
    for name, cell in ctx.cells:
        if cell.type not in ("IOLOGIC", "SIOLOGIC"):
            continue
        pad = name.split("$")[0]
        entry = {"cell": name, "bel": str(cell.bel)}
        for port_name in ("CLK", "ECLK"):
            if port_name in cell.ports and cell.ports[port_name].net is not None:
                hops, source = clock_path(cell, port_name)
                entry[port_name] = {"source": source, "hops": hops,
                                    "delay": sum(hop["delay"] for hop in hops)}
        if "IOLDO" in cell.ports and cell.ports["IOLDO"].net is not None:
            net = cell.ports["IOLDO"].net
            entry["to_pad"] = 0.0
            for user in net.users:
                if user.cell.type == "TRELLIS_IO":
                    entry["to_pad"] += ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
        result[pad] = entry
    return result


try:
    report = {"registers": pad_registers()}
except Exception as error:
    report = {"error": f"{type(error).__name__}: {error}"}

with open(output_path, "w") as handle:
    json.dump(report, handle, indent=1, sort_keys=True)
