"""Reading of the parts of a routed DEF that the revision's checks compare: components, supply wiring and pins, and
the wiring of the clock nets."""

import glob
import os
import re

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(?:.*?\+\s+(PLACED|FIXED|FIRM|COVER|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?", re.S)


def read_lef_cells(folder):
    """Size in um and class of every cell of the LEF files in a folder."""
    cells = {}
    paths = glob.glob(os.path.join(folder, "*.lef"))
    if not paths:
        raise ValueError("no LEF files in %s" % folder)
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"size": None, "class": ""}
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif name and len(words) >= 2 and words[0] == "CLASS":
                    cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
    return cells


def sections(path, names):
    """Statements of the named sections, each section's text cut at its semicolons; a section that does not end is
    an error, because a cut file must not pass a check."""
    found = {}
    current = None
    statement = []
    with open(path) as handle:
        for line in handle:
            if current is None:
                words = line.split()
                if len(words) >= 2 and words[0] in names and words[-1] == ";":
                    current = words[0]
                    found[current] = []
                    statement = []
                continue
            if line.startswith("END " + current):
                current = None
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                found[current].append(" ".join(statement))
                statement = []
    if current is not None:
        raise ValueError("%s ends inside its %s section" % (path, current))
    for name in names:
        if name not in found:
            raise ValueError("%s has no %s section" % (path, name))
    return found


def components(statements):
    """name -> (master, status, x, y, orient)"""
    placed = {}
    for item in statements:
        match = COMPONENT.match(item)
        if not match:
            raise ValueError("component not understood: %s" % item[:120])
        name, master, status, x, y, orient = match.groups()
        placed[name] = (master, status or "UNPLACED", int(x) if x else None, int(y) if y else None, orient)
    return placed


def supply_wiring(statements):
    """net -> sorted list of its routed shapes and vias, one item for each ROUTED or NEW part"""
    nets = {}
    for item in statements:
        words = item.split()
        if len(words) < 2:
            continue
        parts = re.split(r"\s(?=\+ ROUTED |NEW )", item)
        nets[words[1]] = sorted(part.strip() for part in parts[1:])
    return nets


def supply_pins(statements):
    """pin -> its statement, for the pins marked special"""
    return {item.split()[1]: item for item in statements if "+ SPECIAL" in item}


def clock_wiring(statements):
    """clock net -> sorted list of its routed paths, one item for each ROUTED or NEW part, for the nets that the DEF
    marks USE CLOCK"""
    nets = {}
    for item in statements:
        if "+ USE CLOCK" not in item:
            continue
        wiring = re.split(r"\s(?=\+ (?:ROUTED|FIXED|COVER|NOSHIELD) )", item.rstrip(" ;"), maxsplit=1)
        parts = re.split(r"\s(?=NEW )", wiring[1]) if len(wiring) > 1 else []
        nets[item.split()[1]] = sorted(part.strip() for part in parts)
    return nets
