#!/usr/bin/env python3
"""Holds the placed design and the layout settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

TARGETS = {
    "die_width": 189.0,
    "die_height": 302.4,
    "target_utilization": 0.52,
    "core_aspect": 1.6,
    "macro_halo": 2.0,
    "scan_chain_count": 16,
    "top_signal_layer": "M7",
    "supply_pin_layer": "M9",
}
ASPECT_TOLERANCE = 0.005
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
ORIENT_PINS = {"N": "west", "FN": "east", "S": "east", "FS": "west"}


class Faults:
    def __init__(self):
        self.items = []

    def add(self, text):
        self.items.append(text)

    def check(self, condition, text):
        if not condition:
            self.add(text)
        return condition


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
            if match:
                value = match.group(2).strip("{}")
                try:
                    value = float(value) if "." in value else int(value)
                except ValueError:
                    pass
                settings[match.group(1)] = value
    return settings


def read_lef_sizes(folder):
    sizes = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and len(words) >= 2 and words[0] == "CLASS":
                    sizes[name + ":class"] = words[1]
    return sizes


def statements(text, section):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [item.strip() for item in re.split(r";\s*\n", match.group(1)) if item.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        design["rows"].append((x, y, count_x, step_x))
    for item in statements(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = (master, int(x), int(y), orient)
        else:
            name, master = item.split()[1:3]
            design["components"][name] = (master, None, None, None)
    for item in statements(text, "PINS"):
        name = item.split()[1]
        layers = re.findall(r"\+ LAYER (\S+)", item)
        places = re.findall(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", item)
        special = "+ SPECIAL" in item
        direction = re.search(r"\+ DIRECTION (\w+)", item)
        design["pins"][name] = {"layers": layers, "places": [(int(x), int(y)) for x, y in places], "special": special,
                                "direction": direction.group(1) if direction else None}
    design["soft"] = [tuple(int(value) for value in match.groups()) for match in re.finditer(
        r"- PLACEMENT \+ SOFT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
    for item in statements(text, "NETS"):
        name = item.split()[1]
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item)
        design["nets"][name] = members
    return design


def edge_of(design, point):
    x0, y0, x1, y1 = design["die"]
    x, y = point
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= design["units"] else "inside"


def box_of(component, sizes, units):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def union_area(boxes):
    """Area of a union of rectangles, by sweeping the x breakpoints."""
    xs = sorted({edge for box in boxes for edge in (box[0], box[2])})
    total = 0
    for left, right in zip(xs, xs[1:]):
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


def core_of(design):
    rows = design["rows"]
    x0 = min(row[0] for row in rows)
    y0 = min(row[1] for row in rows)
    x1 = max(row[0] + row[2] * row[3] for row in rows)
    row_height = sorted({row[1] for row in rows})
    height = row_height[1] - row_height[0]
    y1 = max(row[1] for row in rows) + height
    return (x0, y0, x1, y1), height


def check_settings(settings, faults):
    for name, target in TARGETS.items():
        value = settings.get(name)
        faults.check(value == target, "setting %s is %s, the target is %s" % (name, value, target))
    layers = str(settings.get("signal_layers", "")).split("-")
    faults.check(len(layers) == 2 and layers[1] == TARGETS["top_signal_layer"],
                 "signal layers %s do not end on %s" % (settings.get("signal_layers"), TARGETS["top_signal_layer"]))


def check_utilization(floorplan, settings, sizes, faults, report):
    units = floorplan["units"]
    core, _ = core_of(floorplan)
    halo = round(settings["macro_halo"] * units)
    tap = settings.get("tap_cell", "")
    cell_area = 0.0
    keepouts = []
    for name, component in floorplan["components"].items():
        master = component[0]
        if sizes.get(master + ":class") == "BLOCK":
            box = grow(box_of(component, sizes, units), halo)
            keepouts.append((max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3])))
        elif master != tap:
            width, height = sizes[master]
            cell_area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    free_area = core_area - union_area(keepouts) / units ** 2
    utilization = cell_area / free_area
    report.append("utilization %.4f (cells %.1f um2 over %.1f um2 of core less macros and halos), outline fixed at %.2f"
                  % (utilization, cell_area, free_area, TARGETS["target_utilization"]))


def check_outline(design, faults, report):
    units = design["units"]
    core, _ = core_of(design)
    width = (core[2] - core[0]) / units
    height = (core[3] - core[1]) / units
    aspect = height / width
    report.append("core %.3f x %.3f um, aspect %.4f" % (width, height, aspect))
    faults.check(abs(aspect - TARGETS["core_aspect"]) <= ASPECT_TOLERANCE * TARGETS["core_aspect"],
                 "core aspect %.4f is not %.2f" % (aspect, TARGETS["core_aspect"]))
    die = design["die"]
    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units
    report.append("die %.3f x %.3f um" % (die_width, die_height))
    faults.check(abs(die_width - TARGETS["die_width"]) < 0.001 and abs(die_height - TARGETS["die_height"]) < 0.001,
                 "die %.3f x %.3f um is not the fixed outline %.2f x %.2f um"
                 % (die_width, die_height, TARGETS["die_width"], TARGETS["die_height"]))
    die_aspect = (die[3] - die[1]) / (die[2] - die[0])
    faults.check(abs(die_aspect - TARGETS["core_aspect"]) <= ASPECT_TOLERANCE * TARGETS["core_aspect"],
                 "die aspect %.4f is not %.2f" % (die_aspect, TARGETS["core_aspect"]))


def check_macros(design, settings, sizes, faults, report):
    units = design["units"]
    core, row_height = core_of(design)
    site = min(row[3] for row in design["rows"])
    halo = round(settings["macro_halo"] * units)
    macros = {name: component for name, component in design["components"].items()
              if sizes.get(component[0] + ":class") == "BLOCK"}
    faults.check(len(macros) > 0, "no macros in the design")
    boxes = {name: box_of(component, sizes, units) for name, component in macros.items()}
    names = sorted(boxes)
    centre = (core[0] + core[2]) / 2
    for index, name in enumerate(names):
        box = boxes[name]
        faults.check(core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3],
                     "macro %s lies outside the core" % name)
        faults.check((box[0] - core[0]) % site == 0 and (box[1] - core[1]) % row_height == 0,
                     "macro %s is off the placement grid" % name)
        for other in names[index + 1:]:
            faults.check(not overlap(grow(box, halo), boxes[other]), "macro %s and %s are closer than the halo" % (name, other))
    for name, component in design["components"].items():
        if name in macros or component[1] is None:
            continue
        width, height = sizes[component[0]]
        cell = (component[1], component[2], component[1] + round(width * units), component[2] + round(height * units))
        for macro, box in boxes.items():
            if overlap(cell, grow(box, halo)):
                faults.add("cell %s stands in the halo of %s" % (name, macro))
                break

    # Pins face the logic channels: link banks the centre, the flow-state column the west channel and the rest the
    # east channel. A second flow-state column stands back to back with the first and faces east.
    link = settings.get("link_cell")
    flow_pattern = settings.get("flow_state_pattern", "*flow*").replace("*", ".*")
    flow_state = [name for name, component in macros.items()
                  if component[0] != link and re.fullmatch(flow_pattern, name.replace("\\", ""))]
    first_column = min((boxes[name][0] for name in flow_state), default=None)
    for name, component in sorted(macros.items()):
        box = boxes[name]
        side = ORIENT_PINS.get(component[3], "none")
        if component[0] == link:
            wanted = "east" if (box[0] + box[2]) / 2 < centre else "west"
            role = "link bank"
        elif name in flow_state:
            wanted = "west" if box[0] == first_column else "east"
            role = "flow state"
        else:
            wanted = "east"
            role = "second column"
        report.append("macro %-55s %-13s %-3s pins %s" % (name, role, component[3], side))
        faults.check(side == wanted, "%s %s has its pins on the %s side, not the %s" % (role, name, side, wanted))


def check_keepouts(design, settings, sizes, faults, report):
    """Soft blockages at both ends of every logic channel, and the pass-through registers in their columns."""
    units = design["units"]
    halo = round(settings["macro_halo"] * units)
    core, _ = core_of(design)
    spans = []
    for name, component in design["components"].items():
        if sizes.get(component[0] + ":class") == "BLOCK" and component[1] is not None:
            box = box_of(component, sizes, units)
            spans.append([box[0] - halo, box[2] + halo])
    spans.sort()
    columns = []
    for low, high in spans:
        if columns and low <= columns[-1][1]:
            columns[-1][1] = max(columns[-1][1], high)
        else:
            columns.append([low, high])
    channels = [(west[1], east[0]) for west, east in zip(columns, columns[1:]) if east[0] - west[1] > 2 * halo]
    report.append("logic channels: " + ", ".join("%.2f to %.2f um" % (low / units, high / units) for low, high in channels))
    for low, high in channels:
        inside = [box for box in design["soft"] if low < (box[0] + box[2]) / 2 < high and box[2] - box[0] > (high - low) / 2]
        middle = (core[1] + core[3]) / 2
        faults.check(any(box[3] > middle for box in inside) and any(box[1] < middle for box in inside),
                     "the channel from %.2f to %.2f um lacks a soft blockage at an end" % (low / units, high / units))

    # The pass-through registers stand in the columns between the core edges and the outer macros. Buffers and
    # inverters between a register and its port may sit beside the column.
    pin_net = {}
    for net, members in design["nets"].items():
        for owner, pin in members:
            pin_net[(owner, pin)] = net

    def registers(net, forward):
        """Registers that a port net reaches through buffers and inverters: loads of an input, drivers of an output."""
        found = []
        for owner, pin in design["nets"].get(net, []):
            if owner == "PIN":
                continue
            master = design["components"][owner][0]
            if re.match(r"(SDF|DFF)", master) and pin == ("D" if forward else "QN"):
                found.append(owner)
            elif re.match(r"(CK)?(BUF|INV)|HB", master) and pin == ("A" if forward else "Y"):
                found += registers(pin_net.get((owner, "Y" if forward else "A")), forward)
        return found

    pass_columns = {"west": (core[0], columns[0][0]), "east": (columns[-1][1], core[2])}
    for side, prefix in (("west", "pt_in_"), ("east", "pt_out_")):
        low, high = pass_columns[side]
        found = set()
        for name in design["pins"]:
            if name.startswith(prefix):
                found.update(registers(pin_net.get(("PIN", name)), side == "west"))
        outside = [owner for owner in found if not low <= design["components"][owner][1] < high]
        faults.check(found and not outside, "%d of %d pass-through registers stand outside the %s column" % (
            len(outside), len(found), side))
        report.append("%s pass-through column from %.2f to %.2f um holds %d of %d registers" % (
            side, low / units, high / units, len(found) - len(outside), len(found)))


def check_pins(design, settings, faults, report):
    units = design["units"]
    sides = [
        (r"pt_in_.*", "west"), (r"pt_out_.*", "east"), (r"egr_.*", "east"),
        (r"ing_.*", "north"), (r"ring_.*", "north"), (r"(clk|rst_n)", "north"),
        (r"(ret_.*)", "south"), (r"scan_.*", "south"),
    ]
    top = LAYERS.index(TARGETS["top_signal_layer"])
    counts = {}
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        faults.check(len(pin["places"]) == 1, "pin %s is not placed" % name)
        if not pin["places"]:
            continue
        edge = edge_of(design, pin["places"][0])
        counts[edge] = counts.get(edge, 0) + 1
        plain = name.replace("\\", "")
        for pattern, wanted in sides:
            if re.fullmatch(pattern, plain):
                faults.check(edge == wanted, "pin %s is on the %s edge, not the %s" % (name, edge, wanted))
                break
        else:
            faults.add("pin %s belongs to no interface" % name)
        for layer in pin["layers"]:
            faults.check(LAYERS.index(layer) <= top, "pin %s is on %s, above %s" % (name, layer, TARGETS["top_signal_layer"]))
    report.append("pins by edge: " + ", ".join("%s %d" % item for item in sorted(counts.items())))

    # pass-through bit i at one height and layer on both edges
    for name, pin in design["pins"].items():
        match = re.fullmatch(r"pt_in_(data|side)(.*)", name.replace("\\", ""))
        if not match or not pin["places"]:
            continue
        twin = [other for other in design["pins"] if other.replace("\\", "") == "pt_out_%s%s" % match.groups()]
        if not faults.check(len(twin) == 1, "pin %s has no twin on the east edge" % name):
            continue
        other = design["pins"][twin[0]]
        faults.check(other["places"] and other["places"][0][1] == pin["places"][0][1] and other["layers"] == pin["layers"],
                     "pass-through pins %s and %s are not at one height and layer" % (name, twin[0]))

    # dequeue commands and credits between pass-through pins in the middle of the east edge
    east_pass = sorted(pin["places"][0][1] for name, pin in design["pins"].items()
                       if name.startswith("pt_out_") and pin["places"])
    egress = sorted(pin["places"][0][1] for name, pin in design["pins"].items()
                    if name.startswith("egr_") and pin["places"])
    if faults.check(east_pass and egress, "no pass-through or egress pins on the east edge"):
        height = design["die"][3] - design["die"][1]
        middle = design["die"][1] + height / 2
        faults.check(east_pass[0] < egress[0] and egress[-1] < east_pass[-1],
                     "egress pins are not between pass-through pins")
        faults.check(abs((egress[0] + egress[-1]) / 2 - middle) < height / 10,
                     "egress pins are not in the middle of the east edge")
        report.append("egress pins from %.2f to %.2f um on the east edge" % (egress[0] / units, egress[-1] / units))


def check_supply(design, settings, faults, report):
    layers = {}
    for name, pin in design["pins"].items():
        if pin["special"]:
            layers[name] = sorted(set(pin["layers"]))
    report.append("supply pins: " + ", ".join("%s on %s" % (name, "/".join(found)) for name, found in sorted(layers.items())))
    for net in ("VDD", "VSS"):
        faults.check(layers.get(net) == [TARGETS["supply_pin_layer"]],
                     "supply %s has pins on %s, not on %s only" % (net, layers.get(net), TARGETS["supply_pin_layer"]))
    faults.check(settings.get("supply_pin_layer") == TARGETS["supply_pin_layer"], "supply pin layer setting differs")


def check_chains(design, settings, faults, report):
    components = design["components"]
    drivers = {}
    loads = {}
    for net, members in design["nets"].items():
        for owner, pin in members:
            loads.setdefault(net, []).append((owner, pin))
            drivers[(owner, pin)] = net
    pin_net = {}
    for net, members in design["nets"].items():
        for owner, pin in members:
            pin_net[(owner, pin)] = net

    def follow(net, seen):
        """Scan flops reached from a net through buffers and inverters, and the ports it reaches."""
        flops, ports = [], []
        for owner, pin in loads.get(net, []):
            if owner == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "OUTPUT" and pin.startswith("scan_out"):
                    ports.append(pin)
                continue
            master = components.get(owner, ("",))[0]
            if master.startswith("SDFH") and pin == "SI":
                flops.append(owner)
            elif re.match(r"(CK)?(BUF|INV)|HB", master) and pin == "A" and owner not in seen:
                seen.add(owner)
                output = pin_net.get((owner, "Y"))
                if output:
                    more_flops, more_ports = follow(output, seen)
                    flops += more_flops
                    ports += more_ports
        return flops, ports

    scan_flops = {name for name, component in components.items() if component[0].startswith("SDFH")}
    first_stage = [pattern.replace("*", ".*") for pattern in str(settings.get("scan_first_stage_pattern", "")).split()]
    lengths = []
    chained = set()
    count = TARGETS["scan_chain_count"]
    for k in range(count):
        port = "scan_in[%d]" % k
        net = pin_net.get(("PIN", port))
        if not faults.check(net, "%s drives nothing" % port):
            lengths.append(0)
            continue
        chain = []
        end = None
        while True:
            flops, ports = follow(net, set())
            if len(flops) + len(ports) != 1:
                faults.add("chain %d forks or stops after %d flops (%d flops, ports %s)" % (k, len(chain), len(flops), ports))
                break
            if ports:
                end = ports[0]
                break
            flop = flops[0]
            if flop in chained or flop in chain:
                faults.add("chain %d meets flop %s a second time" % (k, flop))
                break
            chain.append(flop)
            net = pin_net.get((flop, "QN"))
            if not net:
                faults.add("chain %d stops at %s, whose output is open" % (k, flop))
                break
        faults.check(end == "scan_out[%d]" % k, "chain %d ends at %s, not scan_out[%d]" % (k, end, k))
        if chain:
            plain = chain[-1].replace("\\", "")
            faults.check(not any(re.fullmatch(pattern, plain) for pattern in first_stage),
                         "chain %d ends on the synchronizer first stage %s" % (k, chain[-1]))
        chained.update(chain)
        lengths.append(len(chain))
    report.append("scan chains: %d, lengths %d to %d, %d of %d scan flops" % (
        len(lengths), min(lengths), max(lengths), len(chained), len(scan_flops)))
    faults.check(max(lengths) - min(lengths) <= 1, "chain lengths differ by %d" % (max(lengths) - min(lengths)))
    faults.check(chained == scan_flops, "%d scan flops are on no chain" % len(scan_flops - chained))
    faults.check(min(lengths) > 0, "a chain is empty")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", default="build/pnr/placed.def")
    parser.add_argument("--floorplan", default="build/pnr/4_power.def")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    args = parser.parse_args()

    for path in (args.placed, args.floorplan, args.settings, args.lef_dir):
        if not os.path.exists(path):
            print("check_floorplan: FAIL, %s is missing" % path)
            return 2
    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.lef_dir)
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)

    faults = Faults()
    report = []
    check_settings(settings, faults)
    check_utilization(floorplan, settings, sizes, faults, report)
    check_outline(placed, faults, report)
    check_macros(placed, settings, sizes, faults, report)
    check_keepouts(placed, settings, sizes, faults, report)
    check_pins(placed, settings, faults, report)
    check_supply(placed, settings, faults, report)
    check_chains(placed, settings, faults, report)

    for line in report:
        print("check_floorplan: " + line)
    for fault in faults.items:
        print("check_floorplan: fault: " + fault)
    print("check_floorplan: %s, %d faults" % ("FAIL" if faults.items else "PASS", len(faults.items)))
    return 1 if faults.items else 0


if __name__ == "__main__":
    sys.exit(main())
