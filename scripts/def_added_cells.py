#!/usr/bin/env python3
"""Print the cells of a DEF that another DEF lacks, one name a line.

Usage: def_added_cells.py START_DEF FINAL_DEF

Fill cells are left out, since a round places the fill again around its new
cells. The script fails when either DEF has no COMPONENTS section.
"""
import sys


def components(path):
    names = set()
    inside = False
    found = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                found = True
                continue
            if inside and words[:2] == ["END", "COMPONENTS"]:
                inside = False
                continue
            if inside and words[0] == "-":
                names.add(words[1])
    if not found:
        sys.exit(f"def_added_cells: no COMPONENTS section in {path}")
    return names


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    start = components(sys.argv[1])
    final = components(sys.argv[2])
    for name in sorted(final - start):
        if not name.startswith("FILLER"):
            print(name)


if __name__ == "__main__":
    main()
