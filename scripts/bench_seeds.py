#!/usr/bin/env python3
"""Sums up the bench runs of make bench-seeds: every run at every seed must pass."""

import os
import re
import sys


def main():
    folder, count, runs = sys.argv[1], int(sys.argv[2]), sys.argv[3:]
    if not runs:
        print("bench_seeds: FAIL, no runs named")
        return 2
    failures = []
    for run in runs:
        figures = {}
        for seed in range(1, count + 1):
            path = os.path.join(folder, "%s.%d.log" % (run, seed))
            if not os.path.exists(path):
                failures.append("%s seed %d: no log" % (run, seed))
                continue
            verdict = None
            with open(path) as handle:
                for line in handle:
                    match = re.match(r"FIGURE (\S+) (-?[\d.]+)\s*$", line)
                    if match:
                        figures.setdefault(match.group(1), []).append(float(match.group(2)))
                    if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL"):
                        verdict = line.strip()
            if verdict is None:
                failures.append("%s seed %d: no verdict line" % (run, seed))
            elif verdict.startswith("BENCH FAIL"):
                failures.append("%s seed %d: %s" % (run, seed, verdict))
        for name, values in sorted(figures.items()):
            ordered = sorted(values)
            print("bench_seeds: %-12s %-36s lowest %g, median %g, highest %g over %d seeds"
                  % (run, name, ordered[0], ordered[len(ordered) // 2], ordered[-1], len(ordered)))
    for failure in failures:
        print("bench_seeds: fault: " + failure)
    print("bench_seeds: %s, %d of %d runs failed" % ("FAIL" if failures else "PASS", len(failures), len(runs) * count))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
