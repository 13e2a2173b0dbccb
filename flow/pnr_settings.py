#!/usr/bin/env python3
"""Netlist for place and route with router2's settings added.

nextpnr-ecp5 0.11.1 reads the "settings" of the JSON netlist's top module
into its own settings, and router2 reads its parameters from there; there
is no command-line option for them. router2 searches each net only inside
the net's bounding box and a margin, 3 tiles by default, and widens a
net's box by one tile on each side only after every third iteration in
which the net was still overused. On the full design the overuse sits in
one part of the left half (runs/pnr-15-routability.md), where a net with
a box of 3 tiles more finds no way round the congested tiles. A margin of
8 tiles lowered router2's overuse at its 26th iteration on every seed
placed with it (runs/pnr-16-router-margin.md).

router2 multiplies the cost of a wire shared by several nets by a weight
that starts at 0.5 and grows by currCongWeightMult every iteration, 2 by
default, against a history cost that grows by one for each iteration in
which the wire was overused. With the factor of 2 the sharing weight
passes 10^8 by iteration 30, and from then on the history hardly counts:
most runs of the full design reached their lowest overuse between
iterations 29 and 54 and then rose by thousands of wires. With 1.3, the
default of VPR 8.1's router, the same placements of b554585 came lower on
all four seeds tried, and seed 8, stuck at 27 overused wires with the
factor of 2, routed; seeds 1, 3 and 4 still rose again
(runs/pnr-18-clusters-and-congestion.md).

    pnr_settings.py IN OUT      write IN with the settings added to OUT
    pnr_settings.py --check J   J was written by nextpnr (--write): fail
                                unless it holds every setting below
"""
import json
import sys

SETTINGS = {
    "router2/bbMargin/x": "8",
    "router2/bbMargin/y": "8",
    "router2/currCongWeightMult": "1.3",
}


def top_module(design):
    tops = [name for name, module in design.get("modules", {}).items()
            if "top" in module.get("attributes", {})]
    if len(tops) != 1:
        raise SystemExit("pnr_settings: expected one top module, found %d" % len(tops))
    return design["modules"][tops[0]]


def main(argv):
    if len(argv) == 3 and argv[1] == "--check":
        design = json.load(open(argv[2]))
        held = {}
        for module in design.get("modules", {}).values():
            held.update(module.get("settings", {}))
        wrong = {k: held.get(k) for k, v in SETTINGS.items() if held.get(k) != v}
        if wrong:
            print("settings missing or different in %s: %s" % (argv[2], wrong))
            return 1
        print("nextpnr holds " + ", ".join("%s = %s" % kv for kv in sorted(SETTINGS.items())))
        return 0
    if len(argv) != 3:
        print(__doc__)
        return 2
    design = json.load(open(argv[1]))
    top_module(design).setdefault("settings", {}).update(SETTINGS)
    with open(argv[2], "w") as out:
        json.dump(design, out)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
