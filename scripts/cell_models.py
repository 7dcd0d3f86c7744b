#!/usr/bin/env python3
"""Simulation models of the LVT and SLVT cells, renamed from the kit's RVT models."""

import argparse
import re
import sys

# The kit ships models of its RVT cells only. The flavours differ in timing alone, and the netlist simulations run
# without timing. The primitives stay in the kit's own files, which are compiled beside these copies.
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", re.S | re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("--flavour", action="append", default=[], help="suffix of the copies (L, SL)")
    parser.add_argument("models", nargs="+", help="the kit's RVT model files")
    args = parser.parse_args()

    copies = []
    for path in args.models:
        with open(path) as handle:
            text = handle.read()
        modules = [match.group(0) for match in MODULE.finditer(text)]
        if not modules:
            print("cell_models: no RVT cell module in %s" % path)
            return 1
        for flavour in args.flavour:
            copies += [re.sub(r"\b(\w+)_ASAP7_75t_R\b", r"\1_ASAP7_75t_%s" % flavour, module, count=1)
                       for module in modules]
    with open(args.output, "w") as handle:
        handle.write("`timescale 1ns/10ps\n`celldefine\n")
        handle.write("\n\n".join(copies))
        handle.write("\n`endcelldefine\n")
    print("cell_models: %d models for %s" % (len(copies), ", ".join(args.flavour)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
