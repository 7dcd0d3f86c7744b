#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of the routed netlist."""

import argparse
import re
import sys

from netlist import Netlist, NetlistError

SLVT_LIMIT = 0.28
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
    except (OSError, NetlistError) as error:
        print("fault: %s" % error)
        print("check_vt_mix: FAIL")
        return 1

    counts = {"L": 0, "R": 0, "SL": 0}
    others = {}
    for cell in netlist.cells.values():
        match = FLAVOUR.search(cell)
        if match:
            counts[match.group(1)] += 1
        else:
            others[cell] = others.get(cell, 0) + 1
    total = sum(counts.values())
    faults = []
    if total == 0:
        faults.append("no standard cells in the netlist")
        share = 0.0
    else:
        share = counts["SL"] / total
    print("standard cells %d: LVT %d, RVT %d, SLVT %d; other instances: %s" % (
        total, counts["L"], counts["R"], counts["SL"],
        ", ".join("%s %d" % item for item in sorted(others.items())) or "none"))
    print("SLVT share %.2f %% (limit %.0f %%)" % (100 * share, 100 * SLVT_LIMIT))
    if unknown := [cell for cell in others if not cell.startswith("fakeram")]:
        faults.append("instances of unknown cells: %s" % ", ".join(sorted(unknown)[:10]))
    if share > SLVT_LIMIT:
        faults.append("SLVT share %.2f %% is over %.0f %%" % (100 * share, 100 * SLVT_LIMIT))
    for fault in faults:
        print("fault: %s" % fault)
    print("check_vt_mix: %s" % ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
