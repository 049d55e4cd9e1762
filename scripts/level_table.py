"""The two levels side by side, from each level's whole sign-off and own checks.

usage: level_table.py NAME RUN SIGNOFF_DIR FLOW_DIR NAME RUN SIGNOFF_DIR FLOW_DIR
(RUN says which run the sign-off folder holds)
"""
import json
import re
import sys
from pathlib import Path


def fail(text):
    sys.exit(f"level_table: {text}")


def read_level(name, run, signoff_dir, flow_dir):
    report = Path(signoff_dir) / "report.json"
    if not report.is_file():
        fail(f"no {report}")
    data = json.loads(report.read_text())
    if data.get("verdict") != "PASS":
        fail(f"{report} is not a passing run ({data.get('verdict')})")
    level = {"name": name, "run": signoff_dir, "description": run, "figures": data["figures"]}

    hold_log = Path(flow_dir) / "check_hold.log"
    if not hold_log.is_file():
        fail(f"no {hold_log}")
    match = re.search(r"^hold cells (\d+), ([\d.]+) um2 of ([\d.]+) um2 standard-cell area: ([\d.]+)%",
                      hold_log.read_text(), re.M)
    if not match:
        fail(f"no hold-cell line in {hold_log}")
    level["hold"] = match.groups()

    tree_log = Path(flow_dir) / "check_clock_tree.log"
    if not tree_log.is_file():
        fail(f"no {tree_log}")
    trees = {}
    for line in tree_log.read_text().splitlines():
        fields = line.split()
        if len(fields) >= 6 and fields[0].endswith("_clk") and fields[1] == "SS":
            trees[fields[0]] = (int(fields[2]), float(fields[4]), float(fields[5]))
    if set(trees) != {"link_clk", "pix_clk", "cfg_clk", "scan_clk"}:
        fail(f"clock table of {tree_log} has {sorted(trees)}")
    level["trees"] = trees
    return level


def figure(level, key):
    if key not in level["figures"]:
        fail(f"{level['run']} has no figure {key}")
    return level["figures"][key]


def main():
    if len(sys.argv) != 9:
        fail("give NAME RUN SIGNOFF_DIR FLOW_DIR for each of two levels")
    levels = [read_level(*sys.argv[1:5]), read_level(*sys.argv[5:9])]

    rows = []

    def add(label, values):
        rows.append([label] + values)

    def each(key, form):
        return [form.format(figure(level, key)) for level in levels]

    add("synthesized cells", each("synth_cells", "{:,}"))
    add("placed cells", each("placed_cells", "{:,}"))
    add("flip-flops", each("registers", "{:,}"))
    add("standard-cell area (um2)", each("cell_area_um2", "{:,.1f}"))
    add("macro area (um2)", each("macro_area_um2", "{:,.1f}"))
    add("core (um)", [f"{figure(l, 'core_width_um'):.2f} x {figure(l, 'core_height_um'):.2f}" for l in levels])
    add("core area (um2)", each("core_area_um2", "{:,.1f}"))
    add("die (um)", [f"{figure(l, 'die_width_um'):.2f} x {figure(l, 'die_height_um'):.2f}" for l in levels])
    add("die area (um2)", each("die_area_um2", "{:,.1f}"))
    add("utilization (%)", each("utilisation_pct", "{:.1f}"))
    add("power at the workload (mW)", each("power_mw", "{:.2f}"))
    for group in ("macro", "sequential", "clock", "combinational", "leakage"):
        add(f"  {group} (mW)", each(f"{group}_power_mw", "{:.2f}"))
    add("wire length (um)", each("wire_length_um", "{:,.0f}"))
    add("hold cells", [f"{int(l['hold'][0]):,}, {float(l['hold'][1]):.1f} um2, {l['hold'][3]}%" for l in levels])
    for clock in ("link_clk", "pix_clk", "cfg_clk", "scan_clk"):
        add(f"{clock} sinks, insertion and skew at SS (ps)",
            [f"{l['trees'][clock][0]:,}, {l['trees'][clock][1]:.1f}, {l['trees'][clock][2]:.1f}" for l in levels])
    for mode in ("func", "shift", "capture"):
        for corner in ("SS", "TT", "FF"):
            add(f"setup / hold {mode} {corner} (ps)",
                [f"{1000 * figure(l, f'setup_slack_{mode}_{corner}_ns'):+.1f} / "
                 f"{1000 * figure(l, f'hold_slack_{mode}_{corner}_ns'):+.1f}" for l in levels])
    add("IR drop (%)", each("ir_drop_pct", "{:.2f}"))

    print("Levels compared")
    print("===============")
    print()
    print("Written by scripts/level_table.py (make level_table) from the whole")
    print("sign-off of each level and its own clock tree and hold checks:")
    print()
    for level in levels:
        print(f"- {level['name']}: {level['description']} (``{level['run']}``)")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in [["item"] + [level["name"] for level in levels]] + rows:
        print(f"   * - {row[0].strip()}")
        for value in row[1:]:
            print(f"     - {value}")


main()
