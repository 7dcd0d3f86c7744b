#!/usr/bin/env python3
"""Clock figures of the hand-off views, for the integration notes' table of clocks.

From each timing model (slow and fast): the minimum pulse widths, high and low, as the largest value of the clock
pin's min_pulse_width rise and fall constraints over the table, rounded up to the next picosecond; the minimum period
of the minimum_period group, rounded up to the next picosecond; and the earliest and latest insertion delay of the
min_clock_tree_path and max_clock_tree_path rise tables at the input transition that the timing session gave the
clock port. From the timing sessions' clock reports (one corner each): the rising arrival at the registers' and the
SRAMs' clock pins, and each clock port's transition and arrival.

A clock pin, a group or a report line that is missing is a fault, and the script then fails.
"""

import argparse
import math
import re
import sys

CLOCKS = ("clk", "ring_clk")
GROUPS = ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path")
REPORT_LINE = re.compile(
    r"^(slow|fast) (\S+) (register|sram) (\d+) sinks, earliest (-?[\d.]+) ps, latest (-?[\d.]+) ps$")
PORT_LINE = re.compile(r"^(slow|fast) (\S+) port transition ([\d.]+) ps, arrival (-?[\d.]+) ps$")


class FigureError(Exception):
    pass


def pin_block(text, pin):
    """The text of a pin's group, braces balanced."""
    match = re.search(r'\n\s*pin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), text)
    if not match:
        raise FigureError("no pin %s in the timing model" % pin)
    depth = 1
    index = match.end()
    while depth and index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    if depth:
        raise FigureError("pin %s's group does not end" % pin)
    return text[match.end():index - 1]


def timing_groups(block):
    """Each timing() group of a pin as {timing_type: {table name: values}}."""
    groups = {}
    for match in re.finditer(r"timing\s*\(\s*\)\s*\{", block):
        depth = 1
        index = match.end()
        while depth:
            if block[index] == "{":
                depth += 1
            elif block[index] == "}":
                depth -= 1
            index += 1
        body = block[match.end():index - 1]
        kind = re.search(r"timing_type\s*:\s*(\w+)", body)
        if not kind:
            continue
        tables = {}
        for table in re.finditer(r"(\w+)\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(([^)]*)\)", body):
            numbers = re.sub(r'["\\\s]', "", table.group(3)).split(",")
            tables[table.group(1)] = (table.group(2), [float(n) for n in numbers if n])
        groups[kind.group(1)] = tables
    return groups


def template_index(text, name):
    match = re.search(r"lu_table_template\s*\(\s*%s\s*\)\s*\{([^}]*)\}" % re.escape(name), text)
    if not match:
        raise FigureError("no template %s in the timing model" % name)
    index = re.search(r'index_1\s*\(\s*"([^"]*)"', match.group(1))
    if not index:
        raise FigureError("template %s has no index_1" % name)
    return [float(n) for n in index.group(1).split(",")]


def interpolate(points, values, x):
    if len(points) != len(values):
        raise FigureError("a table's index and values differ in length")
    if x <= points[0]:
        return values[0]
    for i in range(1, len(points)):
        if x <= points[i]:
            t = (x - points[i - 1]) / (points[i] - points[i - 1])
            return values[i - 1] + t * (values[i] - values[i - 1])
    raise FigureError("transition %.1f ps is beyond the table" % x)


def model_figures(path, transitions):
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"time_unit\s*:\s*\"1ps\"", text):
        raise FigureError("%s does not give times in ps" % path)
    figures = {}
    for clock in CLOCKS:
        groups = timing_groups(pin_block(text, clock))
        for group in GROUPS:
            if group not in groups:
                raise FigureError("pin %s of %s has no %s group" % (clock, path, group))
        pulse = groups["min_pulse_width"]
        period = groups["minimum_period"]
        if "rise_constraint" not in pulse or "fall_constraint" not in pulse or "rise_constraint" not in period:
            raise FigureError("pin %s of %s lacks a constraint table" % (clock, path))
        tree = []
        for group in ("min_clock_tree_path", "max_clock_tree_path"):
            if "cell_rise" not in groups[group]:
                raise FigureError("pin %s of %s has no cell_rise in %s" % (clock, path, group))
            template, values = groups[group]["cell_rise"]
            tree.append(interpolate(template_index(text, template), values, transitions[clock]))
        figures[clock] = {
            "high": math.ceil(max(pulse["rise_constraint"][1])),
            "low": math.ceil(max(pulse["fall_constraint"][1])),
            "period": math.ceil(max(period["rise_constraint"][1])),
            "tree": tree,
        }
    return figures


def report_figures(path, corner):
    figures = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            match = REPORT_LINE.match(line)
            port = PORT_LINE.match(line)
            if match:
                if match.group(1) != corner:
                    raise FigureError("%s holds a line of corner %s" % (path, match.group(1)))
                figures[(match.group(2), match.group(3))] = (float(match.group(5)), float(match.group(6)))
            elif port:
                if port.group(1) != corner:
                    raise FigureError("%s holds a line of corner %s" % (path, port.group(1)))
                figures[(port.group(2), "port")] = (float(port.group(3)), float(port.group(4)))
            else:
                raise FigureError("unparsed line in %s: %s" % (path, line))
    for clock in CLOCKS:
        for kind in ("register", "port"):
            if (clock, kind) not in figures:
                raise FigureError("%s gives no %s line of %s" % (path, kind, clock))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow-lib", required=True)
    parser.add_argument("--fast-lib", required=True)
    parser.add_argument("--slow-report", required=True)
    parser.add_argument("--fast-report", required=True)
    args = parser.parse_args()

    try:
        reports = {"slow": report_figures(args.slow_report, "slow"),
                   "fast": report_figures(args.fast_report, "fast")}
        # the models' tree tables are read at the input transition that the session gave each clock port
        models = {}
        for corner, path in (("slow", args.slow_lib), ("fast", args.fast_lib)):
            transitions = {clock: reports[corner][(clock, "port")][0] for clock in CLOCKS}
            models[corner] = model_figures(path, transitions)
    except (OSError, ValueError, IndexError, FigureError) as error:
        print("fault: %s" % error)
        print("clock_figures: FAIL")
        return 1

    for clock in CLOCKS:
        print("%s:" % clock)
        for corner in ("slow", "fast"):
            model = models[corner][clock]
            arrivals = reports[corner]
            sinks = [value for key, value in arrivals.items() if key[0] == clock and key[1] != "port"]
            port = arrivals[(clock, "port")]
            early = min(value[0] for value in sinks)
            late = max(value[1] for value in sinks)
            registers = arrivals[(clock, "register")]
            print("  %s: minimum pulse %d ps high, %d ps low; minimum period %d ps" %
                  (corner, model["high"], model["low"], model["period"]))
            print("  %s: port transition %.1f ps, port arrival %.1f ps" % (corner, port[0], port[1]))
            print("  %s: insertion %.0f to %.0f ps (registers %.0f to %.0f ps); model tree tables %.0f to %.0f ps"
                  % (corner, early, late, registers[0], registers[1], model["tree"][0], model["tree"][1]))
    print("clock_figures: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
