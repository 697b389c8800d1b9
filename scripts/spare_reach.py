#!/usr/bin/env python3
# ===========================================================================
# spare_reach.py : spare cell clusters, their ties and their reach
# ===========================================================================

import argparse
import re
import sys

MACRO_MASTER    = re.compile(r"fakeram")
PHYSICAL_MASTER = re.compile(r"(TAPCELL|FILLER|DECAP)")
EDGE_GAP        = 3.0
CHANNEL_GAP     = 6.0
FLOP_PINS       = {"CLK", "SE", "SI"}
LISTED          = 10

PLACEMENT = re.compile(r"\+\s*(FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
PIN_PAIR  = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
NET_HEAD  = re.compile(r"\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)\s*")


class ReadError(Exception):
    pass


# ---------------------------------------------------------------------------
# LEF and DEF
# ---------------------------------------------------------------------------
def read_lef(paths):
    sizes, sites, pins = {}, {}, {}
    for path in paths:
        macro = site = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO" and len(words) == 2:
                    macro, pin = words[1], None
                    pins[macro] = {}
                elif key == "SITE" and macro is None:
                    site = words[1]
                elif key == "SIZE" and len(words) >= 4 and pin is None:
                    size = (float(words[1]), float(words[3]))
                    if macro is not None:
                        sizes[macro] = size
                    elif site is not None:
                        sites[site] = size
                elif key == "PIN" and macro is not None:
                    pin = words[1]
                    pins[macro][pin] = ["", "SIGNAL"]
                elif key in ("DIRECTION", "USE") and pin is not None:
                    pins[macro][pin][key == "USE"] = words[1]
                elif key == "END" and len(words) > 1:
                    macro, site, pin = (None if words[1] == name else name for name in (macro, site, pin))
    inputs, outputs = {}, {}
    for macro, table in pins.items():
        signals = {name: direction for name, (direction, use) in table.items() if use not in ("POWER", "GROUND")}
        inputs[macro] = [name for name, direction in signals.items() if direction == "INPUT"]
        outputs[macro] = [name for name, direction in signals.items() if direction == "OUTPUT"]
    return sizes, sites, inputs, outputs


def section(text, name):
    start = re.search(rf"^{name} (\d+) ;", text, re.M)
    end = text.find(f"\nEND {name}", start.end()) if start else -1
    if end < 0:
        raise ReadError(f"no {name} section")
    body = text[start.end():end]
    if body.count(";") != int(start.group(1)):
        raise ReadError(f"{name} announces {start.group(1)} statements, holds {body.count(';')}")
    return body


def read_def(path, prefix, sites):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise ReadError(f"no units in {path}")
    units = int(units.group(1))

    # Core: box of the rows
    boxes = []
    for m in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, across, up, step_x, step_y = m.group(1), *map(int, m.groups()[1:])
        if site not in sites:
            raise ReadError(f"no LEF size for site {site}")
        width, height = (round(v * units) for v in sites[site])
        boxes.append((x, y, x + (across - 1) * step_x + width, y + (up - 1) * step_y + height))
    if not boxes:
        raise ReadError(f"no rows in {path}")
    core = tuple(f(box[i] for box in boxes) for i, f in enumerate((min, min, max, max)))

    regions = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    fences = [tuple(map(int, m.groups())) for m in re.finditer(
        r"-\s+fence_\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", regions.group(1) if regions else "")]
    if not fences:
        raise ReadError(f"no station fences in {path}")

    # Components: master, status, place and orientation
    components = {}
    for statement in section(text, "COMPONENTS").split(";")[:-1]:
        words = statement.split()
        place = PLACEMENT.search(statement)
        if len(words) < 3 or words[0] != "-" or (not place and re.search(r"\+\s*(FIXED|PLACED|COVER)\b", statement)):
            raise ReadError(f"unreadable component: {' '.join(words)[:100]}")
        if place:
            status, x, y, orient = place.groups()
            components[words[1]] = (words[2], status, int(x), int(y), orient)
        else:
            components[words[1]] = (words[2], "UNPLACED", None, None, None)

    # Nets: the pins of the spares on them
    net_of = {}
    for statement in section(text, "NETS").split(";")[:-1]:
        if prefix not in statement:
            continue
        head, _, rest = statement.partition("+")
        m = NET_HEAD.fullmatch(head)
        if not m or prefix in rest:
            raise ReadError(f"unreadable net: {' '.join(statement.split())[:100]}")
        for pair in PIN_PAIR.findall(m.group(2)):
            if pair[0].startswith(prefix):
                if pair in net_of:
                    raise ReadError(f"{pair[0]} {pair[1]} is on {net_of[pair]} and {m.group(1)}")
                net_of[pair] = m.group(1)
    return units, core, fences, components, net_of


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
def check(args):
    findings = []

    def report(passed, item, detail):
        findings.append(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")

    def report_faults(item, faults, detail):
        for fault in faults[:LISTED]:
            report(False, item, fault)
        if len(faults) > LISTED:
            report(False, item, f"{len(faults) - LISTED} more")
        if not faults:
            report(True, item, detail)

    def listed(names):
        return " ".join(sorted(names)[:LISTED]) + (" ..." if len(names) > LISTED else "")

    # Mix of one cluster: (kind, copy) to master
    expected = {("tiehi", 0): args.tie_high, ("tielo", 0): args.tie_low}
    for entry in args.mix.split():
        kind, master, count = (entry.split(":") + ["", ""])[:3]
        if not kind or not master or not count.isdigit():
            raise ReadError(f"mix entry {entry} is not kind:cell:count")
        expected.update({(kind, copy): master for copy in range(int(count))})
    if len(expected) == 2 or args.clusters < 1:
        raise ReadError("no mix or no expected clusters")

    sizes, sites, inputs, outputs = read_lef(args.lef)
    units, core, fences, components, net_of = read_def(args.def_file, args.prefix, sites)
    missing = {master for master, *_ in components.values() if master not in sizes}
    if missing:
        raise ReadError(f"no LEF size for {listed(missing)}")

    def box(name):
        master, _, x, y, orient = components[name]
        width, height = (round(v * units) for v in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x, y, x + width, y + height

    # Clusters and their cells
    spare_name = re.compile(re.escape(args.prefix) + r"(\d{2,})_(tiehi|tielo|[A-Za-z0-9]+_\d+)")
    clusters, spares = {}, {}
    for name in components:
        if not name.startswith(args.prefix):
            continue
        m = spare_name.fullmatch(name)
        if not m:
            raise ReadError(f"spare name {name} is not {args.prefix}NN_kind_copy")
        kind, copy = m.group(2), 0
        if kind not in ("tiehi", "tielo"):
            kind, copy = kind.rsplit("_", 1)
        spares[name] = (m.group(1), kind, int(copy))
        clusters.setdefault(m.group(1), {})[(kind, int(copy))] = name

    complete = []
    faults = [] if len(clusters) == args.clusters else [f"{len(clusters)} found, {args.clusters} expected"]
    for index, cells in sorted(clusters.items()):
        lacking = [f"{kind}_{copy}" for kind, copy in expected if (kind, copy) not in cells]
        wrong = [f"{name} is {components[name][0]}, not {expected[key]}"
                 for key, name in cells.items() if key in expected and components[name][0] != expected[key]]
        extra = [name for key, name in cells.items() if key not in expected]
        if lacking:
            faults.append(f"{args.prefix}{index} lacks {' '.join(lacking)}")
        faults += wrong + [f"{name} is not in the mix" for name in extra]
        if not lacking and not wrong and all(components[name][2] is not None for name in cells.values()):
            complete.append(index)
    loose = [name for name in spares if components[name][1] != "FIXED"]
    if loose:
        faults.append(f"{len(loose)} spare cells not fixed: {listed(loose)}")
    report_faults("clusters", faults, f"{len(clusters)} of {args.clusters}, each with {len(expected) - 2} cells "
                                      f"of the mix and both ties, all fixed")

    # Ties and spare pins; a spare with an output on a net or an input off its
    # cluster's tie nets is in use. A spare flop takes the clock and joins a
    # scan chain once the clock tree is built, so only its data input counts.
    # Before the tree its clock and scan input are tied low and its output
    # is open.
    faults, used, waiting = [], set(), 0
    for name, (index, kind, _) in sorted(spares.items()):
        master = components[name][0]
        ties = {f"{args.prefix}{index}_high", f"{args.prefix}{index}_low"}
        if kind in ("tiehi", "tielo"):
            net = f"{args.prefix}{index}_{'high' if kind == 'tiehi' else 'low'}"
            if not any(net_of.get((name, pin)) == net for pin in outputs.get(master, [])):
                faults.append(f"{net} is not driven by {name}")
            continue
        flop = "CLK" in inputs.get(master, [])
        for pin in inputs.get(master, []):
            if (name, pin) not in net_of:
                faults.append(f"{name} {pin} is on no net")
            elif flop and pin in FLOP_PINS:
                tied = net_of[(name, pin)] in ties
                if pin != "SE" and tied != args.before_tree:
                    faults.append(f"{name} {pin} is {'not ' if args.before_tree else ''}tied")
            elif net_of[(name, pin)] not in ties:
                used.add(name)
        driven = any((name, pin) in net_of for pin in outputs.get(master, []))
        if flop and driven == args.before_tree:
            faults.append(f"{name} output is {'on a net' if driven else 'open'}")
        elif not flop and driven:
            used.add(name)
        waiting += flop and args.before_tree
    if not spares:
        faults.append("no spare cells")
    report_faults("connection", faults, f"{len(spares)} spare cells, every gate input and flop data input on a tie "
                                        f"net of its cluster, driven by the cluster's own tie cell")
    if args.before_tree:
        report(True, "clock", f"{waiting} spare flops wait for the clock tree and the scan chains")
    report(len(used) <= args.used_max, "used",
           f"{len(used)} of {len(spares)} spare cells, at most {args.used_max}" + (f": {listed(used)}" if used else ""))

    # Reach of the cells to the middle of the nearest complete cluster
    middles = []
    for index in complete:
        corners = [box(name) for name in clusters[index].values()]
        middles.append(((min(c[0] for c in corners) + max(c[2] for c in corners)) / 2,
                        (min(c[1] for c in corners) + max(c[3] for c in corners)) / 2))
    # A fence within EDGE_GAP of the core's edge takes the strip up to the edge
    # into its column, since the port buffers stand there. Fences closer than
    # CHANNEL_GAP share a column, whose gap holds the repeaters that cross them.
    columns = []
    for x0, _, x1, _ in sorted(fences):
        left = core[0] if x0 - core[0] < EDGE_GAP * units else x0
        right = core[2] if core[2] - x1 < EDGE_GAP * units else x1
        if columns and left - columns[-1][1] < CHANNEL_GAP * units:
            columns[-1] = (columns[-1][0], right)
        else:
            columns.append((left, right))
    # Classes: outside and inside the station columns
    classes = {False: {"item": "reach", "bound": args.reach, "cells": 0, "beyond": 0, "worst": None},
               True: {"item": "station reach", "bound": args.station_reach, "cells": 0, "beyond": 0, "worst": None}}
    unplaced = 0
    for name, (master, _, place, *_) in components.items():
        if name in spares or MACRO_MASTER.match(master) or PHYSICAL_MASTER.match(master):
            continue
        if place is None:
            unplaced += 1
            continue
        x0, y0, x1, y1 = box(name)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        entry = classes[any(left <= x <= right for left, right in columns)]
        distance = min((abs(x - mx) + abs(y - my) for mx, my in middles), default=float("inf")) / units
        entry["cells"] += 1
        entry["beyond"] += distance > entry["bound"]
        if entry["worst"] is None or distance > entry["worst"][0]:
            entry["worst"] = (distance, name, x / units, y / units)
    if unplaced:
        report(False, "reach", f"{unplaced} standard cells without a place")
    for entry in classes.values():
        if not middles or entry["worst"] is None:
            report(False, entry["item"], "no complete cluster" if not middles else "no placed standard cells")
            continue
        distance, name, x, y = entry["worst"]
        report(entry["beyond"] == 0, entry["item"],
               f"worst {distance:.1f} um, {name} at {x:.2f} {y:.2f}, bound {entry['bound']:g} um; "
               f"{entry['beyond']} of {entry['cells']} cells beyond")

    # Figures
    area = sum(sizes[components[name][0]][0] * sizes[components[name][0]][1] for name in spares)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    report(True, "figures", f"{len(clusters)} clusters, {len(spares)} spare cells, {area:.1f} um2, "
                            f"{100 * area / core_area:.2f}% of the core of {core_area:.0f} um2")
    return findings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    for option, kind in (("--prefix", str), ("--mix", str), ("--tie-high", str), ("--tie-low", str),
                         ("--reach", float), ("--station-reach", float), ("--clusters", int)):
        parser.add_argument(option, type=kind, required=True)
    parser.add_argument("--used-max", type=int, default=0)
    parser.add_argument("--before-tree", action="store_true")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    if not args.prefix or not args.tie_high or not args.tie_low:
        parser.error("empty prefix or tie cell")

    try:
        findings = check(args)
    except (OSError, ReadError, ValueError) as error:
        print(f"FAIL read: {error}")
        sys.exit(1)
    print("\n".join(findings))
    if any(line.startswith("FAIL") for line in findings):
        sys.exit(1)


if __name__ == "__main__":
    main()
