#!/usr/bin/env python3
"""Counts the cells that the revision added, resized, moved or removed against the base's routed layout, and the
share of the cell area that hold buffers take in the revision."""

import argparse
import re
import sys

import def_layout

TOUCHED_LIMIT = 0.04
HOLD_AREA_LIMIT = 0.08
# Hold repair names its buffers hold<N>, in the base as in the revision.
HOLD_BUFFER = re.compile(r"^hold\d+$")


def is_logic(master, cells):
    kind = cells[master]["class"]
    return not kind.startswith("BLOCK") and kind not in ("CORE WELLTAP", "CORE SPACER")


def area(master, cells):
    width, height = cells[master]["size"]
    return width * height


def hold_share(placed, cells):
    total = 0.0
    hold = 0.0
    count = 0
    for name, item in placed.items():
        if not is_logic(item[0], cells):
            continue
        total += area(item[0], cells)
        if HOLD_BUFFER.match(name) and item[0].startswith("BUF"):
            hold += area(item[0], cells)
            count += 1
    if total == 0:
        raise ValueError("no standard cells placed")
    return count, hold, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="routed DEF of the base")
    parser.add_argument("--eco", required=True, help="routed DEF of the revision")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--limit", type=float, default=TOUCHED_LIMIT, help="share of the base's cells")
    parser.add_argument("--hold-limit", type=float, default=HOLD_AREA_LIMIT, help="share of the revision's cell area")
    args = parser.parse_args()

    faults = []
    try:
        cells = def_layout.read_lef_cells(args.lef_dir)
        base = def_layout.components(def_layout.sections(args.base, ("COMPONENTS",))["COMPONENTS"])
        eco = def_layout.components(def_layout.sections(args.eco, ("COMPONENTS",))["COMPONENTS"])
        for layout in (base, eco):
            for name, item in layout.items():
                if item[0] not in cells or cells[item[0]]["size"] is None:
                    raise ValueError("component %s: master %s is in no LEF" % (name, item[0]))
    except (OSError, ValueError) as error:
        print("fault: %s" % error)
        print("check_eco_budget: FAIL")
        return 1

    # fill cells are taken out and put back, so they count on neither side
    base = {name: item for name, item in base.items() if cells[item[0]]["class"] != "CORE SPACER"}
    eco = {name: item for name, item in eco.items() if cells[item[0]]["class"] != "CORE SPACER"}
    counted = sum(1 for item in base.values() if is_logic(item[0], cells))
    added = [name for name in eco if name not in base]
    removed = [name for name in base if name not in eco]
    resized = [name for name in eco if name in base and eco[name][0] != base[name][0]]
    moved = [name for name in eco if name in base and eco[name][2:] != base[name][2:]]
    touched = set(added) | set(removed) | set(resized) | set(moved)
    print("base: %d standard cells without fill and taps" % counted)
    print("revision: %d added, %d resized, %d moved, %d removed" % (len(added), len(resized), len(moved), len(removed)))
    if counted == 0:
        faults.append("the base has no standard cells")
    else:
        share = len(touched) / counted
        print("cells touched: %d, %.2f %% of the base (limit %.1f %%)" % (len(touched), 100 * share, 100 * args.limit))
        if share > args.limit:
            faults.append("the revision touched %.2f %% of the base's cells, over %.1f %%" % (100 * share, 100 * args.limit))

    try:
        base_count, base_hold, base_total = hold_share(base, cells)
        count, hold, total = hold_share(eco, cells)
    except ValueError as error:
        print("fault: %s" % error)
        print("check_eco_budget: FAIL")
        return 1
    print("hold buffers in the base: %d, %.1f um2 of %.1f um2, %.2f %%" % (base_count, base_hold, base_total, 100 * base_hold / base_total))
    print("hold buffers in the revision: %d, %.1f um2 of %.1f um2, %.2f %% (limit %.1f %%)" % (
        count, hold, total, 100 * hold / total, 100 * args.hold_limit))
    if hold / total >= args.hold_limit:
        faults.append("hold buffers take %.2f %% of the cell area, not under %.1f %%" % (100 * hold / total, 100 * args.hold_limit))

    for fault in faults:
        print("fault: %s" % fault)
    print("check_eco_budget: %s" % ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
