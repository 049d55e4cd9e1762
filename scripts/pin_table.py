#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

GROUPS = [
    ("Clocks and resets", re.compile(r"^\w+_(clk|rst_n)$")),
    ("FRL link", re.compile(r"^frl_")),
    ("TMDS", re.compile(r"^tmds_")),
    ("PLL", re.compile(r"^pll_")),
    ("Configuration (AXI4-Lite)", re.compile(r"^(s_axi_|cfg_)")),
    ("Scan", re.compile(r"^scan_")),
]
EDGE_NAMES = {"N": "north", "E": "east", "S": "south", "W": "west"}
EDGE_ORDER = "WNES"

# Pins are on a 1 nm grid, so spacings that differ by less than half of it
# are equal.
GRID = 0.001


def fail(text):
    sys.exit(f"pin_table: {text}")


def read_lef(path):
    size = None
    pins = {}
    pin = None
    layer = None
    in_obs = False
    with open(path) as lef:
        for number, raw in enumerate(lef, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            where = f"{path}:{number}"

            if in_obs:
                if words == ["END"]:
                    in_obs = False
                continue
            if pin is None:
                if words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
                elif words[0] == "OBS":
                    in_obs = True
                continue

            if words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] in ("PORT", "SHAPE"):
                pass
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 5 and layer:
                pin["shapes"].append((layer, *map(float, words[1:])))
            elif words == ["END"]:
                layer = None
            elif words[0] == "END" and words[1:] == [pin["name"]]:
                if not pin["shapes"] or not pin["direction"]:
                    fail(f"{where}: pin {pin['name']} has no direction or no shape")
                pins[pin["name"]] = pin
                pin = None
            else:
                fail(f"{where}: unparsed line in pin {pin['name']}: {line}")
    if size is None or not pins:
        fail(f"{path}: no block size or no pins")
    return size, pins


def place(pin, width, height):
    """Edge, layer and position along the edge of a signal pin."""
    if len(pin["shapes"]) != 1:
        fail(f"pin {pin['name']} has {len(pin['shapes'])} shapes, one expected")
    layer, x0, y0, x1, y1 = pin["shapes"][0]
    if abs(x0) < GRID:
        return "W", layer, (y0 + y1) / 2
    if abs(x1 - width) < GRID:
        return "E", layer, (y0 + y1) / 2
    if abs(y0) < GRID:
        return "S", layer, (x0 + x1) / 2
    if abs(y1 - height) < GRID:
        return "N", layer, (x0 + x1) / 2
    fail(f"pin {pin['name']} at ({x0}, {y0}) is on no edge of the block")


def split_name(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def rows_of(entries):
    """Table rows of one port or bus, compacting evenly spaced runs.

    entries: (index, edge, layer, position) sorted by index
    """
    runs = []
    for entry in entries:
        if runs:
            run = runs[-1]
            last = run[-1]
            same_side = entry[0] == last[0] + 1 and entry[1:3] == last[1:3]
            if same_side and len(run) == 1:
                run.append(entry)
                continue
            if same_side and abs((entry[3] - last[3]) - (last[3] - run[-2][3])) < GRID / 2:
                run.append(entry)
                continue
        runs.append([entry])

    # A run of two is a pair, not a bus range.
    split = []
    for run in runs:
        if len(run) == 2:
            split.extend([[run[0]], [run[1]]])
        else:
            split.append(run)
    return split


def position_text(run):
    if len(run) == 1:
        return f"{run[0][3]:.3f}", ""
    first, last = run[0][3], run[-1][3]
    pitch = abs(last - first) / (len(run) - 1)
    return f"{first:.3f} to {last:.3f}", f"{pitch:.3f}"


def main():
    if len(sys.argv) != 3:
        fail("usage: pin_table.py BLOCK.lef OUT.rst")
    lef_path, out_path = sys.argv[1:]
    (width, height), pins = read_lef(lef_path)

    supplies = []
    grouped = defaultdict(dict)
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(pin)
            continue
        group = next((title for title, pattern in GROUPS if pattern.search(name)), None)
        if group is None:
            fail(f"pin {name} belongs to no interface")
        base, index = split_name(name)
        edge, layer, position = place(pin, width, height)
        grouped[group].setdefault(base, []).append((index, edge, layer, position, pin["direction"]))

    signal_count = len(pins) - len(supplies)
    lines = [
        ".. generated by make pin_table (scripts/pin_table.py) from the block LEF view; do not edit",
        "",
        "Pins",
        "====",
        "",
        f"The block LEF view of ``weywot_ftc`` is {width:.2f} by {height:.2f} um and has {len(pins)} pins,",
        f"{signal_count} signal pins and {len(supplies)} supplies. Every signal pin is one rectangle on the",
        "block edge. Its position is the centre of the pin, measured from the south-west corner",
        "of the block, along y for pins on the west and east edges and along x for pins on the",
        "north and south edges. The bits of a bus that are evenly spaced in index order are given",
        "as one range with its pitch, and the range starts at the position of the lowest bit.",
        "",
    ]

    for title, _ in GROUPS:
        ports = grouped.get(title)
        if not ports:
            continue
        lines += [title, "-" * len(title), "", ".. list-table::", "   :header-rows: 1", ""]
        lines += ["   * - pin", "     - direction", "     - edge", "     - layer", "     - position (um)", "     - pitch (um)"]
        rows = []
        for base, entries in ports.items():
            entries.sort(key=lambda entry: -1 if entry[0] is None else entry[0])
            direction = entries[0][4].lower()
            for run in rows_of([entry[:4] for entry in entries]):
                if run[0][0] is None:
                    label = base
                elif len(run) == 1:
                    label = f"{base}[{run[0][0]}]"
                else:
                    label = f"{base}[{run[-1][0]}:{run[0][0]}]"
                rows.append((EDGE_ORDER.index(run[0][1]), min(entry[3] for entry in run), label, direction, run))
        for _, _, label, direction, run in sorted(rows):
            position, pitch = position_text(run)
            lines += [
                f"   * - ``{label}``",
                f"     - {direction}",
                f"     - {EDGE_NAMES[run[0][1]]}",
                f"     - {run[0][2]}",
                f"     - {position}",
                f"     - {pitch}".rstrip(),
            ]
        lines.append("")

    lines += ["Supplies", "--------", "", ".. list-table::", "   :header-rows: 1", ""]
    lines += ["   * - pin", "     - use", "     - layer", "     - straps", "     - x of the first and last strap (um)", "     - y span (um)"]
    for pin in sorted(supplies, key=lambda pin: pin["name"]):
        layers = {shape[0] for shape in pin["shapes"]}
        centres = sorted((shape[1] + shape[3]) / 2 for shape in pin["shapes"])
        spans = {(shape[2], shape[4]) for shape in pin["shapes"]}
        if len(layers) != 1 or len(spans) != 1:
            fail(f"supply {pin['name']} is not one set of equal straps")
        (y0, y1), = spans
        lines += [
            f"   * - ``{pin['name']}``",
            f"     - {pin['use'].lower()}",
            f"     - {layers.pop()}",
            f"     - {len(centres)}",
            f"     - {centres[0]:.3f} to {centres[-1]:.3f}",
            f"     - {y0:.3f} to {y1:.3f}",
        ]
    lines.append("")

    with open(out_path, "w") as out:
        out.write("\n".join(lines))


if __name__ == "__main__":
    main()
