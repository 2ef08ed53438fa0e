#!/usr/bin/env python3
# ============================================================================
# eco_wires.py : nets whose routing the late change altered
# ============================================================================
"""Compare the NETS sections of the frozen and the ECO lane's final DEF.

Prints the count of frozen nets whose routing differs, the nets added and
removed, and the names of the changed nets with --list.
"""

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
    if listing:
        for name in changed:
            print(name)


if __name__ == "__main__":
    main(sys.argv[1:])
