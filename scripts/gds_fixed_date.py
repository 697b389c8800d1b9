#!/usr/bin/env python3
# ===========================================================================
# gds_fixed_date.py : GDS copy with fixed library and cell dates
# ===========================================================================
"""Copy a GDSII stream, setting the dates of BGNLIB and BGNSTR to zero.

The stream writer stamps the library and every cell with the time of
writing, so two streams of one layout differ only there. With the dates
fixed, a rebuild gives the same checksum.
"""

import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
DATE_BYTES = 24


def main(source, target):
    data = bytearray(open(source, "rb").read())
    offset = 0
    stamped = 0
    while offset + 4 <= len(data):
        length, record = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            sys.exit(f"{source}: broken record at byte {offset}")
        if record in (BGNLIB, BGNSTR):
            if length != 4 + DATE_BYTES:
                sys.exit(f"{source}: date record of {length} bytes at byte {offset}")
            data[offset + 4:offset + length] = bytes(DATE_BYTES)
            stamped += 1
        offset += length
        if record == 0x0400:
            break
    if stamped == 0:
        sys.exit(f"{source}: no library or cell header found")
    open(target, "wb").write(data)
    print(f"gds: {stamped} dates fixed in {target}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: gds_fixed_date.py SOURCE TARGET")
    main(sys.argv[1], sys.argv[2])
