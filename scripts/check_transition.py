#!/usr/bin/env python3
"""Worst clock and data transition at each corner of the routed design, against the transition limits."""

import argparse
import re
import sys

LIMITS = {"clock": 80.0, "data": 120.0}
CORNERS = ("slow", "fast")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--data-limit", type=float, default=LIMITS["data"])
    args = parser.parse_args()
    limits = dict(LIMITS, data=args.data_limit)

    faults = []
    worst = {}
    bare = None
    complete = False
    try:
        with open(args.report) as handle:
            for line in handle:
                if line.strip() == "transition report complete":
                    complete = True
                    continue
                match = re.fullmatch(r"annotation (\d+)\s*", line)
                if match:
                    bare = int(match.group(1))
                    continue
                match = re.fullmatch(r"transition (\w+) (\w+) (-?[\d.]+) (\S+)\s*", line)
                if not match:
                    faults.append("line not understood: %s" % line.strip())
                    continue
                corner, kind, slew, pin = match.groups()
                worst[(corner, kind)] = (float(slew), pin)
    except OSError as error:
        faults.append(str(error))
    if not complete:
        faults.append("the report is incomplete")
    if bare is None:
        faults.append("the report does not say whether the parasitics cover every net")
    elif bare:
        faults.append("%d driven nets have no parasitics" % bare)

    for corner in CORNERS:
        for kind, limit in limits.items():
            if (corner, kind) not in worst:
                faults.append("no %s transition at the %s corner" % (kind, corner))
                continue
            slew, pin = worst[(corner, kind)]
            verdict = "over" if slew > limit else "within"
            print("%-4s corner, %-5s pins: worst %6.2f ps at %s, %s %.0f ps" % (corner, kind, slew, pin, verdict, limit))
            if slew > limit:
                faults.append("%s transition %.2f ps at the %s corner (%s) is over %.0f ps" % (kind, slew, corner, pin, limit))
    for fault in faults:
        print("fault: %s" % fault)
    print("check_transition: %s" % ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
