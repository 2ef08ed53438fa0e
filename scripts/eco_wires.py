#!/usr/bin/env python3
# ============================================================================
# eco_wires.py : nets whose routing an ECO altered
# ============================================================================
"""Compare the NETS sections of the frozen and the ECO lane's final DEF.

Prints the count of frozen nets whose routing differs, the nets added and
removed, and the names of the changed nets with --list.
"""

import re
import sys


def routed_nets(path):
    with open(path) as stream:
        text = stream.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise SystemExit("eco_wires.py: %s has no NETS section" % path)
    nets = {}
    for block in text[start:end].split(";\n"):
        block = block.strip()
        if not block.startswith("- "):
            continue
        routing = block.find("+ ROUTED")
        nets[block.split()[1]] = block[routing:] if routing >= 0 else ""
    if not nets:
        raise SystemExit("eco_wires.py: %s lists no net" % path)
    return nets


# Wire segments and vias of one net's routing, by layer. A statement runs
# on the layer that follows ROUTED or NEW, and a via such as VIA45_... or
# VIA12... sits on the cut layer of its first digit (V4, V1).
def shapes_by_layer(routing):
    shapes = {}
    for statement in re.split(r"\+ ROUTED|\bNEW\b", routing):
        words = statement.split()
        if not words:
            continue
        layer = words[0]
        points = re.findall(r"\(([^)]*)\)", statement)
        shapes.setdefault(layer, set()).add(" ".join(" ".join(point.split()) for point in points))
        for via in re.findall(r"\b(VIA(\d)\d\w*)", statement):
            shapes.setdefault("V" + via[1], set()).add(statement.strip())
    return shapes


def changed_layers(frozen, eco, names):
    layers = set()
    for name in names:
        old = shapes_by_layer(frozen.get(name, ""))
        new = shapes_by_layer(eco.get(name, ""))
        for layer in set(old) | set(new):
            if old.get(layer) != new.get(layer):
                layers.add(layer)
    return sorted(layers)


def main(arguments):
    listing = "--list" in arguments
    paths = [argument for argument in arguments if argument != "--list"]
    if len(paths) != 2:
        raise SystemExit("usage: eco_wires.py [--list] FROZEN.def ECO.def")
    frozen, eco = (routed_nets(path) for path in paths)
    kept = set(frozen) & set(eco)
    changed = sorted(name for name in kept if frozen[name] != eco[name])
    print("frozen nets   %6d" % len(frozen))
    print("rerouted      %6d  (frozen nets whose routing differs)" % len(changed))
    print("added         %6d" % len(set(eco) - set(frozen)))
    print("removed       %6d" % len(set(frozen) - set(eco)))
    touched = changed + sorted(set(eco) ^ set(frozen))
    print("layers        %s  (wires or vias differ)" % " ".join(changed_layers(frozen, eco, touched)))
    if listing:
        for name in changed:
            print(name)


if __name__ == "__main__":
    main(sys.argv[1:])
