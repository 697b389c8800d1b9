#!/usr/bin/env python3
# ===========================================================================
# views_check_pins.py : LEF and pin order views against the DEF
# ===========================================================================

import sys

from views_def import DefError, edge_of, fail, read_def

EDGES = ("west", "north", "east", "south")
CLOSED_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
SUPPLY_LAYER = "M9"


def read_lef(path, units):
    """Size, pins and obstructions of the one macro of a LEF, in DEF units."""
    macro = {"name": None, "size": None, "pins": {}, "obstructions": [], "twice": []}
    block = None
    pin = None
    layer = None

    def scaled(word):
        return round(float(word) * units)

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{path}:{number}"
            key = words[0]
            if key == "MACRO":
                if macro["name"] is not None:
                    raise DefError(f"{where}: a second macro")
                macro["name"] = words[1]
                block = "MACRO"
            elif block is None:
                continue
            elif key == "SIZE":
                macro["size"] = (scaled(words[1]), scaled(words[3]))
            elif key == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                if words[1] in macro["pins"]:
                    macro["twice"].append(words[1])
                macro["pins"][words[1]] = pin
                block = "PIN"
                layer = None
            elif key == "OBS":
                block = "OBS"
                layer = None
            elif key == "DIRECTION" and block == "PIN":
                pin["direction"] = words[1]
            elif key == "USE" and block == "PIN":
                pin["use"] = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                if layer is None or len(words) != 5:
                    raise DefError(f"{where}: a RECT without its layer or its four numbers")
                box = (layer,) + tuple(scaled(word) for word in words[1:5])
                if block == "PIN":
                    pin["shapes"].append(box)
                elif block == "OBS":
                    macro["obstructions"].append(box)
                else:
                    raise DefError(f"{where}: a RECT outside a pin and the obstructions")
            elif key == "END" and len(words) > 1 and block == "PIN" and words[1] in macro["pins"]:
                block = "MACRO"
            elif key == "END" and len(words) == 1 and block == "OBS":
                block = "MACRO"
            elif key == "END" and len(words) > 1 and words[1] == macro["name"]:
                block = None
            elif key in ("PORT", "END", "CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "SHAPE"):
                continue
            else:
                raise DefError(f"{where}: unexpected line: {line.strip()}")
    if macro["name"] is None or macro["size"] is None:
        raise DefError(f"{path}: no macro with a size")
    return macro


def describe(boxes, units, shown=2):
    text = ", ".join(f"{box[0]} " + " ".join(f"{value / units:.3f}" for value in box[1:])
                     for box in sorted(boxes)[:shown])
    return text + (f" and {len(boxes) - shown} more" if len(boxes) > shown else "")


def read_pin_order(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 6:
                raise DefError(f"{path}:{number}: six columns expected: {line.strip()}")
            try:
                x, y = float(words[4]), float(words[5])
            except ValueError:
                raise DefError(f"{path}:{number}: position {words[4]} {words[5]} is no pair of numbers")
            rows.append((number, words[0], words[1], words[2], words[3], x, y))
    return rows


def main():
    if len(sys.argv) != 4:
        fail("usage: views_check_pins.py DEF LEF PIN_ORDER")
    def_path, lef_path, order_path = sys.argv[1:]
    try:
        design = read_def(def_path, SUPPLY_LAYER)
        units = design["units"]
        macro = read_lef(lef_path, units)
        rows = read_pin_order(order_path)
    except (OSError, DefError) as error:
        fail(str(error))

    faults = []
    die = design["die"]
    pins = design["pins"]
    signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = set(pins) - signals

    # Outline and obstructions
    if macro["size"] != (die[2] - die[0], die[3] - die[1]):
        faults.append(f"lef size {macro['size']} differs from the DEF die {die}")
    for layer in CLOSED_LAYERS:
        covered = [box for box in macro["obstructions"] if box[0] == layer
                   and box[1] <= die[0] and box[2] <= die[1] and box[3] >= die[2] and box[4] >= die[3]]
        if not covered:
            faults.append(f"lef obstruction: {layer} is not closed over the outline")

    # LEF pins
    for name in macro["twice"]:
        faults.append(f"lef pin {name} appears more than once")
    for name in sorted(set(pins) - set(macro["pins"])):
        faults.append(f"lef pin {name} is missing")
    for name in sorted(set(macro["pins"]) - set(pins)):
        faults.append(f"lef pin {name} is not a port of the DEF")
    for name in sorted(set(pins) & set(macro["pins"])):
        want, have = pins[name], macro["pins"][name]
        if want["direction"] != have["direction"]:
            faults.append(f"lef pin {name}: direction {have['direction']}, the DEF has {want['direction']}")
        if sorted(want["shapes"]) != sorted(have["shapes"]):
            faults.append(f"lef pin {name}: shapes {describe(have['shapes'], units)}, "
                          f"the DEF has {describe(want['shapes'], units)}")

    # Supply pins against the layout's top straps
    for name in sorted(supplies):
        shapes = pins[name]["shapes"]
        if {shape[0] for shape in shapes} != {SUPPLY_LAYER}:
            faults.append(f"supply pin {name} is not on {SUPPLY_LAYER} alone")
        straps = sorted(design["stripes"].get(name, []))
        if not straps:
            faults.append(f"supply pin {name}: the DEF has no {SUPPLY_LAYER} straps on net {name}")
        elif sorted(shapes) != straps:
            faults.append(f"supply pin {name}: {len(shapes)} shapes differ from the {len(straps)} {SUPPLY_LAYER} straps")

    # Pin order
    seen = {}
    for number, name, direction, edge, layer, x, y in rows:
        where = f"pin order line {number}"
        if name in seen:
            faults.append(f"{where}: pin {name} appears again, first on line {seen[name]}")
            continue
        seen[name] = number
        if name not in signals:
            faults.append(f"{where}: {name} is no signal port of the DEF")
            continue
        pin = pins[name]
        _, x1, y1, x2, y2 = pin["shapes"][0]
        want_edge = edge_of(pin["shapes"][0], die)
        if direction.upper() != pin["direction"]:
            faults.append(f"{where}: pin {name} direction {direction}, the DEF has {pin['direction'].lower()}")
        if edge != want_edge or layer != pin["shapes"][0][0]:
            faults.append(f"{where}: pin {name} on {edge} {layer}, the DEF has {want_edge} {pin['shapes'][0][0]}")
        if abs(x * units - (x1 + x2) / 2) > 1 or abs(y * units - (y1 + y2) / 2) > 1:
            faults.append(f"{where}: pin {name} at {x:.3f} {y:.3f}, the DEF has "
                          f"{(x1 + x2) / 2 / units:.3f} {(y1 + y2) / 2 / units:.3f}")
    for name in sorted(signals - set(seen)):
        faults.append(f"pin order: pin {name} is missing")

    previous = None
    for number, name, direction, edge, layer, x, y in rows:
        if edge not in EDGES:
            faults.append(f"pin order line {number}: edge {edge} is none of {', '.join(EDGES)}")
            continue
        place = (EDGES.index(edge), y if edge in ("west", "east") else x)
        if previous is not None and place < previous:
            faults.append(f"pin order line {number}: pin {name} is out of order along the {edge} edge")
        previous = place

    for fault in faults[:40]:
        print(f"FAIL {fault}")
    if len(faults) > 40:
        print(f"FAIL {len(faults) - 40} more faults")
    if faults:
        sys.exit(1)
    print(f"PASS lef and pin order: {len(signals)} signal pins and {len(supplies)} supply pins "
          f"({', '.join(sorted(supplies))} on {SUPPLY_LAYER}) agree with the DEF, M1 to M7 closed")


if __name__ == "__main__":
    main()
