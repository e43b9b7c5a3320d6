# Gate netlist reader

import re

IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*(%s)\s*(?:#\s*\(.*?\)\s*)?(%s)\s*\((.*)\)\s*$" % (IDENTIFIER, IDENTIFIER), re.S)
CONNECTION = re.compile(r"\.(%s)\s*\(\s*([^()]*?)\s*\)" % IDENTIFIER, re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(.*)$", re.S)


class Module:

    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.assigns = []
        self.ranges = {}


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].strip()
    return name


def expand(name, ranges):
    if name in ranges:
        high, low = ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def read(path):
    """Modules of a flat gate netlist, each with ports, instances and assigns."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for body in re.split(r"\bendmodule\b", text):
        head = re.search(r"\bmodule\s+(%s)" % IDENTIFIER, body)
        if not head:
            continue
        module = Module(clean(head.group(1)))
        ranges = module.ranges
        statements = body[head.end():].split(";")[1:]
        for statement in statements:
            if not statement.strip():
                continue
            declared = DECLARATION.match(statement)
            if declared:
                kind, bus, high, low, names = declared.groups()
                for name in names.split(","):
                    name = clean(name)
                    if not name:
                        continue
                    if bus:
                        ranges[name] = (int(high), int(low))
                    if kind != "wire":
                        for bit in expand(name, ranges):
                            module.ports[bit] = kind
                continue
            if statement.strip().startswith("assign"):
                left, right = statement.strip()[len("assign"):].split("=", 1)
                module.assigns.append((clean(left), clean(right)))
                continue
            placed = INSTANCE.match(statement)
            if not placed:
                continue
            master, name, pins = placed.groups()
            connections = {}
            for pin, net in CONNECTION.findall(pins):
                net = net.strip()
                if net.startswith("{"):
                    connections[clean(pin)] = [clean(part) for part in net.strip("{}").split(",")]
                else:
                    connections[clean(pin)] = clean(net) if net else None
            module.instances[clean(name)] = (clean(master), connections)
        modules[module.name] = module
    return modules

