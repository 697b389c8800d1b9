#!/usr/bin/env python3
# ===========================================================================
# port_trim_plan.py : driver sizes that bring port registers to the mean
# ===========================================================================
# Reads the tables of flow/port_trim.tcl, one a corner, and writes the trim
# plan: for every clock driver whose port registers stand further than the
# start offset from the mean arrival at some corner, the size that gives the
# smallest worst offset over all corners, where that gains at least the
# least gain and keeps the worst load slew at the typical corner under the
# slew bound (or no worse than it was). Drivers of port registers come
# first; the cell that drives one of them comes after, and only where none
# of the drivers below it was resized. A table that can't be read, or a
# driver that a table lacks, fails the plan. A leaf buffer may instead hand
# its port registers up to the net that feeds it ("hoist"), where that gives
# the smallest worst offset, and its parent may be resized with it where no
# other port register lies below that parent ("hoist+SIZE"); the plan then
# lists their clock pins.
#
# usage: port_trim_plan.py [--after FIRST] START GAIN SLEW_MAX PLAN TABLE...
#        START, GAIN and SLEW_MAX in ps; the tables named CORNER=PATH.
#        With --after, the tables were timed with the plan FIRST applied,
#        and the plan written holds FIRST with the new changes on top.

import re
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_table(path):
    mean = None
    sizes = {}
    parents = {}
    pins = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "mean" and len(fields) == 3:
                mean = float(fields[2])
            elif fields[0] == "parent" and len(fields) == 3:
                parents[fields[1]] = fields[2]
            elif fields[0] == "hoist" and len(fields) == 7:
                driver = fields[1]
                low, high, slew = map(float, fields[3:6])
                if driver not in sizes:
                    fail(f"{path} line {number} hoists {driver} ahead of its sizes")
                key = "hoist" if fields[2] == "-" else "hoist+" + fields[2]
                sizes[driver]["sizes"][key] = (low, high, slew)
            elif fields[0] == "pin" and len(fields) == 3:
                pins.setdefault(fields[1], []).append(fields[2])
            elif fields[0] == "size" and len(fields) == 8:
                driver, current, candidate = fields[1:4]
                low, high, slew = map(float, fields[4:7])
                sizes.setdefault(driver, {"current": current, "count": int(fields[7]), "sizes": {}, "order": len(sizes)})
                sizes[driver]["sizes"][candidate] = (low, high, slew)
            else:
                fail(f"{path} line {number} is not understood: {line.strip()}")
    if mean is None:
        fail(f"{path} has no mean line")
    if not sizes:
        fail(f"{path} names no driver")
    for driver, names in pins.items():
        if driver not in sizes or "hoist" not in sizes[driver]["sizes"] or len(names) != sizes[driver]["count"]:
            fail(f"{path} lists the pins of {driver} without a matching hoist line")
        sizes[driver]["pins"] = names
    return sizes, parents


def read_plan(path):
    """Sizes and hoists of a plan that this script wrote."""
    sizes = {}
    hoists = {}
    section = None
    with open(path) as plan:
        for number, line in enumerate(plan, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if text in ("set port_trim {", "set port_hoist {"):
                section = text.split()[1]
            elif text == "}":
                section = None
            elif section == "port_trim" and (match := re.fullmatch(r"\{(\S+)\} (\S+)", text)):
                sizes[match.group(1)] = match.group(2)
            elif section == "port_hoist" and (match := re.fullmatch(r"\{(\S+)\} \{(.*)\}", text)):
                hoists[match.group(1)] = re.findall(r"\{([^}]*)\}", match.group(2))
            else:
                fail(f"{path} line {number} is not understood: {text}")
    return sizes, hoists


def main():
    arguments = sys.argv[1:]
    first = None
    if arguments[:1] == ["--after"]:
        if len(arguments) < 2:
            fail("--after names no plan")
        first = read_plan(arguments[1])
        arguments = arguments[2:]
    if len(arguments) < 5:
        fail("usage: port_trim_plan.py [--after FIRST] START GAIN SLEW_MAX PLAN CORNER=TABLE...")
    start, gain, slew_max = map(float, arguments[0:3])
    plan_path = arguments[3]
    tables = {}
    first_parents = None
    for argument in arguments[4:]:
        corner, _, path = argument.partition("=")
        if not path:
            fail(f"{argument} is not CORNER=TABLE")
        tables[corner], parents = read_table(path)
        if first_parents is None:
            first_parents = parents
        elif parents != first_parents:
            fail(f"the {corner} table gives other parents than the first table")
    if "typical" not in tables:
        fail("no table of the typical corner, which bounds the slew")

    drivers = set()
    for sizes in tables.values():
        drivers |= set(sizes)
    # Drivers in the order of the typical table: first level, then parents.
    order = {driver: entry["order"] for driver, entry in tables["typical"].items()}
    children = {}
    for driver, parent in first_parents.items():
        children.setdefault(parent, []).append(driver)
    changed = set()

    def worst(driver, candidate):
        result = 0.0
        for corner, sizes in tables.items():
            low, high, _ = sizes[driver]["sizes"][candidate]
            result = max(result, abs(low), abs(high))
        return result

    changes = []
    before_all = 0.0
    after_all = 0.0
    for driver in sorted(drivers, key=lambda name: (order.get(name, len(order)), name)):
        for corner, sizes in tables.items():
            if driver not in sizes:
                fail(f"the {corner} table lacks driver {driver}")
        if driver in changed:
            continue  # resized with a hoist below it, and judged there
        current = tables["typical"][driver]["current"]
        common = set.intersection(*(set(sizes[driver]["sizes"]) for sizes in tables.values()))
        if current not in common:
            fail(f"driver {driver} lacks its own size {current} in some table")
        before = worst(driver, current)
        before_all = max(before_all, before)
        chosen = current
        if before > start and not changed & set(children.get(driver, [])):
            current_slew = tables["typical"][driver]["sizes"][current][2]
            for candidate in sorted(common):
                slew = tables["typical"][driver]["sizes"][candidate][2]
                if slew > max(slew_max, current_slew):
                    continue
                if worst(driver, candidate) < worst(driver, chosen) - 1e-9:
                    chosen = candidate
            if worst(driver, chosen) > before - gain:
                chosen = current
        after = worst(driver, chosen)
        if not changed & set(children.get(driver, [])):
            after_all = max(after_all, after)  # else judged at the drivers below it
        if chosen != current:
            changed.add(driver)
            changes.append((driver, current, chosen, before, after, tables["typical"][driver]["count"]))
            if chosen.startswith("hoist+"):
                parent = first_parents[driver]
                parent_current = tables["typical"][parent]["current"]
                if chosen[len("hoist+"):] != parent_current:
                    changed.add(parent)
                    changes.append((parent, parent_current, chosen[len("hoist+"):], before, after,
                                    tables["typical"][driver]["count"]))

    # The first plan's changes stay, with this pass's on top.
    sizes_out = dict(first[0]) if first else {}
    hoists_out = dict(first[1]) if first else {}
    for driver, current, chosen, before, after, count in changes:
        if chosen.startswith("hoist"):
            hoists_out[driver] = tables["typical"][driver]["pins"]
        else:
            sizes_out[driver] = chosen

    with open(plan_path, "w") as plan:
        plan.write("# Written by flow/port_trim_plan.py from the port trim tables of corners "
                   + ", ".join(sorted(tables)) + ".\n")
        if first:
            plan.write(f"# Timed on top of a first plan of {len(first[0])} sizes and {len(first[1])} hoists,"
                       " which this plan holds.\n")
        plan.write(f"# worst port register offset {before_all:.1f} ps now, {after_all:.1f} ps planned;"
                   f" start {start:g} ps, least gain {gain:g} ps, slew bound {slew_max:g} ps at the typical corner\n")
        for driver, current, chosen, before, after, count in changes:
            plan.write(f"#   {driver}: {current} to {chosen}, {count} port registers, worst {before:.1f} to {after:.1f} ps\n")
        plan.write("set port_trim {\n")
        for driver in sorted(sizes_out):
            plan.write(f"    {{{driver}}} {sizes_out[driver]}\n")
        plan.write("}\n")
        plan.write("set port_hoist {\n")
        for driver in sorted(hoists_out):
            names = " ".join("{" + name + "}" for name in hoists_out[driver])
            plan.write(f"    {{{driver}}} {{{names}}}\n")
        plan.write("}\n")
    hoisted = sum(1 for change in changes if change[2].startswith("hoist"))
    print(f"port trim plan{' (second pass)' if first else ''}: {len(drivers)} drivers, worst port register offset"
          f" {before_all:.1f} ps now, {after_all:.1f} ps planned, {len(changes) - hoisted} resized,"
          f" {hoisted} handing their port registers up; {len(sizes_out)} sizes and {len(hoists_out)} hoists in all")


if __name__ == "__main__":
    main()
