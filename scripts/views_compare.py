#!/usr/bin/env python3
# ===========================================================================
# views_compare.py : built view checksums against the committed ones
# ===========================================================================

import sys


def read(path):
    sums = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != 64:
            sys.exit(f"FAIL {path}:{number}: unreadable line: {line.rstrip()}")
        sums[fields[1]] = fields[0]
    if not sums:
        sys.exit(f"FAIL {path}: no checksums")
    return sums


committed = read(sys.argv[1])
built = read(sys.argv[2])
failed = 0
for name in sorted(set(committed) | set(built)):
    if committed.get(name) != built.get(name):
        print(f"FAIL {name}: committed {committed.get(name, 'none')}, built {built.get(name, 'none')}")
        failed += 1
    else:
        print(f"same {built[name]}  {name}")
if failed:
    sys.exit(f"FAIL {failed} of {len(committed)} views differ from the committed checksums")
print(f"PASS {len(built)} views equal the committed checksums")
