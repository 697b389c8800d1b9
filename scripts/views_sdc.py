#!/usr/bin/env python3
# ===========================================================================
# views_sdc.py : constraints view with the clock arrival as numbers
# ===========================================================================

import re
import sys

CORNERS = ("SS", "TT", "FF")

HELPER = re.compile(r"^source /opt/signoff/sdc\.tcl\n(set outside \[at_mean_arrival (\w+)\]\n)", re.M)
DELAY = re.compile(r"^(set_input_delay|set_output_delay)(\s+)\{\*\}\$outside\s+-(max|min)\s+(-?[\d.]+)\s+(\S+)\s*$")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_reference(path, mode):
    """Corner, clock, pin and early and late arrival of one session's file."""
    try:
        lines = [line.split() for line in open(path) if line.strip()]
    except OSError as error:
        fail(str(error))
    if len(lines) != 1 or len(lines[0]) != 7 or lines[0][0] != "reference":
        fail(f"{path}: one line 'reference MODE CORNER CLOCK PIN EARLY LATE' expected")
    _, found_mode, corner, clock, pin, early, late = lines[0]
    if found_mode != mode or corner not in CORNERS:
        fail(f"{path}: mode {found_mode} and corner {corner}, expected mode {mode}")
    try:
        early, late = float(early), float(late)
    except ValueError:
        fail(f"{path}: arrival times {early} and {late} are no numbers")
    if not 0 < early <= late:
        fail(f"{path}: early arrival {early} ps and late {late} ps are not a propagated clock's")
    return corner, clock, pin, early, late


def main():
    if len(sys.argv) != 7:
        fail("usage: views_sdc.py MODE SOURCE_SDC SS_REFERENCE TT_REFERENCE FF_REFERENCE VIEW_SDC")
    mode, source, references, view = sys.argv[1], sys.argv[2], sys.argv[3:6], sys.argv[6]
    name = view.rsplit("/", 1)[-1]

    arrivals = {}
    for path in references:
        corner, clock, pin, early, late = read_reference(path, mode)
        if corner in arrivals:
            fail(f"corner {corner} is given twice")
        arrivals[corner] = (clock, pin, early, late)
    if set(arrivals) != set(CORNERS):
        fail(f"corners {sorted(arrivals)} given, {', '.join(CORNERS)} needed")

    text = open(source).read()
    helper = HELPER.search(text)
    if not helper:
        fail(f"{source}: the lines that source the sign-off helper and call at_mean_arrival were not found")
    clock = helper.group(2)
    if any(found[0] != clock for found in arrivals.values()):
        fail(f"{source}: the sessions measured another clock than {clock}")

    # Reference arrivals
    block = [
        f"# On the final layout the clock reaches the register nearest the mean",
        f"# arrival at the early and late times below, in ps from the edge at the",
        f"# {clock} port, with the driving cell and the derates above. A delay with that",
        f"# register as reference pin is timed from these times, so the input delays",
        f"# below add them and the output delays subtract them.",
    ]
    pins = {arrivals[corner][1] for corner in CORNERS}
    if len(pins) == 1:
        block.append(f"# The register is {pins.pop()} at every corner.")
    else:
        block.append(f"# The registers are:")
        for corner in CORNERS:
            block.append(f"#   {corner}  {arrivals[corner][1]}")
    block += [
        f"# Set cmc_corner to SS, TT or FF before this file is read.",
        f"if {{![info exists ::cmc_corner] || $::cmc_corner ni {{{' '.join(CORNERS)}}}}} {{",
        f"    error \"{name}: set cmc_corner to SS, TT or FF before reading it\"",
        f"}}",
        f"set reference_arrival {{",
    ]
    for corner in CORNERS:
        _, _, early, late = arrivals[corner]
        block.append(f"    {corner} {{{early:.1f} {late:.1f}}}")
    block += [
        f"}}",
        f"lassign [dict get $reference_arrival $::cmc_corner] early late",
    ]
    text = text[:helper.start()] + "\n".join(block) + "\n" + text[helper.end():]

    # Port delays
    lines = []
    rewritten = 0
    for number, line in enumerate(text.split("\n"), 1):
        if "$outside" in line:
            match = DELAY.match(line)
            if not match:
                fail(f"{source}: a use of $outside that is not a plain port delay: {line.strip()}")
            command, space, side, delay, ports = match.groups()
            sign = "+" if command == "set_input_delay" else "-"
            arrival = "late" if side == "max" else "early"
            expression = f"[expr {{{delay} {sign} ${arrival}}}]"
            line = f"{command}{space}-clock {clock} -{side} {expression:<23} {ports}"
            rewritten += 1
        lines.append(line)
    text = "\n".join(lines)
    if rewritten == 0:
        fail(f"{source}: no port delay uses $outside")
    if "/opt/signoff" in text or "at_mean_arrival" in text:
        fail(f"{source}: the sign-off helper is still named after the rewrite")

    # Banner
    banner = re.match(r"(# =+\n# (\S+) : .*\n# =+\n)", text)
    if not banner:
        fail(f"{source}: no banner")
    note = (f"# Written from {source} by scripts/views_sdc.py, with\n"
            f"# the clock arrival of the final layout in place of the sign-off helper.\n")
    text = banner.group(1).replace(banner.group(2), name, 1) + note + text[banner.end():]

    with open(view, "w") as out:
        out.write(text)
    summary = ", ".join(f"{corner} {arrivals[corner][2]:.1f} to {arrivals[corner][3]:.1f} ps" for corner in CORNERS)
    print(f"sdc {name}: {rewritten} port delays from the reference arrival, {summary}")


if __name__ == "__main__":
    main()
