#!/usr/bin/env python3
# ===========================================================================
# views_check_timing.py : port arcs of the Liberty model against the netlist
# ===========================================================================

import argparse
import math
import sys

# Slack figures of a port, by its direction and the side of the check
ARCS = {
    ("input", "max"): "setup",
    ("input", "min"): "hold",
    ("output", "max"): "late clock-to-output",
    ("output", "min"): "early clock-to-output",
}
CHECKS = ("setup", "hold")
OUTPUTS = ("late clock-to-output", "early clock-to-output")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_figures(path):
    figures = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(str(error))
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) != 5 or (words[1], words[2]) not in ARCS or words[3] not in ("rise", "fall"):
            fail(f"{path}:{number}: cannot read '{line}'")
        try:
            slack = float(words[4])
        except ValueError:
            fail(f"{path}:{number}: slack '{words[4]}' is no number")
        figures[(words[0], ARCS[(words[1], words[2])], words[3])] = slack
    if not figures:
        fail(f"{path}: no figures")
    return figures


def timed(slack):
    return math.isfinite(slack) and abs(slack) < 1e20


def compare(corner, against, netlist, liberty, tolerances, faults):
    """Summary rows of one corner; faults beyond a tolerance are appended."""
    rows = []
    for arc in ARCS.values():
        keys = sorted(key for key in netlist if key[1] == arc)
        untimed = [key for key in keys if not timed(netlist[key]) and not timed(liberty[key])]
        lopsided = [key for key in keys if timed(netlist[key]) != timed(liberty[key])]
        compared = [key for key in keys if timed(netlist[key]) and timed(liberty[key])]
        tolerance = tolerances.get(arc)
        if tolerance is not None:
            for key in lopsided:
                side = "netlist" if timed(netlist[key]) else "Liberty model"
                faults.append(f"{corner} {arc} {key[0]} {key[2]}: timed by the {side} alone")
            if not compared:
                faults.append(f"{corner} {arc}: no port is timed both ways")
        if not compared:
            continue
        differences = [(liberty[key] - netlist[key], key) for key in compared]
        worst, worst_key = max(differences, key=lambda item: abs(item[0]))
        mean = sum(difference for difference, _ in differences) / len(differences)
        if tolerance is not None:
            for difference, key in differences:
                if abs(difference) > tolerance:
                    faults.append(f"{corner} {arc} {key[0]} {key[2]}: slack {netlist[key]:.2f} ps by the netlist, "
                                  f"{liberty[key]:.2f} ps by the model, {difference:+.2f} ps apart")
        limit = f"{tolerance:g}" if tolerance is not None else "-"
        rows.append(f"{corner:<6} {against:<8} {arc:<22} {len(compared):>5} {len(untimed):>5} {mean:>+8.2f} "
                    f"{worst:>+8.2f} {limit:>6}  {worst_key[0]} {worst_key[2]}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check-tolerance", type=float, required=True, help="setup and hold, ps")
    parser.add_argument("--output-tolerance", type=float, required=True, help="clock-to-output, ps")
    parser.add_argument("--summary", required=True)
    parser.add_argument("runs", nargs="+",
                        help="CORNER NOMINAL_NETLIST_FIGURES DERATED_NETLIST_FIGURES LIBERTY_FIGURES, repeated")
    args = parser.parse_args()
    if len(args.runs) % 4:
        fail("each corner needs its name and its nominal netlist, derated netlist and Liberty figures")

    # Setup and hold are judged against the derated netlist, clock-to-output
    # against the nominal one, as the model holds them.
    checks = {arc: args.check_tolerance for arc in CHECKS}
    outputs = {arc: args.output_tolerance for arc in OUTPUTS}

    faults = []
    summary = []
    for index in range(0, len(args.runs), 4):
        corner, nominal_path, derated_path, liberty_path = args.runs[index:index + 4]
        nominal = read_figures(nominal_path)
        derated = read_figures(derated_path)
        liberty = read_figures(liberty_path)
        for name, figures in (("derated netlist", derated), ("Liberty", liberty)):
            if set(nominal) != set(figures):
                missing = sorted(set(nominal) ^ set(figures))
                fail(f"{corner}: the nominal netlist and the {name} runs timed different ports, first {missing[0]}")
        summary += compare(corner, "derated", derated, liberty, checks, faults)
        summary += compare(corner, "nominal", nominal, liberty, outputs, faults)

    with open(args.summary, "w") as out:
        out.write("# Model slack minus netlist slack, in ps, for each arc of every port and edge.\n")
        out.write("# Rows with a limit are judged, the others show what the model leaves out.\n")
        out.write(f"# {'corner':<6}{'netlist':<8} {'arc':<22} {'arcs':>5} {'none':>5} {'mean':>8} {'worst':>8} "
                  f"{'limit':>6}  worst port\n")
        out.write("\n".join(summary) + "\n")
    for line in summary:
        print(f"arcs {line}")

    for fault in faults[:40]:
        print(f"FAIL {fault}")
    if len(faults) > 40:
        print(f"FAIL {len(faults) - 40} more faults")
    if faults:
        sys.exit(1)
    print(f"PASS liberty model: setup and hold of every timed port within {args.check_tolerance:g} ps of the "
          f"derated netlist, clock-to-output within {args.output_tolerance:g} ps of the nominal one")


if __name__ == "__main__":
    main()
