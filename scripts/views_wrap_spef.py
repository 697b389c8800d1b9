#!/usr/bin/env python3
# ===========================================================================
# views_wrap_spef.py : block SPEF renamed into the timing wrapper
# ===========================================================================
# Read with -path into a wrapper, the block's SPEF leaves every port net
# without its wire, because the net's driver or loads outside the block are
# no nodes of it. The wrapper only passes the ports through, so this copy
# puts the block's instances and inner nets under the instance and keeps the
# port nets at the top, where the wrapper's ports drive them.

import re
import sys

NAME = re.compile(r"^(\*\d+) (\S+)$")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def port_names(path):
    ports = set()
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*PORTS"):
                section = "ports"
                continue
            if section == "ports":
                words = line.split()
                if not words:
                    continue
                if words[0].startswith("*") and not words[0][1:].isdigit():
                    break
                if len(words) < 2 or words[1] not in ("I", "O", "B") or words[0].startswith("*"):
                    fail(f"{path}: cannot read the port line '{line.strip()}'")
                ports.add(words[0])
    if not ports:
        fail(f"{path}: no *PORTS section")
    return ports


def main():
    if len(sys.argv) != 5:
        fail("usage: views_wrap_spef.py BLOCK_SPEF INSTANCE WRAPPER WRAPPED_SPEF")
    block_spef, instance, wrapper, wrapped_spef = sys.argv[1:]
    ports = port_names(block_spef)

    section = None
    renamed = 0
    kept = 0
    with open(block_spef) as spef, open(wrapped_spef, "w") as out:
        for line in spef:
            if line.startswith("*DESIGN "):
                line = f'*DESIGN "{wrapper}"\n'
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*"):
                match = NAME.match(line.rstrip("\n"))
                if match:
                    index, name = match.groups()
                    if name in ports:
                        kept += 1
                    else:
                        line = f"{index} {instance}/{name}\n"
                        renamed += 1
                else:
                    section = None
            out.write(line)
    if not renamed or kept < len(ports):
        fail(f"{block_spef}: {renamed} names renamed and {kept} port nets kept of {len(ports)} ports")
    print(f"spef of {wrapper}: {renamed} names under {instance}, {kept} port nets at the top")


if __name__ == "__main__":
    main()
