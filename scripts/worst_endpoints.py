#!/usr/bin/env python3
# sta.tsv holds every endpoint of a timing folder but not its path group,
# which is therefore derived from the constraints in the same file. Every
# path of setup.rpt and hold.rpt must agree with the derived group and
# slack, so that a wrong derivation stops the script instead of printing.

import argparse
import json
import os
import re
import sys

MODES = ("func", "shift", "capture")
CORNERS = ("SS", "FF")
SIDES = (("max", "setup"), ("min", "hold"))

TSV_KINDS = {
    "call", "cell", "cell_arc", "clock", "derived", "diode", "end", "included", "loaded",
    "macro_pin", "nearest", "no_view", "origin", "pad", "pin_latency", "port", "reference", "register", "sdc",
    "sink", "slack", "unannotated", "warning", "width", "worst",
}
ASYNC_ROLES = {"recovery", "removal"}
REPORT_SLACK_STEP = 0.00006

# register files and their clock gates
REGISTER_FILES = ["u_lbuf.u_ram[%d]" % index for index in range(8)] + ["u_pq.u_ram"]
GATES = {"%s.u_%s_gate.u_icg" % (ram, clock): side
         for ram in REGISTER_FILES for clock, side in (("wclk", "write"), ("rclk", "read"))}
MACRO_PINS = {"write": ("wclk", "wen_in", "waddr_in", "wdata_in", "wmask_in"),
              "read": ("rclk", "ren_in", "raddr_in")}
SIDE_CLOCKS = {"write": "link_clk", "read": "pix_clk"}


class Unreadable(Exception):
    pass


def objects(field):
    return [braced or bare for braced, bare in re.findall(r"\{([^}]*)\}|(\S+)", field)]


def read_tsv(path):
    if not os.path.isfile(path):
        raise Unreadable("%s: missing" % path)
    clocks = []
    sinks = {}
    port_clocks = {}
    exceptions = {"max": [], "min": []}
    records = []
    worst = {}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            where = "%s:%d" % (path, number)
            if ended:
                raise Unreadable("%s: line after the end record" % where)
            if kind not in TSV_KINDS:
                raise Unreadable("%s: unknown record %r" % (where, kind))

            if kind == "end":
                ended = True
            elif kind == "clock":
                clocks.append(fields[1])
            elif kind == "sink":
                if len(fields) != 4:
                    raise Unreadable("%s: sink record of %d fields" % (where, len(fields)))
                sinks[fields[2]] = fields[1]
            elif kind == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
                clock = fields[fields.index("-clock") + 1]
                port = fields[-1]
                if not clock.startswith("clocks:") or not port.startswith("ports:"):
                    raise Unreadable("%s: port delay not read" % where)
                port_clocks[port[len("ports:"):]] = clock[len("clocks:"):]
            elif kind == "sdc" and fields[1] in ("set_max_delay", "set_min_delay"):
                side = "max" if fields[1] == "set_max_delay" else "min"
                ends = {}
                for at, word in enumerate(fields):
                    if word in ("-from", "-to"):
                        ends[word] = set(objects(fields[at + 1]))
                    elif word in ("-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to"):
                        raise Unreadable("%s: %s not handled" % (where, word))
                exceptions[side].append((ends.get("-from"), ends.get("-to")))
            elif kind == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
                    raise Unreadable("%s: slack record not read" % where)
                try:
                    slack = float(fields[4])
                except ValueError:
                    raise Unreadable("%s: slack %r" % (where, fields[4]))
                records.append({"side": fields[1], "role": fields[2], "slack": slack,
                                "end": fields[5], "start": fields[6]})
            elif kind == "worst":
                worst[fields[1]] = float(fields[2])
    if not ended:
        raise Unreadable("%s: no end record, the file is cut short" % path)
    if not records or not clocks:
        raise Unreadable("%s: no slack or clock records" % path)
    for side, _ in SIDES:
        found = min(record["slack"] for record in records if record["side"] == side)
        if side not in worst or abs(found - worst[side]) > 1e-6:
            raise Unreadable("%s: worst %s slack %s disagrees with the records (%.6f)" %
                             (path, side, worst.get(side), found))
    return {"clocks": clocks, "sinks": sinks, "port_clocks": port_clocks,
            "exceptions": exceptions, "records": records}


def register_file_side(point):
    if "/" not in point:
        return None
    cell, pin = point.rsplit("/", 1)
    if cell in GATES:
        return GATES[cell] if pin == "ENA" else None
    if not cell.endswith(".u_macro") or cell[:-len(".u_macro")] not in REGISTER_FILES:
        return None
    for side, names in MACRO_PINS.items():
        if pin.split("[")[0] in names:
            return side
    return None


# Macros and gates have no sink record, so their side's clock is taken from the
# design: wclk runs on link_clk and rclk on pix_clk, or scan_clk in test modes.
def side_clock(side, timing):
    if len(timing["clocks"]) == 1:
        return timing["clocks"][0]
    if SIDE_CLOCKS[side] not in timing["clocks"]:
        raise Unreadable("%s side clock %s is not a clock of the run" % (side, SIDE_CLOCKS[side]))
    return SIDE_CLOCKS[side]


def clock_of(point, timing):
    if "/" not in point:
        return timing["port_clocks"].get(point)
    clock = timing["sinks"].get(point.rsplit("/", 1)[0] + "/CLK")
    side = register_file_side(point)
    if clock is None and side is not None:
        clock = side_clock(side, timing)
    return clock


def matches(names, point, clock):
    if names is None:
        return True
    if "/" not in point and "ports:" + point in names:
        return True
    return clock is not None and "clocks:" + clock in names


def path_group(record, timing):
    if record["role"] in ASYNC_ROLES:
        return "asynchronous"
    single = timing["clocks"][0] if len(timing["clocks"]) == 1 else None
    start_clock = clock_of(record["start"], timing) or single
    end_clock = clock_of(record["end"], timing) or single
    for sources, targets in timing["exceptions"][record["side"]]:
        if matches(sources, record["start"], start_clock) and matches(targets, record["end"], end_clock):
            return "path delay"
    return end_clock


REPORT_LINE = re.compile(
    r"^$|^\[(WARNING|INFO) |^(Startpoint|Endpoint|Path Group|Path Type): |^\s+\(.*\)$|^Fanout\s|^-+$"
    r"|^\s*(\d+\s+)?(-?\d+\.\d+\s+)+\S")
SLACK_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")


def read_report(path, side):
    if not os.path.isfile(path):
        raise Unreadable("%s: missing" % path)
    paths = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            where = "%s:%d" % (path, number)
            slack = SLACK_LINE.match(line)
            if line.startswith("Startpoint: "):
                if current is not None:
                    raise Unreadable("%s: path without a slack line" % where)
                current = {"start": line.split()[1]}
            elif slack:
                if current is None or len(current) != 4:
                    raise Unreadable("%s: slack of an incomplete path" % where)
                current["slack"] = float(slack.group(1))
                paths.append(current)
                current = None
            elif not REPORT_LINE.match(line):
                raise Unreadable("%s: unparsed line %r" % (where, line))
            elif current is not None:
                for key, label in (("end", "Endpoint: "), ("group", "Path Group: "), ("type", "Path Type: ")):
                    if line.startswith(label):
                        current[key] = line[len(label):].split()[0] if key == "end" else line[len(label):]
    if current is not None:
        raise Unreadable("%s: last path has no slack line, the file is cut short" % path)
    if not paths:
        raise Unreadable("%s: no paths" % path)
    for found in paths:
        if found["type"] != side:
            raise Unreadable("%s: path type %s in a %s report" % (path, found["type"], side))
    return paths


def instance(point):
    return point.rsplit("/", 1)[0] if "/" in point else point


def check_groups(timing, reports, folder):
    for side, _ in SIDES:
        for found in reports[side]:
            candidates = [record for record in timing["records"]
                          if record["side"] == side and instance(record["end"]) == found["end"]
                          and instance(record["start"]) == found["start"]
                          and abs(record["slack"] - found["slack"]) <= REPORT_SLACK_STEP]
            if not candidates:
                raise Unreadable("%s: %s path %s to %s (%.4f) is not in sta.tsv" %
                                 (folder, side, found["start"], found["end"], found["slack"]))
            groups = {path_group(record, timing) for record in candidates}
            if found["group"] not in groups and groups != {None}:
                raise Unreadable("%s: %s path to %s is in group %s, derived %s" %
                                 (folder, side, found["end"], found["group"], ", ".join(sorted(map(str, groups)))))


def worst_endpoints(timing, reports, side, count, chosen=lambda record: True):
    best = {}
    for record in timing["records"]:
        if record["side"] != side or not chosen(record):
            continue
        kept = best.get(record["end"])
        if kept is None or record["slack"] < kept["slack"]:
            best[record["end"]] = record
    ranked = sorted(best.values(), key=lambda record: (record["slack"], record["end"]))[:count]
    # The block buffer's row gates have no sink record either, so their group comes from the
    # report or not at all.
    reported = {(instance(found["end"]), found["start"]): found["group"] for found in reports[side]}
    for record in ranked:
        record["group"] = path_group(record, timing) or reported.get((instance(record["end"]), instance(record["start"])))
        if record["group"] is None:
            raise Unreadable("no path group found for %s" % record["end"])
    return ranked


def register_file_classes(timing, side, corner, folder):
    word = dict(SIDES)[side]
    timed = {}
    for record in timing["records"]:
        ram_side = register_file_side(record["end"])
        if record["side"] != side or ram_side is None:
            continue
        kind = "gate" if instance(record["end"]) in GATES else ram_side
        timed.setdefault(kind, set()).add(instance(record["end"]))

        # Hold between clocks is false, so a hold path launched by another clock means
        # that the side's clock is wrong.
        start_clock = clock_of(record["start"], timing)
        end_clock = clock_of(record["end"], timing)
        if side == "min" and start_clock not in (None, end_clock) and path_group(record, timing) == end_clock:
            raise Unreadable("%s: hold path to %s launched by %s, its side is clocked by %s" %
                             (folder, record["end"], start_clock, end_clock))

    missing = sorted(set(GATES) - timed.get("gate", set()))
    if missing:
        raise Unreadable("%s: no %s check at ENA of %s" % (folder, word, ", ".join(missing)))
    classes = [(", register-file clock gates", lambda record: instance(record["end"]) in GATES)]

    # pin hold at FF only
    if side == "min" and corner == "FF":
        for pins in ("write", "read"):
            missing = sorted(set(REGISTER_FILES) - {macro[:-len(".u_macro")] for macro in timed.get(pins, ())})
            if missing:
                raise Unreadable("%s: no hold check at the %s pins of %s" % (folder, pins, ", ".join(missing)))
            classes.append((", register-file %s pins" % pins,
                            lambda record, pins=pins: instance(record["end"]) not in GATES
                            and register_file_side(record["end"]) == pins))
    return classes


def read_spares(path):
    if not os.path.isfile(path):
        raise Unreadable("%s: missing" % path)
    flops = set()
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:3] != ["spare", "cell", "role"]:
            raise Unreadable("%s: unexpected header %r" % (path, header))
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Unreadable("%s: line %r has %d fields" % (path, line.strip(), len(fields)))
            if fields[2] == "flop":
                flops.add(fields[0])
    if not flops:
        raise Unreadable("%s: no flip-flop" % path)
    return flops


# the metal change's flip-flops: paths into them and out of them, the
# synchronizer hop and the new scan hops among them
def spare_flop_class(timing, side, flops, folder):
    def chosen(record):
        return instance(record["end"]) in flops or instance(record["start"]) in flops
    ends = {instance(record["end"]) for record in timing["records"] if record["side"] == side}
    missing = sorted(flops - ends)
    if missing:
        raise Unreadable("%s: no %s check ending at %s" % (folder, dict(SIDES)[side], ", ".join(missing)))
    return [(", metal-change flip-flops and their hops", chosen)]


def main():
    parser = argparse.ArgumentParser(description="worst setup and hold endpoints of a whole sign-off run")
    parser.add_argument("run", help="the sign-off's output folder (build/signoff_full)")
    parser.add_argument("--name", help="name of the run for the first line")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--ports", type=int, default=5, help="paths listed from input ports and to output ports")
    parser.add_argument("--register-files", type=int, default=5,
                        help="endpoints listed at the register files' clock gates and pins")
    parser.add_argument("--spares", default="build/flow/spares_used.tsv",
                        help="spares that the metal-only change uses; an empty name for a layout without one")
    options = parser.parse_args()

    lines = []
    try:
        summary = os.path.join(options.run, "report.json")
        if not os.path.isfile(summary):
            raise Unreadable("%s: missing" % summary)
        figures = json.load(open(summary))["figures"]
        spare_flops = read_spares(options.spares) if options.spares else set()
        for mode in MODES:
            for corner in CORNERS:
                folder = os.path.join(options.run, "timing", mode, corner)
                timing = read_tsv(os.path.join(folder, "sta.tsv"))
                reports = {side: read_report(os.path.join(folder, word + ".rpt"), side) for side, word in SIDES}
                check_groups(timing, reports, folder)

                for side, word in SIDES:
                    ranked = worst_endpoints(timing, reports, side, options.count)
                    figure = figures.get("%s_slack_%s_%s_ns" % (word, mode, corner))
                    if figure is None or abs(figure - ranked[0]["slack"]) > 1e-6:
                        raise Unreadable("%s: worst %s %.6f ns, report.json has %s" %
                                         (folder, word, ranked[0]["slack"], figure))
                    from_inputs = worst_endpoints(timing, reports, side, options.ports,
                                                  lambda record: "/" not in record["start"])
                    to_outputs = worst_endpoints(timing, reports, side, options.ports,
                                                 lambda record: "/" not in record["end"])
                    listings = [("", ranked), (", from input ports", from_inputs), (", to output ports", to_outputs)]
                    classes = register_file_classes(timing, side, corner, folder)
                    if spare_flops:
                        classes += spare_flop_class(timing, side, spare_flops, folder)
                    for title, chosen in classes:
                        listed = worst_endpoints(timing, reports, side, options.register_files, chosen)
                        if not listed:
                            raise Unreadable("%s: no endpoint for %s%s" % (folder, word, title))
                        listings.append((title, listed))

                    for title, listed in listings:
                        lines.append("")
                        lines.append("%s %s %s%s" % (mode, corner, word, title))
                        lines.append("%10s  %-12s  %-56s  %s" % ("slack (ps)", "path group", "endpoint", "startpoint"))
                        for record in listed:
                            lines.append("%10.1f  %-12s  %-56s  %s" % (1000 * record["slack"], record["group"],
                                                                     record["end"], record["start"]))
    except (Unreadable, OSError, ValueError, KeyError) as error:
        sys.exit("worst_endpoints: %s" % error)

    print("generated by scripts/worst_endpoints.py from %s" % (options.name or options.run))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
