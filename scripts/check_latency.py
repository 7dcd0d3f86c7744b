#!/usr/bin/env python3
"""Decision-to-command latency from the testbench's credits run."""

import argparse
import re
import sys

# The bench counts from the cycle in which a credit pulse can first reach the serve engine to the command at the
# port. That span holds the wait for the next decision slot as well as the path from decision to command, so it
# bounds the latency from above.
LATENCY_LIMIT = 9


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    args = parser.parse_args()

    faults = []
    latency = None
    finished = False
    verdict = None
    try:
        with open(args.log) as handle:
            for line in handle:
                match = re.match(r"FIGURE credit_to_command_cycles (-?\d+)\s*$", line)
                if match:
                    latency = int(match.group(1))
                if re.match(r"FIGURE cycles \d+", line):
                    finished = True
                if re.match(r"BENCH (PASS|FAIL)", line):
                    verdict = line.split()[1]
    except OSError as error:
        faults.append(str(error))
    if not finished:
        faults.append("the bench run did not reach its end")
    if latency is None:
        faults.append("the bench printed no credit_to_command_cycles figure")
    else:
        print("credit to command: %d cycles (limit %d), bench run %s" % (latency, LATENCY_LIMIT, verdict or "without verdict"))
        if latency > LATENCY_LIMIT:
            faults.append("credit to command takes %d cycles, over %d" % (latency, LATENCY_LIMIT))
    for fault in faults:
        print("fault: %s" % fault)
    print("check_latency: %s" % ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
