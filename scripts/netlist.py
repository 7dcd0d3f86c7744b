"""Reader of the flat gate-level netlist that the router writes (one module, cells by name, pins by name)."""

import re

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}


class NetlistError(Exception):
    pass


def clean(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        if not re.search(r"^\s*module\s", text, re.M) or not re.search(r"^\s*endmodule", text, re.M):
            raise NetlistError("%s holds no complete module" % path)
        self.cells = {}
        self.pins = {}
        self.loads = {}
        for match in INSTANCE.finditer(text):
            cell, name, body = match.groups()
            if cell in KEYWORDS:
                continue
            name = clean(name)
            pins = {}
            for pin, value in PIN.findall(body):
                nets = [clean(net.strip()) for net in value.strip("{}").split(",")] if value.startswith("{") else [clean(value)]
                pins[pin] = nets[0] if len(nets) == 1 else nets
                for net in nets:
                    if net:
                        self.loads.setdefault(net, []).append((name, pin))
            if not pins and body.strip():
                raise NetlistError("instance %s of %s: pins not understood" % (name, cell))
            self.cells[name] = cell
            self.pins[name] = pins
        self.aliases = {clean(left): clean(right) for left, right in ASSIGN.findall(text)}
        self.ports = {}
        for direction, high, low, name in PORT.findall(text):
            name = clean(name)
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    self.ports["%s[%d]" % (name, bit)] = direction
            else:
                self.ports[name] = direction
        if not self.cells:
            raise NetlistError("%s holds no cell instances" % path)

    def driver(self, net, outputs):
        """The instance and pin that drive a net, following assignments, among the given output pin names."""
        seen = set()
        while net not in seen:
            seen.add(net)
            drivers = [(name, pin) for name, pin in self.loads.get(net, []) if pin in outputs]
            if len(drivers) > 1:
                raise NetlistError("net %s has %d drivers" % (net, len(drivers)))
            if drivers:
                return net, drivers[0]
            if net not in self.aliases:
                return net, None
            net = self.aliases[net]
        raise NetlistError("assignments loop at net %s" % net)
