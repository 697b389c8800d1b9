# ===========================================================================
# views_def.py : pins and supply straps read from a DEF
# ===========================================================================

import re
import sys


class DefError(Exception):
    pass


def _statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text).split()
            text = []
    if text:
        raise DefError("statement without its closing semicolon: " + " ".join(text)[:80])


def _pin(tokens, where):
    name = tokens[1]
    pin = {"net": None, "direction": None, "use": "SIGNAL", "shapes": []}
    pending = []
    index = 2
    while index < len(tokens):
        word = tokens[index]
        if word == "+":
            index += 1
            continue
        if word == "NET":
            pin["net"] = tokens[index + 1]
            index += 2
        elif word == "DIRECTION":
            pin["direction"] = tokens[index + 1]
            index += 2
        elif word == "USE":
            pin["use"] = tokens[index + 1]
            index += 2
        elif word in ("SPECIAL", "PORT"):
            index += 1
        elif word == "LAYER":
            layer = tokens[index + 1]
            box = tokens[index + 2:index + 10]
            if len(box) != 8 or box[0] != "(" or box[3] != ")" or box[4] != "(" or box[7] != ")":
                raise DefError(f"{where}: pin {name}: cannot read the shape after LAYER {layer}")
            pending.append((layer, int(box[1]), int(box[2]), int(box[5]), int(box[6])))
            index += 10
        elif word in ("FIXED", "PLACED", "COVER"):
            place = tokens[index + 1:index + 6]
            if len(place) != 5 or place[0] != "(" or place[3] != ")":
                raise DefError(f"{where}: pin {name}: cannot read its placement")
            x, y, orient = int(place[1]), int(place[2]), place[4]
            # Only unrotated pins are met in this layout; anything else stops
            # the read rather than being placed wrongly.
            if orient != "N":
                raise DefError(f"{where}: pin {name}: orientation {orient} is not handled")
            for layer, x1, y1, x2, y2 in pending:
                pin["shapes"].append((layer, x + x1, y + y1, x + x2, y + y2))
            pending = []
            index += 6
        elif word == ";":
            index += 1
        else:
            raise DefError(f"{where}: pin {name}: unexpected word {word}")
    if pending:
        raise DefError(f"{where}: pin {name}: shapes without a placement")
    if pin["direction"] is None or not pin["shapes"]:
        raise DefError(f"{where}: pin {name}: no direction or no shape")
    return name, pin


def read_def(path, stripe_layer=None):
    """Die, units, pins and, for one layer, the special wires of each net."""
    design = {"units": None, "die": None, "pins": {}, "stripes": {}}
    section = None
    pin_lines = []
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            word = line.split(None, 1)[0] if line.strip() else ""
            if section is None:
                if word == "UNITS":
                    design["units"] = int(line.split()[3])
                elif word == "DIEAREA":
                    values = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(values) != 4:
                        raise DefError(f"{path}:{number}: only a rectangular die is handled")
                    design["die"] = tuple(values)
                elif word == "PINS":
                    section = "PINS"
                elif word == "SPECIALNETS" and stripe_layer:
                    section = "SPECIALNETS"
                elif word == "NETS" and design["pins"]:
                    break
                continue
            if word == "END":
                if section == "PINS":
                    for tokens in _statements(pin_lines):
                        if tokens[0] != "-":
                            raise DefError(f"{path}: PINS: statement without a name: {' '.join(tokens)[:60]}")
                        name, pin = _pin(tokens, path)
                        if name in design["pins"]:
                            raise DefError(f"{path}: pin {name} appears twice")
                        design["pins"][name] = pin
                section = None
                continue
            if section == "PINS":
                pin_lines.append(line)
            elif section == "SPECIALNETS":
                if word == "-":
                    net = line.split()[1]
                match = re.search(r"(?:ROUTED|NEW) (\S+) (\d+) .*\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) (?:\S+ )?\)", line)
                if match and match.group(1) == stripe_layer:
                    half = int(match.group(2)) // 2
                    x1, y1 = int(match.group(3)), int(match.group(4))
                    x2 = x1 if match.group(5) == "*" else int(match.group(5))
                    y2 = y1 if match.group(6) == "*" else int(match.group(6))
                    if x1 == x2:
                        box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                    elif y1 == y2:
                        box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                    else:
                        raise DefError(f"{path}:{number}: a diagonal wire on {stripe_layer}")
                    design["stripes"].setdefault(net, []).append((stripe_layer,) + box)
    if design["units"] is None or design["die"] is None or not design["pins"]:
        raise DefError(f"{path}: no UNITS, DIEAREA or PINS section")
    return design


def edge_of(box, die):
    """The die edge that a pin shape touches, or None."""
    _, x1, y1, x2, y2 = box
    dx1, dy1, dx2, dy2 = die
    edges = []
    if x1 == dx1:
        edges.append("west")
    if x2 == dx2:
        edges.append("east")
    if y2 == dy2:
        edges.append("north")
    if y1 == dy1:
        edges.append("south")
    return edges[0] if len(edges) == 1 else None


def microns(value, units):
    return f"{value / units:.3f}"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)
