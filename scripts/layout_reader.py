"""Readers of the flat final netlist, the DEF components and the LEF pins."""

import re
from collections import defaultdict


class InputError(Exception):
    pass


LEF_MACRO = re.compile(r"^MACRO\s+(\S+)$")
LEF_PIN = re.compile(r"^PIN\s+(\S+)")
LEF_DIRECTION = re.compile(r"^DIRECTION\s+(\w+)")
LEF_USE = re.compile(r"^USE\s+(\w+)")
LEF_CLASS = re.compile(r"^CLASS\s+(\w+)")


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.outputs = set()
        self.inputs = set()
        self.clocks = set()

    @property
    def sequential(self):
        return bool(self.clocks)


def read_lef(paths):
    """Pin directions and class of every LEF macro."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lines:
            for line in lines:
                line = line.strip()
                if master is None:
                    match = LEF_MACRO.match(line)
                    if match:
                        master = masters[match[1]] = Master(match[1])
                    continue
                match = LEF_PIN.match(line)
                if match:
                    pin = match[1]
                    continue
                if line == f"END {master.name}":
                    master = None
                    pin = None
                    continue
                if pin is None:
                    match = LEF_CLASS.match(line)
                    if match and master.kind is None:
                        master.kind = match[1]
                    continue
                if line == f"END {pin}":
                    pin = None
                    continue
                match = LEF_DIRECTION.match(line)
                if match:
                    if match[1] == "OUTPUT":
                        master.outputs.add(pin)
                    elif match[1] == "INPUT":
                        master.inputs.add(pin)
                    continue
                match = LEF_USE.match(line)
                if match:
                    if match[1] == "CLOCK":
                        master.clocks.add(pin)
                    elif match[1] in ("POWER", "GROUND"):
                        master.inputs.discard(pin)
                        master.outputs.discard(pin)
    if not masters:
        raise InputError("no MACRO in the LEF files given")
    return masters


# Verilog
RANGE = re.compile(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]")
SELECT = re.compile(r"^([A-Za-z_][\w$]*)\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]$")
CONSTANT = re.compile(r"^(\d+)'[bB]([01xXzZ_]+)$")
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.([A-Za-z_][\w$]*)\s*\(")
DECLARATION = re.compile(r"^(input|output|inout|wire)\b\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*(.*)$", re.S)
ASSIGN = re.compile(r"^assign\s+(.*?)\s*=\s*(.*)$", re.S)


def bits(low, high):
    return range(high, low - 1, -1) if high >= low else range(high, low + 1)


class Netlist:
    """One flat module: instances with their pins by bit, ports, drivers and loads."""

    def __init__(self, name):
        self.name = name
        self.instances = {}
        self.ports = {}
        self.widths = {}
        self.assigns = []
        self.driver = {}
        self.loads = defaultdict(list)

    def expand(self, expression, where):
        """Net names of an expression, most significant bit first."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            if not expression.endswith("}"):
                raise InputError(f"{where}: cannot read '{expression[:60]}'")
            nets = []
            for part in expression[1:-1].split(","):
                nets.extend(self.expand(part, where))
            return nets
        if expression.startswith("\\"):
            return [expression[1:].split()[0]]
        match = CONSTANT.match(expression)
        if match:
            value = match[2].replace("_", "").rjust(int(match[1]), "0")
            return [f"1'b{bit}" for bit in value[-int(match[1]):]]
        match = SELECT.match(expression)
        if match:
            if match[3] is None:
                return [f"{match[1]}[{match[2]}]"]
            return [f"{match[1]}[{bit}]" for bit in bits(int(match[3]), int(match[2]))]
        if re.match(r"^[A-Za-z_][\w$]*$", expression):
            if expression in self.widths:
                high, low = self.widths[expression]
                return [f"{expression}[{bit}]" for bit in bits(low, high)]
            return [expression]
        raise InputError(f"{where}: cannot read '{expression[:60]}'")


def split_pins(body, where):
    """(pin, expression) pairs of a named port list."""
    pairs = []
    position = 0
    while True:
        match = PIN.search(body, position)
        if not match:
            if body[position:].strip(" \n\t,"):
                raise InputError(f"{where}: cannot read '{body[position:position + 60].strip()}'")
            return pairs
        depth = 1
        index = match.end()
        while depth:
            if index >= len(body):
                raise InputError(f"{where}: unbalanced parentheses")
            character = body[index]
            if character == "\\":
                while index < len(body) and not body[index].isspace():
                    index += 1
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            index += 1
        pairs.append((match[1], body[match.end():index - 1]))
        position = index


def read_verilog(path, masters):
    """The one module of a flat netlist, with every pin resolved to a net."""
    with open(path) as source:
        text = source.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    if not re.search(r"\bendmodule\b", text):
        raise InputError(f"{path}: no endmodule, the file is cut short")
    header = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise InputError(f"{path}: no module header")
    netlist = Netlist(header[1])
    body = text[header.end():text.rindex("endmodule")]
    if re.search(r"\bmodule\b", body):
        raise InputError(f"{path}: more than one module, the netlist is not flat")

    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        where = f"{path}: '{statement[:50]}'"
        declaration = DECLARATION.match(statement)
        if declaration:
            names = [name.strip().lstrip("\\").split()[0] for name in declaration[3].split(",") if name.strip()]
            width = RANGE.match(declaration[2]) if declaration[2] else None
            for name in names:
                if width:
                    netlist.widths[name] = (int(width[1]), int(width[2]))
                if declaration[1] != "wire":
                    netlist.ports[name] = declaration[1]
            continue
        assign = ASSIGN.match(statement)
        if assign:
            left = netlist.expand(assign[1], where)
            right = netlist.expand(assign[2], where)
            if len(left) != len(right):
                raise InputError(f"{where}: widths differ")
            netlist.assigns.extend(zip(left, right))
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise InputError(f"{where}: cannot read the statement")
        master, name = instance[1], instance[2].lstrip("\\")
        if master not in masters:
            raise InputError(f"{where}: cell {master} of {name} is in no LEF file")
        pins = {}
        for pin, expression in split_pins(instance[3], where):
            nets = netlist.expand(expression, where)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for bit, net in zip(range(len(nets) - 1, -1, -1), nets):
                    pins[f"{pin}[{bit}]"] = net
        netlist.instances[name] = (master, pins)

    # Drivers and loads
    for name, direction in netlist.ports.items():
        for net in netlist.expand(name, path):
            if direction == "input":
                netlist.driver[net] = ("port", net)
            else:
                netlist.loads[net].append(("port", net))
    for name, (master, pins) in netlist.instances.items():
        outputs = masters[master].outputs
        for pin, net in pins.items():
            if net.startswith("1'b"):
                continue
            if pin in outputs:
                if net in netlist.driver:
                    raise InputError(f"{path}: net {net} has two drivers, {netlist.driver[net]} and {name}/{pin}")
                netlist.driver[net] = (name, pin)
            else:
                netlist.loads[net].append((name, pin))
    for left, right in netlist.assigns:
        netlist.driver[left] = ("assign", right)
        netlist.loads[right].append(("assign", left))
    return netlist


# DEF
DEF_UNITS = re.compile(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)")
DEF_PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def read_def(path, wanted=None):
    """Master, location in um and orientation of the DEF components, optionally only those named."""
    components = {}
    units = None
    declared = None
    inside = False
    pending = ""
    with open(path) as lines:
        for line in lines:
            if not inside:
                match = DEF_UNITS.match(line)
                if match:
                    units = int(match[1])
                elif line.startswith("COMPONENTS"):
                    declared = int(line.split()[1])
                    inside = True
                elif line.startswith("END DESIGN"):
                    break
                continue
            if line.startswith("END COMPONENTS"):
                break
            pending += line
            if ";" not in line:
                continue
            words = pending.split()
            text, pending = pending, ""
            if words[0] != "-":
                raise InputError(f"{path}: cannot read component '{text.strip()[:60]}'")
            name = words[1].replace("\\", "")
            if wanted is not None and name not in wanted:
                components[name] = None
                continue
            placement = DEF_PLACEMENT.search(text)
            if placement:
                location = (int(placement[2]), int(placement[3]), placement[4])
            else:
                location = None
            components[name] = (words[2], location)
        else:
            raise InputError(f"{path}: no END COMPONENTS, the file is cut short")
    if units is None or declared is None:
        raise InputError(f"{path}: no UNITS or COMPONENTS section")
    if len(components) != declared:
        raise InputError(f"{path}: {len(components)} components where {declared} are declared")
    placed = {}
    for name, entry in components.items():
        if entry is None:
            continue
        master, location = entry
        if location is None:
            placed[name] = (master, None, None, None)
        else:
            placed[name] = (master, location[0] / units, location[1] / units, location[2])
    return placed
