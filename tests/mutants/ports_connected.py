#!/usr/bin/env python3
"""Fail when a miter leaves a port of a copy's module unconnected.

An output that the RTL gains after a miter was written stays unconnected in
the miter and is then never compared, so every cell whose type is a module
of the design must connect every port of that module.

usage: ports_connected.py DESIGN.json NAME
"""
import json
import sys


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[-1])
        return 2
    path, name = sys.argv[1], sys.argv[2]
    try:
        with open(path) as handle:
            modules = json.load(handle)["modules"]
    except (OSError, ValueError, KeyError) as error:
        print(f"{name}: cannot read {path}: {error}")
        return 2

    checked = 0
    missing = []
    for module_name, module in sorted(modules.items()):
        for cell_name, cell in sorted(module.get("cells", {}).items()):
            child = modules.get(cell["type"])
            if child is None:
                continue
            checked += 1
            for port in sorted(set(child.get("ports", {})) - set(cell.get("connections", {}))):
                missing.append(f"{module_name}.{cell_name} ({cell['type']}) port {port}")

    if checked == 0:
        print(f"{name}: no instance of a design module found in {path}")
        return 2
    for line in missing[:10]:
        print(f"{name}: unconnected {line}")
    if missing:
        print(f"{name}: {len(missing)} ports of the copies are unconnected in the miter")
        return 2
    print(f"{name}: every port of {checked} module instances is connected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
