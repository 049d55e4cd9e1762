#!/usr/bin/env python3
# The sign-off's group figures are checked against the sum of its instance
# table, grouped by the register and clock lists of the same run, so that a
# changed table layout stops the script instead of skewing the estimate.

import argparse
import json
import math
import os
import re
import sys
import textwrap

FIGURES = (
    "power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
    "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
    "macro_power_mw", "pad_power_mw", "workload_ns", "workload_energy_nj",
)
GROUPS = ("macro", "clock", "sequential", "combinational", "pad")
TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.001

# instances whose activity follows the active video
LINE_BUFFER = "u_lbuf."
PIXEL_PATH = ("u_lbuf.", "u_tmds0.", "u_tmds1.", "u_tmds2.", "u_scr.")
GATES = ("u_wclk_gate.u_icg", "u_rclk_gate.u_icg")
MACRO_PIN_BUFFER = re.compile(r"^clkbuf_macro_\d+$")


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable("%s: %r is not a number" % (where, text))
    if not math.isfinite(value):
        raise Unreadable("%s: %r is not finite" % (where, text))
    return value


def read_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise Unreadable("%s: missing" % path)
    try:
        with open(path) as handle:
            report = json.load(handle)
    except ValueError as error:
        raise Unreadable("%s: %s" % (path, error))
    power = report.get("checks", {}).get("power")
    if not isinstance(power, dict):
        raise Unreadable("%s: no power check" % path)
    if power.get("status") != "pass":
        raise Unreadable("%s: power check status %r" % (path, power.get("status")))
    figures = {}
    for name in FIGURES:
        entry = power.get("figures", {}).get(name)
        if not isinstance(entry, dict) or not isinstance(entry.get("value"), (int, float)):
            raise Unreadable("%s: power figure %s missing" % (path, name))
        figures[name] = float(entry["value"])
    return figures


def read_groups(folder):
    path = os.path.join(folder, "power", "clocks.log")
    if not os.path.isfile(path):
        raise Unreadable("%s: missing" % path)
    groups = {}
    finished = False
    with open(path) as handle:
        for count, line in enumerate(handle, 1):
            fields = line.split()
            if line.rstrip("\n") == "SCRIPT FINISHED":
                finished = True
            elif fields and fields[0] == "GROUP":
                if len(fields) != 3 or fields[1] not in ("clock", "sequential"):
                    raise Unreadable("%s:%d: group line not read" % (path, count))
                # clock wins over sequential, and the sums against the report check that
                if groups.get(fields[2]) != "clock":
                    groups[fields[2]] = fields[1]
            elif not fields or fields[0] != "CLOCK" or len(fields) != 4:
                raise Unreadable("%s:%d: line not read" % (path, count))
    if not finished or not groups:
        raise Unreadable("%s: no group lines or cut short" % path)
    return groups


def read_instances(folder, macros, groups):
    path = os.path.join(folder, "power", "instances.tsv")
    if not os.path.isfile(path):
        raise Unreadable("%s: missing" % path)
    instances = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != TABLE_HEADER:
            raise Unreadable("%s:1: header %r" % (path, header))
        for count, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            where = "%s:%d" % (path, count)
            if len(fields) != len(TABLE_HEADER):
                raise Unreadable("%s: %d fields" % (where, len(fields)))
            name, cell = fields[0], fields[1]
            internal, switching, leakage, total = (number(text, where) * 1e3 for text in fields[2:])
            if not math.isclose(internal + switching + leakage, total, rel_tol=1e-5, abs_tol=1e-9):
                raise Unreadable("%s: parts do not add up to the total" % where)
            if name in instances:
                raise Unreadable("%s: %s listed twice" % (where, name))
            group = "macro" if cell in macros else groups.get(name, "combinational")
            instances[name] = {"cell": cell, "group": group, "internal": internal,
                               "switching": switching, "leakage": leakage, "total": total}
    if not instances:
        raise Unreadable("%s: no instances" % path)
    for name in groups:
        if name not in instances:
            raise Unreadable("%s: %s of the group lists is not in the table" % (path, name))
    return instances


def summarize(folder, macros):
    figures = read_report(folder)
    instances = read_instances(folder, macros, read_groups(folder))

    sums = {group: 0.0 for group in GROUPS}
    parts = {"internal": 0.0, "switching": 0.0, "leakage": 0.0}
    for values in instances.values():
        sums[values["group"]] += values["total"]
        for part in parts:
            parts[part] += values[part]
    table_total = sum(sums.values())

    # fixed allowance of the register files, outside the instance table
    register_files = [name for name, values in instances.items() if values["group"] == "macro"]
    allowance = figures["macro_power_mw"] - sums["macro"]
    checks = [
        ("power_mw", table_total + allowance),
        ("clock_power_mw", sums["clock"]),
        ("sequential_power_mw", sums["sequential"]),
        ("combinational_power_mw", sums["combinational"]),
        ("pad_power_mw", sums["pad"]),
        ("internal_power_mw", parts["internal"]),
        ("switching_power_mw", parts["switching"]),
        ("leakage_power_mw", parts["leakage"]),
    ]
    for name, value in checks:
        if abs(figures[name] - value) > TOLERANCE_MW:
            raise Unreadable("%s: %s is %.4f mW, the instance table gives %.4f mW" %
                             (folder, name, figures[name], value))
    if not register_files or allowance < -TOLERANCE_MW:
        raise Unreadable("%s: %d register files, allowance %.4f mW" % (folder, len(register_files), allowance))
    energy = figures["power_mw"] * figures["workload_ns"] * 1e-3
    if abs(energy - figures["workload_energy_nj"]) > 1e-3 * energy:
        raise Unreadable("%s: workload_energy_nj %.1f is not power_mw times workload_ns (%.1f)" %
                         (folder, figures["workload_energy_nj"], energy))
    return {"figures": figures, "instances": instances, "allowance": allowance,
            "register_files": register_files}


def read_timing(path, pattern):
    if not os.path.isfile(path):
        raise Unreadable("%s: missing" % path)
    with open(path) as handle:
        found = re.search(pattern + r"\s*=\s*'\{([^}]*)\}\s*;", handle.read(), re.S)
    if not found:
        raise Unreadable("%s: raster %s not found" % (path, pattern))
    values = [int(text) for text in re.findall(r"\d+", found.group(1))]
    if len(values) != 8:
        raise Unreadable("%s: raster %s has %d values" % (path, pattern, len(values)))
    return values


def active_share(timing):
    h_active, h_front, h_sync, h_back, v_active, v_front, v_sync, v_back = timing
    h_total = h_active + h_front + h_sync + h_back
    v_total = v_active + v_front + v_sync + v_back
    return (h_active * v_active) / (h_total * v_total), h_total, v_total


def scaled_set(run):
    instances = run["instances"]
    chosen = set()

    # line-buffer register files, only where both clock pins sit behind gates
    gated = []
    for name in run["register_files"]:
        wrapper = name[:-len(".u_macro")] if name.endswith(".u_macro") else None
        gates = [wrapper + "." + gate for gate in GATES] if wrapper else []
        if gates and all(gate in instances for gate in gates):
            gated.append(name)
            if name.startswith(LINE_BUFFER):
                chosen.add(name)
                chosen.update(gates)
    line_buffer_files = [name for name in run["register_files"] if name.startswith(LINE_BUFFER)]

    # buffers beside the gated pins
    buffers = [name for name in instances if MACRO_PIN_BUFFER.match(name)]
    if gated and len(buffers) != 2 * len(gated):
        raise Unreadable("%d macro pin buffers for %d gated register files" % (len(buffers), len(gated)))
    if gated:
        chosen.update(buffers)

    for name, values in instances.items():
        if values["group"] == "combinational" and name.startswith(PIXEL_PATH):
            chosen.add(name)
    return chosen, gated, line_buffer_files, buffers


def paragraph(text):
    return textwrap.wrap(text, 78, break_on_hyphens=False) + [""]


def millis(value):
    return "%.2f" % value


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for column, cell in enumerate(row):
            lines.append(("   * - " if column == 0 else "     - ") + cell)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release11", help="sign-off folder of release 1.1")
    parser.add_argument("release20", help="sign-off folder of release 2.0")
    parser.add_argument("--names", nargs=2, metavar=("RELEASE11", "RELEASE20"),
                        help="the runs that made the two folders")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--testbench", default="tb/weywot_ftc_tb.sv")
    parser.add_argument("--bench-package", default="tb/weywot_tb_pkg.sv")
    arguments = parser.parse_args()
    names = arguments.names or [arguments.release11, arguments.release20]

    try:
        with open(arguments.design) as handle:
            macros = set(json.load(handle)["macros"])
    except (OSError, ValueError, KeyError) as error:
        print("power_table: %s: %s" % (arguments.design, error), file=sys.stderr)
        return 1

    try:
        old = summarize(arguments.release11, macros)
        new = summarize(arguments.release20, macros)
        workload = read_timing(arguments.testbench, r"task automatic run_workload\(\);.*?run_timing")
        full = read_timing(arguments.bench_package, r"localparam timing_t TIMING_4K")
        chosen, gated, line_buffer_files, buffers = scaled_set(new)
    except Unreadable as error:
        print("power_table: %s" % error, file=sys.stderr)
        return 1

    workload_share, workload_h, workload_v = active_share(workload)
    full_share, full_h, full_v = active_share(full)
    ratio = full_share / workload_share

    out = ["Power by group, release 1.1 and release 2.0",
           "============================================",
           "",
           ".. generated by make power_table (scripts/power_table.py)",
           ""]
    out += paragraph(
        "The figures are those of sign-off's power check, which runs test=workload on the final "
        "netlist in mode func at the typical corner. Release 1.1 comes from %s, and release 2.0 from %s. "
        "Every figure that takes a register file's typical view or its fixed allowance is an "
        "estimate." % (names[0], names[1]))

    rows = []
    keys = [("total (power_mw)", "power_mw")] + [(group, group + "_power_mw") for group in GROUPS]
    keys += [("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
             ("leakage", "leakage_power_mw")]
    pairs = [(label, old["figures"][key], new["figures"][key]) for label, key in keys]
    pairs.append(("register-file allowance", old["allowance"], new["allowance"]))
    for label, before, after in pairs:
        drop = before - after
        percent = "%.1f" % (100.0 * drop / before) if before > 0 else "-"
        rows.append([label, millis(before), millis(after), millis(drop), percent])
    out += list_table(["figure (mW)", "release 1.1", "release 2.0", "drop (mW)", "drop (%)"], rows)
    out.append("")
    out += paragraph(
        "The five groups add up to the total. So do internal, switching and leakage power with "
        "the allowance of %.1f mW for each of the %d register files, which sign-off adds to the "
        "macro group. The workload lasts %s ns in release 1.1 and %s ns in release 2.0." %
        (new["allowance"] / len(new["register_files"]), len(new["register_files"]),
         "{:,.0f}".format(old["figures"]["workload_ns"]), "{:,.0f}".format(new["figures"]["workload_ns"])))

    out += ["Release 2.0 at 4K60 (estimate)", "------------------------------", ""]
    out += paragraph(
        "The workload's raster has {:,} of {:,} pixels active on {:,} of {:,} lines ({:.1f}% active "
        "video), and the 4K60 raster {:,} of {:,} pixels on {:,} of {:,} lines ({:.1f}%). The power "
        "that follows the active video is therefore taken {:.2f} times as high.".format(
            workload[0], workload_h, workload[4], workload_v, 100.0 * workload_share,
            full[0], full_h, full[4], full_v, 100.0 * full_share, ratio))
    if gated:
        scaled_text = (
            "That is the dynamic power of the %d gated line-buffer register files (their typical "
            "view prices only the enabled clock edges), of their clock gates, of the %d buffers "
            "beside the gated macro pins (the packet queue's two included, because the table does "
            "not say which pin a buffer drives) and of the combinational cells of the line buffer, "
            "the scrambler and the TMDS encoders." %
            (len([name for name in gated if name in line_buffer_files]), len(buffers)))
    else:
        scaled_text = (
            "That is the dynamic power of the combinational cells of the line buffer, the scrambler "
            "and the TMDS encoders. No line-buffer register file has both clock pins behind a gate "
            "in this table, so their typical view prices every clock edge and is held.")
    out += paragraph(
        scaled_text + " The register-file allowance, the free-running clock trees, the registers, "
        "the link side (whose gap packets toggle it as much as video does), the packet queue and "
        "island path (set by the islands a line carries) and leakage are held as measured.")

    scaled = {group: 0.0 for group in GROUPS}
    measured = {group: 0.0 for group in GROUPS}
    for name, values in new["instances"].items():
        measured[values["group"]] += values["total"]
        if name in chosen:
            scaled[values["group"]] += values["internal"] + values["switching"]
    measured["macro"] += new["allowance"]

    rows = []
    for group in GROUPS:
        estimate = measured[group] + scaled[group] * (ratio - 1.0)
        rows.append([group, millis(measured[group]), millis(scaled[group]), millis(estimate)])
    total_scaled = sum(scaled.values())
    total = new["figures"]["power_mw"]
    rows.append(["total (power_mw)", millis(total), millis(total_scaled),
                 millis(total + total_scaled * (ratio - 1.0))])
    leakage = new["figures"]["leakage_power_mw"]
    rows.append(["leakage", millis(leakage), millis(0.0), millis(leakage)])
    out += list_table(["group (mW)", "workload", "scaled part", "4K60 estimate"], rows)
    out.append("")
    out += paragraph(
        "Each group's estimate adds %.2f times its scaled part. The workload's island and error "
        "rates are kept, and glitch power is left out as in sign-off." % (ratio - 1.0))
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
