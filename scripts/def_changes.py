#!/usr/bin/env python3
"""List what a metal-only change altered between two DEF files.

Usage: def_changes.py START.def FINAL.def REPORT

Components must be equal (name, cell, place and orientation), fillers
included. Each net's pins and its routing statements are compared, and every
net whose pins or wires differ is listed with what changed. Exit status 1 if
a component differs or either file can't be read.
"""

import re
import sys


def read_def(path):
    components = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section == "components" and stripped.startswith("- "):
                fields = stripped.split()
                components[fields[1]] = " ".join(fields[2:])
            elif section == "nets":
                if stripped.startswith("- "):
                    name = stripped.split()[1]
                    current = {"pins": [], "wires": []}
                    nets[name] = current
                    stripped = stripped[2 + len(name):].strip()
                if current is None:
                    continue
                if stripped.startswith("+ ROUTED") or stripped.startswith("NEW") or current["wires"] and not stripped.startswith("+"):
                    current["wires"].append(stripped.rstrip(";").strip())
                else:
                    current["pins"].extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped))
                if stripped.endswith(";"):
                    current = None
    if not components or not nets:
        raise ValueError(f"{path}: no COMPONENTS or NETS section")
    return components, nets


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    try:
        start_components, start_nets = read_def(sys.argv[1])
        final_components, final_nets = read_def(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"MISS def_changes: {error}")
        return 1

    status = 0
    lines = []
    moved = [name for name in start_components if final_components.get(name) != start_components[name]]
    added = [name for name in final_components if name not in start_components]
    for name in moved + added:
        lines.append(f"component {name}: {start_components.get(name, 'absent')} -> {final_components.get(name, 'absent')}")
    if moved or added:
        print(f"MISS def_changes: {len(moved)} components removed, moved or changed, {len(added)} added")
        status = 1

    new_nets = sorted(set(final_nets) - set(start_nets))
    gone_nets = sorted(set(start_nets) - set(final_nets))
    pins_changed = []
    wires_only = []
    for name in sorted(set(start_nets) & set(final_nets)):
        before = start_nets[name]
        after = final_nets[name]
        if sorted(before["pins"]) != sorted(after["pins"]):
            pins_changed.append(name)
        elif sorted(before["wires"]) != sorted(after["wires"]):
            wires_only.append(name)

    lines += [f"new {name}" for name in new_nets]
    lines += [f"removed {name}" for name in gone_nets]
    lines += [f"pins {name}" for name in pins_changed]
    lines += [f"wires {name}" for name in wires_only]
    with open(sys.argv[3], "w") as report:
        report.write("\n".join(lines) + "\n")

    print(f"def_changes: components {len(start_components)} equal {len(start_components) - len(moved)}, "
          f"nets new {len(new_nets)}, removed {len(gone_nets)}, with changed pins {len(pins_changed)}, "
          f"rerouted with the same pins {len(wires_only)}")
    return status


if __name__ == "__main__":
    sys.exit(main())
