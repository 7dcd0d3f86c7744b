#!/usr/bin/env python3
"""Utilization of the routed design over the core less the macros and their halos, from the final DEF."""

import argparse
import glob
import os
import re
import sys

HALO_UM = 2.0
# The floorplan starts at 52%, and scan flops, the clock tree and repair add to it. The ECO may then add hold buffers
# of up to 8% of the cell area beside frozen flops, so a base of 70% ends near 76% of the rows. Beyond that the
# rows cannot take the ECO's cells and M2 to M7 cannot take their wires: the routed trial at 67% already needed every
# routing track to route without overflow.
UTILIZATION_LIMIT = 0.70


def read_lef(folder):
    sizes = {}
    classes = {}
    paths = glob.glob(os.path.join(folder, "*.lef"))
    if not paths:
        raise ValueError("no LEF files in %s" % folder)
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and len(words) >= 2 and words[0] == "CLASS":
                    classes[name] = " ".join(words[1:]).rstrip(" ;")
    return sizes, classes


def read_def(path):
    """Units, rows and placed components; reading stops at the end of the components."""
    units = None
    rows = []
    components = []
    complete = False
    with open(path) as handle:
        section = False
        statement = ""
        for line in handle:
            if not section:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                match = re.match(r"\s*ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line)
                if match:
                    rows.append(tuple(int(value) for value in match.groups()))
                if re.match(r"\s*COMPONENTS \d+ ;", line):
                    section = True
                continue
            if line.startswith("END COMPONENTS"):
                complete = True
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             statement, re.S)
            if not match:
                raise ValueError("component not placed or not understood: %s" % statement.strip()[:120])
            name, master, x, y, orient = match.groups()
            components.append((name, master, int(x), int(y), orient))
            statement = ""
    if units is None or not rows or not complete:
        raise ValueError("%s lacks units, rows or a complete COMPONENTS section" % path)
    return units, rows, components


def union_area(boxes):
    edges = sorted({edge for box in boxes for edge in (box[0], box[2])})
    total = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--limit", type=float, default=UTILIZATION_LIMIT)
    args = parser.parse_args()

    try:
        sizes, classes = read_lef(args.lef_dir)
        units, rows, components = read_def(args.def_file)
    except (OSError, ValueError) as error:
        print("fault: %s" % error)
        print("check_utilization: FAIL")
        return 1

    row_height = sorted({row[1] for row in rows})
    height = row_height[1] - row_height[0] if len(row_height) > 1 else None
    if height is None:
        print("fault: a single row gives no row height")
        print("check_utilization: FAIL")
        return 1
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] * row[4] for row in rows), max(row[1] for row in rows) + height)
    halo = round(HALO_UM * units)
    keepouts = []
    areas = {"cells": 0.0, "taps": 0.0, "fill": 0.0}
    macros = 0
    faults = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            faults.append("component %s: master %s is in no LEF" % (name, master))
            continue
        width, tall = sizes[master]
        kind = classes.get(master, "")
        if kind.startswith("BLOCK"):
            if orient in ("E", "W", "FE", "FW"):
                width, tall = tall, width
            box = (x - halo, y - halo, x + round(width * units) + halo, y + round(tall * units) + halo)
            keepouts.append((max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3])))
            macros += 1
        elif kind == "CORE WELLTAP":
            areas["taps"] += width * tall
        elif kind == "CORE SPACER":
            areas["fill"] += width * tall
        else:
            areas["cells"] += width * tall
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    free_area = core_area - union_area(keepouts) / units ** 2
    utilization = areas["cells"] / free_area
    print("core %.2f x %.2f um, %d macros, %.1f um2 left after the macros and their %.1f um halos" % (
        (core[2] - core[0]) / units, (core[3] - core[1]) / units, macros, free_area, HALO_UM))
    print("standard cells %.1f um2, taps %.1f um2, fill %.1f um2" % (areas["cells"], areas["taps"], areas["fill"]))
    print("utilization %.2f %% (limit %.1f %%), with taps %.2f %%" % (
        100 * utilization, 100 * args.limit, 100 * (areas["cells"] + areas["taps"]) / free_area))
    if macros == 0:
        faults.append("no macros in the DEF")
    if utilization > args.limit:
        faults.append("utilization %.2f %% is over %.1f %%" % (100 * utilization, 100 * args.limit))
    for fault in faults[:20]:
        print("fault: %s" % fault)
    print("check_utilization: %s" % ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
