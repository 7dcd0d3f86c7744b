#!/usr/bin/env python3
"""Scan chains of the routed netlist, traced from scan_out back to scan_in, against the count and balance targets."""

import argparse
import json
import re
import sys

from netlist import Netlist, NetlistError

CHAIN_COUNT = 16
BALANCE = 1
SCAN_FLOP = re.compile(r"SDFH\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"(CK)?INV\w*_ASAP7_75t_\w+$")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}


def trace(netlist, index):
    """Flops of one chain from scan_in to scan_out, and whether the chain inverts as a whole."""
    port_in = "scan_in[%d]" % index
    port_out = "scan_out[%d]" % index
    if netlist.ports.get(port_in) != "input" or netlist.ports.get(port_out) != "output":
        raise NetlistError("chain %d: port %s or %s is missing" % (index, port_in, port_out))
    flops = []
    invert = 0
    net = port_out
    while True:
        net, driver = netlist.driver(net, OUTPUTS)
        if driver is None:
            if net != port_in:
                raise NetlistError("chain %d: net %s has no driver and is not %s" % (index, net, port_in))
            break
        name, pin = driver
        cell = netlist.cells[name]
        if SCAN_FLOP.match(cell) and pin == "QN":
            if name in flops:
                raise NetlistError("chain %d: loops at %s" % (index, name))
            flops.append(name)
            invert ^= 1
            net = netlist.pins[name].get("SI")
        elif BUFFER.match(cell) and pin == "Y":
            net = netlist.pins[name].get("A")
        elif INVERTER.match(cell) and pin == "Y":
            invert ^= 1
            net = netlist.pins[name].get("A")
        else:
            raise NetlistError("chain %d: net %s is driven by %s (%s) pin %s" % (index, net, name, cell, pin))
        if not net:
            raise NetlistError("chain %d: %s has an open input" % (index, name))
    flops.reverse()
    return flops, invert


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--table", help="chain table for the shift simulation (SystemVerilog include)")
    parser.add_argument("--json", help="chain table as JSON")
    parser.add_argument("--trace-only", action="store_true", help="write the tables of any traced chains, hold no limit")
    args = parser.parse_args()

    faults = []
    chains = []
    try:
        netlist = Netlist(args.netlist)
        for index in range(CHAIN_COUNT):
            chains.append(trace(netlist, index))
    except (OSError, NetlistError) as error:
        print("fault: %s" % error)
        print("check_scan_chains: FAIL")
        return 1

    extra = sorted(port for port in netlist.ports if re.fullmatch(r"scan_(in|out)\[(\d+)\]", port)
                   and int(re.search(r"\d+", port).group()) >= CHAIN_COUNT)
    if extra:
        faults.append("scan ports beyond %d chains: %s" % (CHAIN_COUNT, ", ".join(extra)))

    owner = {}
    for index, (flops, invert) in enumerate(chains):
        print("chain %2d: %5d flops, %s, %s to %s" % (index, len(flops), "inverting" if invert else "not inverting",
                                                     flops[0] if flops else "-", flops[-1] if flops else "-"))
        for name in flops:
            if name in owner:
                faults.append("flop %s is on chains %d and %d" % (name, owner[name], index))
            owner[name] = index
    lengths = [len(flops) for flops, _ in chains]
    if min(lengths) == 0:
        faults.append("a chain holds no flop")
    if max(lengths) - min(lengths) > BALANCE:
        faults.append("chain lengths %d to %d differ by more than %d" % (min(lengths), max(lengths), BALANCE))
    scan_flops = [name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell)]
    loose = [name for name in scan_flops if name not in owner]
    if loose:
        faults.append("%d scan flops are on no chain, first %s" % (len(loose), loose[0]))
    print("chains: %d, lengths %d to %d, %d flops on chains of %d scan flops" % (
        len(chains), min(lengths), max(lengths), len(owner), len(scan_flops)))

    if args.table:
        with open(args.table, "w") as handle:
            handle.write("localparam int CHAIN_COUNT = %d;\n" % CHAIN_COUNT)
            handle.write("localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{%s};\n" % ", ".join(map(str, lengths)))
            handle.write("localparam bit CHAIN_INVERT [CHAIN_COUNT] = '{%s};\n" % ", ".join(
                str(invert) for _, invert in chains))
    if args.json:
        with open(args.json, "w") as handle:
            json.dump([{"chain": index, "length": len(flops), "invert": invert, "first": flops[0] if flops else None,
                        "last": flops[-1] if flops else None} for index, (flops, invert) in enumerate(chains)],
                      handle, indent=1)

    if args.trace_only:
        print("check_scan_chains: every chain traced")
        return 0
    for fault in faults:
        print("fault: %s" % fault)
    print("check_scan_chains: %s" % ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
