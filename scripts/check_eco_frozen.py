#!/usr/bin/env python3
"""Holds the revision's routed DEF to the base's register placement, power grid and clock wiring."""

import argparse
import re
import sys

import def_layout

# flip-flops, the reset synchronizers' flops and the clock gates
REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL|ICG)")
TAP = re.compile(r"^TAPCELL")


def compare_registers(base, eco, faults):
    registers = {name: item for name, item in base.items() if REGISTER.match(item[0])}
    changed = 0
    for name, item in sorted(registers.items()):
        other = eco.get(name)
        if other is None:
            faults.append("register %s of the base is missing" % name)
        elif other != item:
            faults.append("register %s moved or changed: %s at %s %s %s, was %s at %s %s %s" % (
                (name,) + other[:1] + other[2:] + item[:1] + item[2:]))
        else:
            continue
        changed += 1
    added = sorted(name for name, item in eco.items() if REGISTER.match(item[0]) and name not in registers)
    for name in added:
        faults.append("register %s is new" % name)
    print("registers: %d in the base, %d moved, changed or missing, %d new" % (len(registers), changed, len(added)))


def compare_grid(base, eco, faults):
    base_taps = {name: item for name, item in base["components"].items() if TAP.match(item[0])}
    eco_taps = {name: item for name, item in eco["components"].items() if TAP.match(item[0])}
    moved = [name for name, item in base_taps.items() if eco_taps.get(name) != item]
    for name in sorted(moved)[:10]:
        faults.append("tap %s moved or missing" % name)
    for name in sorted(set(eco_taps) - set(base_taps))[:10]:
        faults.append("tap %s is new" % name)
    print("taps: %d in the base, %d moved or missing, %d new" % (len(base_taps), len(moved), len(set(eco_taps) - set(base_taps))))

    for net in sorted(set(base["wiring"]) | set(eco["wiring"])):
        shapes = base["wiring"].get(net)
        other = eco["wiring"].get(net)
        if shapes is None or other is None:
            faults.append("supply net %s is only in one of the layouts" % net)
            continue
        if shapes != other:
            gone = sorted(set(shapes) - set(other))
            new = sorted(set(other) - set(shapes))
            faults.append("supply net %s differs: %d shapes in the base, %d in the revision; first gone: %s; first new: %s" % (
                net, len(shapes), len(other), gone[0] if gone else "none", new[0] if new else "none"))
        print("supply net %s: %d shapes in the base, %d in the revision" % (net, len(shapes), len(other)))

    for pin in sorted(set(base["pins"]) | set(eco["pins"])):
        if base["pins"].get(pin) != eco["pins"].get(pin):
            faults.append("supply pin %s differs" % pin)
    print("supply pins: %d in the base, %d in the revision" % (len(base["pins"]), len(eco["pins"])))


def compare_clock_wiring(base, eco, faults):
    changed = []
    for net, wiring in sorted(base.items()):
        other = eco.get(net)
        if other is None:
            faults.append("clock net %s of the base is missing or no longer a clock net" % net)
        elif other != wiring:
            gone = sorted(set(wiring) - set(other))
            new = sorted(set(other) - set(wiring))
            faults.append("clock net %s wiring differs: %d paths in the base, %d in the revision; first gone: %s; "
                          "first new: %s" % (net, len(wiring), len(other), gone[0] if gone else "none",
                                             new[0] if new else "none"))
        else:
            continue
        changed.append(net)
    added = sorted(set(eco) - set(base))
    for net in added:
        faults.append("clock net %s is new" % net)
    print("clock nets: %d in the base compared, %d changed or missing%s, %d new" % (
        len(base), len(changed), (" (" + " ".join(changed[:5]) + ")") if changed else "", len(added)))


def read_layout(path):
    found = def_layout.sections(path, ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"))
    return {"components": def_layout.components(found["COMPONENTS"]),
            "wiring": def_layout.supply_wiring(found["SPECIALNETS"]),
            "pins": def_layout.supply_pins(found["PINS"]),
            "clocks": def_layout.clock_wiring(found["NETS"])}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="routed DEF of the base")
    parser.add_argument("--eco", required=True, help="routed DEF of the revision")
    args = parser.parse_args()

    faults = []
    try:
        base = read_layout(args.base)
        eco = read_layout(args.eco)
    except (OSError, ValueError) as error:
        print("fault: %s" % error)
        print("check_eco_frozen: FAIL")
        return 1
    registers = any(REGISTER.match(item[0]) for item in base["components"].values())
    if not base["wiring"] or not base["clocks"] or not registers:
        faults.append("the base has no supply wiring, clock nets or registers to compare")
    compare_registers(base["components"], eco["components"], faults)
    compare_grid(base, eco, faults)
    compare_clock_wiring(base["clocks"], eco["clocks"], faults)
    for fault in faults[:20]:
        print("fault: %s" % fault)
    if len(faults) > 20:
        print("fault: %d more" % (len(faults) - 20))
    print("check_eco_frozen: %s" % ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
