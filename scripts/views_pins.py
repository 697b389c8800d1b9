#!/usr/bin/env python3
# ===========================================================================
# views_pins.py : pin order view of the final DEF
# ===========================================================================

import sys

from views_def import DefError, edge_of, fail, microns, read_def

EDGES = ("west", "north", "east", "south")


def pin_rows(design):
    rows = []
    units = design["units"]
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            fail(f"pin {name} has {len(pin['shapes'])} shapes, the view takes one")
        shape = pin["shapes"][0]
        edge = edge_of(shape, design["die"])
        if edge is None:
            fail(f"pin {name} lies on no single edge of the outline")
        layer, x1, y1, x2, y2 = shape
        x, y = (x1 + x2) // 2, (y1 + y2) // 2
        along = y if edge in ("west", "east") else x
        rows.append((EDGES.index(edge), along, name, pin["direction"].lower(), edge, layer,
                     microns(x, units), microns(y, units)))
    rows.sort()
    return rows


def main():
    if len(sys.argv) != 3:
        fail("usage: views_pins.py DEF PIN_ORDER")
    try:
        design = read_def(sys.argv[1])
    except (OSError, DefError) as error:
        fail(str(error))
    rows = pin_rows(design)
    _, _, width, height = design["die"]
    units = design["units"]

    with open(sys.argv[2], "w") as out:
        out.write("# cmc pin order\n")
        out.write(f"# Signal pins of the final layout, outline {microns(width, units)} by "
                  f"{microns(height, units)} um. The supply pins are the M9 straps of the LEF.\n")
        out.write("# West and east edges run south to north, north and south edges west to east.\n")
        out.write("# x and y are the centre of the pin shape in um from the lower left corner.\n")
        out.write(f"# {'pin':<22} {'direction':<9} {'edge':<5} {'layer':<5} {'x':>9} {'y':>9}\n")
        for row in rows:
            name, direction, edge, layer, x, y = row[2:]
            out.write(f"{name:<24} {direction:<9} {edge:<5} {layer:<5} {x:>9} {y:>9}\n")

    counts = {edge: sum(1 for row in rows if row[4] == edge) for edge in EDGES}
    print("pin order: " + ", ".join(f"{count} {edge}" for edge, count in counts.items()))


if __name__ == "__main__":
    main()
