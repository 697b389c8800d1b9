#!/usr/bin/env python3
# ===========================================================================
# spare_plan.py : sites of the spare cell clusters, from the placed floorplan
# ===========================================================================
# Reads a placed DEF for its core, macros, placement blockages and station
# fences, and chooses cluster sites so that every point of the rows lies
# within the reach of a cluster: REACH um (Manhattan, to the cluster's
# middle) outside the station columns and STATION_REACH um inside them. A
# station column is a fence's width over the core's height, widened to the
# core's edge where the fence stands within 3 um of it, since the port
# buffers stand between the west and east fences and the edge, and joined
# to the next fence across a gap under 6 um. Such a gap is the only place
# between the middle fences for the repeaters of nets that cross them.
#
# No cluster stands in a station column, within 2 um of a macro, over a placement
# blockage (the pin faces and pin channels), within 3 um of the corridor
# line that the clock trunk follows, or within 1 um of the core's edge.
# Clusters go first to the units where a fix is likeliest (ANCHORS); then,
# one at a time, the allowed site that brings the most row points within
# reach joins, until every point is within reach, and those that later ones
# made redundant go.
#
# The table it prints is flow/spare_clusters.tcl, which is committed; the
# flow does not run this script. It needs numpy.
#
#   python3 scripts/spare_plan.py PLACED_DEF > flow/spare_clusters.tcl

import re
import sys

import numpy as np

REACH = 30.0
STATION_REACH = 75.0

# The plan keeps this much inside the reach, for cells between the row
# points and clusters that stand a little off their middle.
PLAN_MARGIN = 1.0

# Cluster outline: three rows of about 2.2 um, as flow/spare_cells.tcl
# packs the mix.
CLUSTER_WIDTH = 2.2
CLUSTER_HEIGHT = 0.81

MACRO_CLEARANCE = 2.0
BLOCKAGE_CLEARANCE = 0.5
FENCE_CLEARANCE = 0.3
CHANNEL_GAP = 6.0
CORRIDOR_HALF_WIDTH = 3.0
EDGE_CLEARANCE = 1.0

# Units where a fix is likeliest, with the middle of their control
# registers on release 1.3's placement, in um from the core's south-west
# corner: the packer's encode choice (decide, format and encode registers)
# and record control, and the CONFIG decode (enable and lock registers) and
# clear values. The L2 port's issue logic and the merge control take no
# cluster of their own: they hold the block's longest setup path, and a
# cluster in their midst cost it up to 50 ps after global routing.
ANCHORS = [
    ("packer encode choice", 336.0, 39.0),
    ("packer record control", 345.0, 44.0),
    ("CONFIG decode", 281.0, 20.0),
    ("CONFIG clear values", 286.0, 13.0),
]

# Sizes of the macros, um.
MACRO_SIZES = {
    "fakeram7_128x64": (16.72, 21.6),
    "fakeram_256x128": (16.72, 84.0),
    "fakeram7_256x32": (8.36, 42.0),
    "fakeram7_64x256": (33.25, 46.8),
}


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [
        (int(m.group(1)) / units, int(m.group(2)) / units, int(m.group(3)), int(m.group(4)) / units)
        for m in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)
    ]
    if not rows:
        sys.exit("no rows in " + path)
    core = (
        min(r[0] for r in rows),
        min(r[1] for r in rows),
        max(r[0] + r[2] * r[3] for r in rows),
        max(r[1] for r in rows) + 0.27,
    )
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    macros = []
    for m in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", components):
        if m.group(2) not in MACRO_SIZES:
            continue
        width, height = MACRO_SIZES[m.group(2)]
        if m.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(m.group(3)) / units, int(m.group(4)) / units
        macros.append((x, y, x + width, y + height))
    if len(macros) != 17:
        sys.exit(f"{len(macros)} macros in {path}, 17 expected")
    blockages = [
        tuple(int(v) / units for v in m.groups())
        for m in re.finditer(r"- PLACEMENT[^;]*RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    ]
    fences = [
        tuple(int(v) / units for v in m.groups())
        for m in re.finditer(r"- fence_\w+ \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    ]
    if not fences:
        sys.exit("no station fences in " + path)
    return core, macros, blockages, fences


def overlaps(box, other, clearance):
    return (box[2] > other[0] - clearance and box[0] < other[2] + clearance
            and box[3] > other[1] - clearance and box[1] < other[3] + clearance)


def main():
    core, macros, blockages, fences = read_def(sys.argv[1])
    x0, y0, x1, y1 = core
    middle = (y0 + y1) / 2

    columns = []
    for fx0, _, fx1, _ in sorted(fences):
        left, right = (x0 if fx0 - x0 < 3 else fx0), (x1 if x1 - fx1 < 3 else fx1)
        if columns and left - columns[-1][1] < CHANNEL_GAP:
            columns[-1] = (columns[-1][0], right)
        else:
            columns.append((left, right))

    def allowed(x, y):
        box = (x - CLUSTER_WIDTH / 2, y - CLUSTER_HEIGHT / 2, x + CLUSTER_WIDTH / 2, y + CLUSTER_HEIGHT / 2)
        if (box[0] < x0 + EDGE_CLEARANCE or box[2] > x1 - EDGE_CLEARANCE
                or box[1] < y0 + EDGE_CLEARANCE or box[3] > y1 - EDGE_CLEARANCE):
            return False
        if box[3] > middle - CORRIDOR_HALF_WIDTH and box[1] < middle + CORRIDOR_HALF_WIDTH:
            return False
        if any(box[2] > c0 - FENCE_CLEARANCE and box[0] < c1 + FENCE_CLEARANCE for c0, c1 in columns):
            return False
        if any(overlaps(box, macro, MACRO_CLEARANCE) for macro in macros):
            return False
        return not any(overlaps(box, blockage, BLOCKAGE_CLEARANCE) for blockage in blockages)


    # Row points every 1 um outside the macros, to the core's edges.
    points = []
    for y in np.append(np.arange(y0, y1, 1.0), y1):
        for x in np.append(np.arange(x0, x1, 1.0), x1):
            if not any(m[0] < x < m[2] and m[1] < y < m[3] for m in macros):
                points.append((x, y))
    points = np.array(points)
    # Points within 1 um of a fence's side take the tighter bound, for the
    # cells just outside it.
    inner = [(c0 if c0 == x0 else c0 + 1.0, c1 if c1 == x1 else c1 - 1.0) for c0, c1 in columns]
    in_column = np.array([any(c0 <= x <= c1 for c0, c1 in inner) for x, _ in points])
    reach = np.where(in_column, STATION_REACH, REACH) - PLAN_MARGIN

    candidates = np.array([
        (x, y) for y in np.arange(y0 + 0.54, y1, 0.54) for x in np.arange(x0 + 1.5, x1, 0.5) if allowed(x, y)
    ])

    def covered_by(index):
        distance = np.abs(points[:, 0] - candidates[index, 0]) + np.abs(points[:, 1] - candidates[index, 1])
        return distance <= reach

    chosen = []
    names = []
    open_points = np.ones(len(points), bool)
    for name, ax, ay in ANCHORS:
        index = int(np.argmin(np.abs(candidates[:, 0] - (x0 + ax)) + np.abs(candidates[:, 1] - (y0 + ay))))
        chosen.append(index)
        names.append(name)
        open_points &= ~covered_by(index)

    # Greedy cover, in blocks of candidates to bound the memory.
    while open_points.any():
        best, best_count = -1, 0
        open_xy = points[open_points]
        open_reach = reach[open_points]
        for start in range(0, len(candidates), 2000):
            block = candidates[start:start + 2000]
            distance = (np.abs(open_xy[:, None, 0] - block[None, :, 0])
                        + np.abs(open_xy[:, None, 1] - block[None, :, 1]))
            counts = (distance <= open_reach[:, None]).sum(axis=0)
            index = int(np.argmax(counts))
            if counts[index] > best_count:
                best, best_count = start + index, int(counts[index])
        if best_count == 0:
            worst = open_xy[0]
            sys.exit(f"no allowed site reaches the row point at {worst[0]:.2f} {worst[1]:.2f}")
        chosen.append(best)
        names.append("reach")
        open_points &= ~covered_by(best)

    # Clusters that a later one made redundant go, latest first.
    cover = np.array([covered_by(index) for index in chosen])
    keep = np.ones(len(chosen), bool)
    for position in range(len(chosen) - 1, len(ANCHORS) - 1, -1):
        keep[position] = False
        if not cover[keep].any(axis=0).all():
            keep[position] = True
    chosen = [index for index, kept in zip(chosen, keep) if kept]
    names = [name for name, kept in zip(names, keep) if kept]

    sites = [(candidates[i, 0] - x0, candidates[i, 1] - y0, name) for i, name in zip(chosen, names)]
    sites.sort(key=lambda site: (round(site[0], 3), round(site[1], 3)))
    distance = np.min([np.abs(points[:, 0] - x0 - sx) + np.abs(points[:, 1] - y0 - sy) for sx, sy, _ in sites], axis=0)

    print("# ===========================================================================")
    print("# spare_clusters.tcl : middles of the spare cell clusters")
    print("# ===========================================================================")
    print("# Generated by scripts/spare_plan.py from the placed floorplan; do not edit.")
    print(f"# {len(sites)} clusters. Reach over the row points: {distance[~in_column].max():.1f} um outside the")
    print(f"# station columns (bound {REACH:.0f} um), {distance[in_column].max():.1f} um inside them (bound {STATION_REACH:.0f} um).")
    print("# x and y in um from the core's south-west corner, and the reason for each.")
    print("set spare_clusters {")
    for sx, sy, name in sites:
        print(f"    {{{sx:7.2f} {sy:6.2f} {{{name}}}}}")
    print("}")


if __name__ == "__main__":
    main()
