#!/usr/bin/env python3
"""Functional patch of a routed netlist for a metal-only ECO.

'diff' compares the release's final netlist with the trial's synthesized one
and writes the changed points and the logic cone that each needs, cut where
the release already holds the same function. 'patch' takes the cones as
mapped onto the spare masters and writes the edits for the layout stage.
Functions are compared by random simulation over registers, ports and SRAM
outputs; sign-off's equivalence check of the patched layout is the proof.
"""

import argparse
import gzip
import hashlib
import json
import re
import sys
from pathlib import Path

WIDTH = 16384
MASK = (1 << WIDTH) - 1

# The patterns come in parts, and in each part every bus draws its odds of a
# one (in 64ths) afresh for all its bits, so that the decode of a wide
# address meets the state that reads it often enough to tell functions apart
PARTS = 32
ODDS = (32, 8, 56, 1, 63)


def fail(message):
    sys.exit(f"eco_patch: {message}")


# Liberty

def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for match in re.finditer(r"[{}]", text[start:]):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return start + match.end()
    fail("unbalanced braces in a Liberty file")


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = text[match.start():group_end(text, match.start())]
            cells[name] = parse_cell(name, body)
    missing = sorted(set(wanted) - set(cells))
    if missing:
        fail(f"no Liberty model for {', '.join(missing[:5])}")
    return cells


def parse_cell(name, body):
    cell = {"name": name, "inputs": [], "outputs": {}, "state": None, "box": False}
    for match in re.finditer(r"\n\s*(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
        pin_body = body[match.start():group_end(body, match.start())]
        direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
        direction = direction.group(1) if direction else "internal"
        function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
        if direction == "input":
            cell["inputs"].append(match.group(2))
        elif direction == "output":
            cell["outputs"][match.group(2)] = function.group(1) if function else None
    state = re.search(r"\n\s*(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", body)
    if state:
        state_body = body[state.start():group_end(body, state.start())]
        attributes = dict(re.findall(r"(\w+)\s*:\s*\"([^\"]*)\"", state_body))
        cell["state"] = {"kind": state.group(1), "vars": [state.group(2), state.group(3)], **attributes}
    elif "statetable" in body or "clock_gating_integrated_cell" in body:
        cell["state"] = {"kind": "gate", "vars": []}
    if cell["state"] is None and any(function is None for function in cell["outputs"].values()):
        cell["box"] = True
    return cell


def parse_function(text):
    """Liberty function to a tree: a name, a constant 0 or 1, or (operator, operands)."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = ("|", left, parse_xor())
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = ("^", left, parse_and())
        return left

    def parse_and():
        left = parse_not()
        # juxtaposition is an AND too
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = ("&", left, parse_not())
        return left

    def parse_not():
        if peek() == "!":
            take()
            value = ("~", parse_not())
        else:
            value = parse_atom()
        while peek() == "'":
            take()
            value = ("~", value)
        return value

    def parse_atom():
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                fail(f"unbalanced function {text}")
            return value
        if token in ("0", "1"):
            return int(token)
        return token

    tree = parse_or()
    if position != len(tokens):
        fail(f"cannot read function {text}")
    return tree


def write_function(tree, name, constants, invert):
    if isinstance(tree, int):
        return constants[tree]
    if isinstance(tree, str):
        return name(tree)
    if tree[0] == "~":
        return invert(write_function(tree[1], name, constants, invert))
    left = write_function(tree[1], name, constants, invert)
    right = write_function(tree[2], name, constants, invert)
    return f"({left} {tree[0]} {right})"


def compile_function(text):
    """Liberty function to a Python expression over v[name], in WIDTH-bit words."""
    return write_function(parse_function(text), lambda pin: f"v[{pin!r}]", ("0", "MASK"), lambda value: f"({value} ^ MASK)")


def verilog_function(text, pins):
    """Liberty function to a Verilog expression, pins renamed by the dict given."""
    return write_function(parse_function(text), lambda pin: pins[pin], ("1'b0", "1'b1"), lambda value: f"~{value}")


# Flat gate netlists

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.alias = {}
        self.widths = {}
        self.parse(Path(path).read_text())

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def parse(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]
        self.tokens = tokens
        self.position = 0
        assigns = []
        while self.position < len(tokens):
            word = self.take()
            if word == "module":
                self.take()
                self.skip_to(";")
            elif word in ("input", "output", "inout", "wire"):
                width = self.range()
                names = []
                while self.peek() != ";":
                    name = self.take()
                    if name != ",":
                        names.append(name)
                self.take()
                for name in names:
                    if width:
                        self.widths[name] = width
                    if word != "wire":
                        self.ports[name] = (word, width)
            elif word == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                assigns.append((left, right))
            elif word == "endmodule":
                break
            else:
                self.instance(word)
        for left, right in assigns:
            for net_left, net_right in zip(left, right):
                self.join(net_left, net_right)
        for instance in self.instances.values():
            instance["pins"] = {pin: self.find(net) for pin, net in instance["pins"].items()}
        del self.tokens

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left == right:
            return
        # ports and constants keep their names
        if self.is_port_bit(right) or right.startswith("1'b"):
            left, right = right, left
        self.alias[right] = left

    def is_port_bit(self, net):
        return net.split("[")[0] in self.ports

    def peek(self):
        return self.tokens[self.position]

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def expect(self, token):
        if self.take() != token:
            fail(f"{self.path}: expected '{token}' near token {self.position}")

    def skip_to(self, token):
        while self.take() != token:
            pass

    def range(self):
        if self.peek() != "[":
            return None
        self.take()
        high = int(self.take())
        self.expect(":")
        low = int(self.take())
        self.expect("]")
        return (high, low)

    def bits(self, name, width):
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        token = self.take()
        if token == "{":
            nets = []
            while True:
                nets.extend(self.expression())
                if self.take() == "}":
                    return nets
        if re.match(r"\d+'", token):
            size, value = token.split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:]
            digits = digits.zfill(int(size))[-int(size):]
            return [f"1'b{digit}" for digit in digits]
        if self.peek() == "[":
            self.take()
            high = self.take()
            if self.peek() == ":":
                self.take()
                low = self.take()
                self.expect("]")
                return self.bits(token, (int(high), int(low)))
            self.expect("]")
            return [f"{token}[{high}]"]
        if token in self.widths:
            return self.bits(token, self.widths[token])
        return [token]

    def instance(self, cell):
        name = self.take()
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            if self.take() != ".":
                continue
            pin = self.take()
            self.expect("(")
            if self.peek() == ")":
                self.take()
                continue
            nets = self.expression()
            self.expect(")")
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
        self.take()
        self.expect(";")
        self.instances[name] = {"cell": cell, "pins": pins}

    def cells_used(self):
        return {instance["cell"] for instance in self.instances.values()}


# Simulation

def random_word(name):
    part = WIDTH // PARTS
    stream = hashlib.shake_256(name.encode()).digest(PARTS * 6 * part // 8)
    choices = hashlib.shake_256(re.sub(r"\[\d+\]", "", name).encode()).digest(PARTS)
    word = 0
    for index in range(PARTS):
        chunk = stream[index * 6 * part // 8:(index + 1) * 6 * part // 8]
        odds = ODDS[choices[index] % len(ODDS)]
        bits = [int.from_bytes(chunk[draw * part // 8:(draw + 1) * part // 8], "little") for draw in range(6)]
        if odds == 32:
            value = bits[0]
        elif odds == 8:
            value = bits[0] & bits[1] & bits[2]
        elif odds == 56:
            value = bits[0] | bits[1] | bits[2]
        elif odds == 1:
            value = bits[0] & bits[1] & bits[2] & bits[3] & bits[4] & bits[5]
        else:
            value = bits[0] | bits[1] | bits[2] | bits[3] | bits[4] | bits[5]
        word |= value << (index * part)
    return word


def inverted_state(state):
    """The kit's flops keep the complement of the stored bit in IQN."""
    return state["vars"][0].endswith("N")


class Model:
    """A netlist with its cells, driver map and simulated words."""

    def __init__(self, netlist, cells, constants):
        self.netlist = netlist
        self.cells = cells
        self.constants = constants
        self.rebuild()

    def rebuild(self):
        self.driver = {}
        self.loads = {}
        for name, instance in self.netlist.instances.items():
            cell = self.cells[instance["cell"]]
            for pin, net in instance["pins"].items():
                if pin.split("[")[0] in cell["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, (direction, width) in self.netlist.ports.items():
            for net in (self.netlist.bits(port, width) if width else [port]):
                if direction == "output":
                    self.loads.setdefault(net, []).append(("", port))
        self.values = {}

    def registers(self):
        return {name: instance for name, instance in self.netlist.instances.items()
                if (self.cells[instance["cell"]]["state"] or {}).get("kind") == "ff"}

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            pending = self.evaluate(top)
            if pending:
                stack.extend(pending)
            else:
                stack.pop()
        return self.values[net]

    def evaluate(self, net):
        """Sets the word of a net, or returns the nets that it waits on."""
        if net == "1'b0":
            self.values[net] = 0
            return None
        if net == "1'b1":
            self.values[net] = MASK
            return None
        base = net.split("[")[0]
        if net not in self.driver:
            if net in self.constants or base in self.constants:
                self.values[net] = MASK if self.constants.get(net, self.constants.get(base)) else 0
            elif base in self.netlist.ports and self.netlist.ports[base][0] == "input":
                self.values[net] = random_word("port " + net)
            else:
                # undriven nets read 0, as sign-off reads them
                self.values[net] = 0
            return None
        name, pin = self.driver[net]
        instance = self.netlist.instances[name]
        cell = self.cells[instance["cell"]]
        state = cell["state"]
        if cell["box"] or (state and state["kind"] == "gate"):
            self.values[net] = random_word(f"box {name}/{pin}")
            return None
        v = {"MASK": MASK}
        if state:
            stored = random_word("state " + name)
            first = stored ^ MASK if inverted_state(state) else stored
            v[state["vars"][0]] = first
            v[state["vars"][1]] = first ^ MASK
        else:
            pending = [instance["pins"][input_pin] for input_pin in cell["inputs"]
                       if input_pin in instance["pins"] and instance["pins"][input_pin] not in self.values]
            if pending:
                return pending
            for input_pin in cell["inputs"]:
                v[input_pin] = self.values[instance["pins"][input_pin]] if input_pin in instance["pins"] else 0
        self.values[net] = eval(cell["compiled"][pin], {"MASK": MASK}, {"v": v}) & MASK
        return None

    def next_state(self, name):
        """Words of a register's next stored bit, and of the conditions that force it to zero and to one."""
        instance = self.netlist.instances[name]
        cell = self.cells[instance["cell"]]
        state = cell["state"]
        v = {"MASK": MASK}
        for input_pin in cell["inputs"]:
            v[input_pin] = self.value(instance["pins"][input_pin]) if input_pin in instance["pins"] else 0
        words = []
        for key in ("next_state", "clear", "preset"):
            words.append(eval(compile_function(state[key]), {"MASK": MASK}, {"v": v}) & MASK if key in state else 0)
        if inverted_state(state):
            words[0] ^= MASK
            words[1], words[2] = words[2], words[1]
        return tuple(words)


def prepare_cells(cells):
    for cell in cells.values():
        cell["compiled"] = {pin: compile_function(function) for pin, function in cell["outputs"].items()
                            if function is not None}


def tie_value(cell):
    functions = [function for function in cell["outputs"].values() if function is not None]
    if cell["inputs"] or len(functions) != 1 or functions[0].strip() not in ("0", "1"):
        return None
    return int(functions[0].strip())


# Diff

def load(args):
    release = Netlist(args.release)
    trial = Netlist(args.trial)
    cells = read_liberty(args.lib, release.cells_used() | trial.cells_used())
    prepare_cells(cells)
    constants = dict(item.split("=") for item in args.const)
    constants = {name: int(value) for name, value in constants.items()}
    return release, trial, cells, constants


def tie_moves(release_model, trial_model, cells):
    """Tie pairs whose loads change sides, matched by instance name."""
    moves = []
    for name, instance in trial_model.netlist.instances.items():
        cell = cells[instance["cell"]]
        if tie_value(cell) is None or name not in release_model.netlist.instances:
            continue
        trial_net = next(iter(instance["pins"].values()), None)
        trial_loaded = bool(trial_net and trial_model.loads.get(trial_net))
        release_net = next(iter(release_model.netlist.instances[name]["pins"].values()), None)
        release_loaded = bool(release_net and release_model.loads.get(release_net))
        if trial_loaded and not release_loaded:
            parent = name.rsplit(".", 1)[0]
            sources = [other for other, other_instance in release_model.netlist.instances.items()
                       if other != name and other.rsplit(".", 1)[0] == parent
                       and tie_value(cells[other_instance["cell"]]) == 1 - tie_value(cell)
                       and release_model.loads.get(next(iter(other_instance["pins"].values()), ""))]
            if len(sources) != 1:
                fail(f"tie cell {name} gains loads, but its pair in the release is not found")
            moves.append((sources[0], name))
    return moves


def apply_tie_moves(model, moves):
    for source, target in moves:
        source_net = next(iter(model.netlist.instances[source]["pins"].values()))
        target_net = next(iter(model.netlist.instances[target]["pins"].values()))
        for name, pin in model.loads.get(source_net, []):
            if name:
                model.netlist.instances[name]["pins"][pin] = target_net
    model.rebuild()


def compared_points(release_model, trial_model, ignored):
    """Register next states, outputs and macro inputs, by name."""
    points = {}
    release_registers = release_model.registers()
    for name in trial_model.registers():
        if name in release_registers:
            points[f"register {name}"] = (release_model.next_state(name), trial_model.next_state(name))
    for port, (direction, width) in trial_model.netlist.ports.items():
        if direction != "output" or any(re.fullmatch(pattern.replace("*", ".*"), port) for pattern in ignored):
            continue
        for net in (trial_model.netlist.bits(port, width) if width else [port]):
            points[f"output {net}"] = (release_model.value(net), trial_model.value(net))
    for name, instance in trial_model.netlist.instances.items():
        if not trial_model.cells[instance["cell"]]["box"] or name not in release_model.netlist.instances:
            continue
        release_pins = release_model.netlist.instances[name]["pins"]
        cell = trial_model.cells[instance["cell"]]
        for pin, net in instance["pins"].items():
            if pin.split("[")[0] in cell["outputs"] or pin not in release_pins:
                continue
            points[f"macro {name}/{pin}"] = (release_model.value(release_pins[pin]), trial_model.value(net))
    return points


def unloaded(model, name):
    instance = model.netlist.instances[name]
    cell = model.cells[instance["cell"]]
    return not any(model.loads.get(net) for pin, net in instance["pins"].items()
                   if pin.split("[")[0] in cell["outputs"])


def command_diff(args):
    release, trial, cells, constants = load(args)
    release_model = Model(release, cells, constants)
    trial_model = Model(trial, cells, constants)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    report = []

    moves = tie_moves(release_model, trial_model, cells)
    apply_tie_moves(release_model, moves)
    for source, target in moves:
        report.append(f"tie    {source} -> {target}")

    release_registers = release_model.registers()
    trial_registers = trial_model.registers()
    new_registers = sorted(set(trial_registers) - set(release_registers))
    gone = sorted(name for name in set(release_registers) - set(trial_registers) if not unloaded(release_model, name))
    if gone:
        fail(f"{len(gone)} registers of the release are not in the trial, such as {gone[0]}")
    for name in new_registers:
        report.append(f"new    {name} ({trial.instances[name]['cell']})")

    points = compared_points(release_model, trial_model, args.ignore_port)
    changed = sorted(point for point, (old, new) in points.items() if old != new)
    for point in changed:
        report.append(f"change {point}")
    if not changed and not new_registers and not moves:
        fail("the trial netlist does not differ from the release")

    # Release nets by word, for the cuts; spare cells and constants are left out
    by_word = {}
    for net in list(release_model.driver):
        name, _ = release_model.driver[net]
        if any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in args.exclude):
            continue
        word = release_model.value(net)
        if word not in (0, MASK):
            by_word.setdefault(word, net)
    for port, (direction, width) in release.ports.items():
        if direction == "input":
            for net in (release.bits(port, width) if width else [port]):
                word = release_model.value(net)
                if word not in (0, MASK) and release_model.loads.get(net):
                    by_word.setdefault(word, net)

    # New registers read from the spare flop's output, named after the register
    new_outputs = {}
    for name in new_registers:
        instance = trial.instances[name]
        cell = cells[instance["cell"]]
        for pin, net in instance["pins"].items():
            if pin in cell["outputs"]:
                new_outputs[trial_model.value(net)] = f"new:{name}/{pin}"

    # Cones back to the cuts
    roots = {}
    for point in changed:
        kind, name = point.split(" ", 1)
        if kind != "register":
            fail(f"{point} changes, and only register inputs are patched")
        roots[name] = data_pin_net(trial, cells, name)
    for name in new_registers:
        roots[name] = data_pin_net(trial, cells, name)

    def match(net):
        word = trial_model.value(net)
        for table, inverted in ((new_outputs, False), (by_word, False), (new_outputs, True), (by_word, True)):
            key = word ^ MASK if inverted else word
            if key in table:
                return (table[key], inverted)
        if net in ("1'b0", "1'b1"):
            return (net, False)
        return None

    def cone(root):
        gates, cuts = {}, {}
        stack = [root]
        while stack:
            net = stack.pop()
            if net in gates or net in cuts:
                continue
            found = match(net)
            if found:
                cuts[net] = found
            elif net in trial_model.driver:
                name, pin = trial_model.driver[net]
                instance = trial.instances[name]
                cell = cells[instance["cell"]]
                if cell["state"] or cell["box"]:
                    fail(f"net {net} of the trial comes from {name}, which the release lacks")
                gates[net] = (name, pin)
                stack.extend(instance["pins"][input_pin] for input_pin in cell["inputs"])
            else:
                fail(f"net {net} of the trial has no match in the release")
        return gates, cuts

    # A changed register whose new function is its old one with terms added
    # or taken away keeps its old input and gets each term as one product of
    # the cone's cuts, which is far smaller than the whole cone where the
    # synthesis has rebuilt a wide multiplexer.
    def literal_word(cut):
        source, inverted = cut
        if source.startswith("new:"):
            word = next(word for word, name in new_outputs.items() if name == source)
        else:
            word = release_model.value(source)
        return word ^ MASK if inverted else word

    def product(on, allowed, literals):
        term, chosen = MASK, []
        while term & ~allowed & MASK:
            best, best_gain = None, 0
            for literal in literals:
                word = literal_word(literal)
                if on & ~word & MASK:
                    continue
                gain = (term & ~allowed & ~word & MASK).bit_count()
                if gain > best_gain:
                    best, best_gain = literal, gain
            if best is None:
                return None
            term &= literal_word(best)
            chosen.append(best)
        return chosen

    def term_word(literals):
        word = MASK if literals else 0
        for literal in literals:
            word &= literal_word(literal)
        return word

    patches = {}
    for name, root in roots.items():
        gates, cuts = cone(root)
        patches[name] = {"gates": gates, "cuts": cuts, "terms": None}
        if name in new_registers:
            continue
        new = trial_model.value(root)
        old_net = release.instances[name]["pins"]["D"]
        old = release_model.value(old_net)
        literals = sorted(set(cuts.values()))
        literals += [(source, not inverted) for source, inverted in literals]
        added = product(new & ~old & MASK, new, literals) if new & ~old & MASK else []
        removed = product(old & ~new & MASK, new ^ MASK, literals) if old & ~new & MASK else []
        if added is None or removed is None:
            continue
        patched = (old & ~term_word(removed) | term_word(added)) & MASK
        if patched != new:
            continue
        if len(added) + len(removed) + 1 < len(gates):
            patches[name] = {"gates": {}, "cuts": {}, "terms": (old_net, added, removed)}

    # The cones as one module for the mapping onto the spare masters
    local = {}
    cut_sources = {}

    def cut_name(source, inverted):
        key = (source, False)
        if key not in cut_sources:
            cut_sources[key] = f"cut_{len(cut_sources)}"
        return f"~{cut_sources[key]}" if inverted else cut_sources[key]

    body = []
    outputs = {name: f"out_{index}" for index, name in enumerate(sorted(roots))}
    gate_count = 0
    for name in sorted(roots):
        patch = patches[name]
        if patch["terms"]:
            old_net, added, removed = patch["terms"]
            expression = cut_name(old_net, False)
            if removed:
                expression = f"{expression} & ~({' & '.join(cut_name(*literal) for literal in removed)})"
            if added:
                expression = f"({expression}) | ({' & '.join(cut_name(*literal) for literal in added)})"
            body.append(f"  assign {outputs[name]} = {expression};")
            report.append(f"patch  {name}: old input {old_net}, {len(added)} literals added, {len(removed)} taken")
            continue
        gates, cuts = patch["gates"], patch["cuts"]
        gate_count += len(gates)
        for net in gates:
            local[net] = f"node_{len(local)}"
        for net, (source, inverted) in cuts.items():
            local[net] = cut_name(source, inverted)
        for net in gates:
            body.append(f"  wire {local[net]};")
        for net, (gate, pin) in gates.items():
            instance = trial.instances[gate]
            cell = cells[instance["cell"]]
            names = {input_pin: local[instance["pins"][input_pin]] for input_pin in cell["inputs"]}
            body.append(f"  assign {local[net]} = {verilog_function(cell['outputs'][pin], names)};")
        body.append(f"  assign {outputs[name]} = {local[roots[name]]};")
        report.append(f"cone   {name}: {len(gates)} gates of the trial, {len(cuts)} cuts")
    if gate_count > args.max_gates:
        fail(f"the cones need {gate_count} gates, more than {args.max_gates}")
    ports = [f"  input  {name}" for name in cut_sources.values()] + [f"  output {port}" for port in outputs.values()]
    lines = ["// generated by flow/eco_patch.py: the ECO's cones, cut at the release's nets",
             f"module {args.cone_top} (", ",\n".join(ports), ");"] + body + ["endmodule"]
    (out / "cone.v").write_text("\n".join(lines) + "\n")
    cuts = {name: {"net": source} for (source, _), name in cut_sources.items()}

    # What the patch step needs
    clocks = {}
    for name in new_registers:
        clock_net = trial.instances[name]["pins"].get("CLK")
        neighbours = sorted(other for other, load_pin in trial_model.loads.get(clock_net, [])
                            if other in release_registers and load_pin == "CLK")
        if not neighbours:
            fail(f"no register of the release shares the clock of {name}")
        clocks[name] = neighbours[:args.neighbours]
    plan = {
        "moves": moves,
        "new_registers": {name: {"cell": trial.instances[name]["cell"], "neighbours": clocks[name]}
                          for name in new_registers},
        "changed": sorted(name for name in roots if name not in new_registers),
        "roots": {name: outputs[name] for name in roots},
        "cuts": cuts,
    }
    (out / "plan.json").write_text(json.dumps(plan, indent=1) + "\n")
    (out / "diff.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))


def data_pin_net(netlist, cells, name):
    instance = netlist.instances[name]
    state = cells[instance["cell"]]["state"]
    pins = [pin for pin in cells[instance["cell"]]["inputs"] if pin in state.get("next_state", "")]
    if pins != ["D"]:
        fail(f"{name} ({instance['cell']}) has no plain D pin")
    return instance["pins"]["D"]


# Patch

def command_patch(args):
    plan = json.loads((Path(args.out) / "plan.json").read_text())
    mapped = Netlist(args.mapped)
    allowed = set(args.spare_master)
    cells = read_liberty(args.lib, mapped.cells_used())
    for instance in mapped.instances.values():
        if instance["cell"] not in allowed:
            fail(f"the mapped cone holds {instance['cell']}, which is no spare master")
    inputs = {net for net, (direction, _) in mapped.ports.items() if direction == "input"}
    outputs = {net for net, (direction, _) in mapped.ports.items() if direction == "output"}

    def external(net):
        if net in inputs:
            return plan["cuts"][net]["net"]
        if net.startswith("1'b"):
            return f"const:{net[-1]}"
        return f"local:{net}"

    gates = []
    for name, instance in sorted(mapped.instances.items()):
        cell = cells[instance["cell"]]
        pins = {pin: external(net) for pin, net in instance["pins"].items()}
        gates.append({"name": name, "master": instance["cell"], "pins": pins,
                      "outputs": [pin for pin in instance["pins"] if pin in cell["outputs"]]})
    data = {}
    for register, port in plan["roots"].items():
        if port not in outputs:
            fail(f"the mapped cone lacks {port}")
        data[register] = external(port)
        if data[register].startswith("local:") and not any(
                data[register] in gate["pins"].values() for gate in gates):
            fail(f"{port} is not driven in the mapped cone")

    lines = ["# generated by flow/eco_patch.py: edits of the metal-only ECO", ""]
    lines.append("set eco_moves {")
    for source, target in plan["moves"]:
        lines.append(f"    {{{tcl_word(source)} {tcl_word(target)}}}")
    lines.append("}")
    lines.append("set eco_registers {")
    for name, register in plan["new_registers"].items():
        neighbours = " ".join(tcl_word(neighbour) for neighbour in register["neighbours"])
        lines.append(f"    {{{tcl_word(name)} {register['cell']} {tcl_word(data[name])} {{{neighbours}}}}}")
    lines.append("}")
    lines.append("set eco_changed {")
    for name in plan["changed"]:
        lines.append(f"    {{{tcl_word(name)} {tcl_word(data[name])}}}")
    lines.append("}")
    lines.append("set eco_gates {")
    for gate in gates:
        pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(gate["pins"].items()))
        lines.append(f"    {{{gate['name']} {gate['master']} {{{pins}}} {{{' '.join(gate['outputs'])}}}}}")
    lines.append("}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")
    print(f"patch: {len(gates)} spare gates, {len(plan['new_registers'])} spare flops, "
          f"{len(plan['changed'])} registers rewired, {len(plan['moves'])} tie pairs moved")


# Unused spares

def command_strip(args):
    """Copies a netlist without the spare cells whose outputs are all open."""
    text = Path(args.netlist).read_text()
    pattern = re.compile(r"^\s*(\w+)\s+\\?(%s)\s*\((.*?)\);\n" % args.spares.replace("*", "\\S*"), re.M | re.S)
    kept = []
    dropped = 0
    position = 0
    cells = {}
    for match in pattern.finditer(text):
        master = match.group(1)
        if master not in cells:
            cells[master] = read_liberty(args.lib, {master})[master]
        connected = dict(re.findall(r"\.(\w+)\s*\(\s*([^)\s][^)]*?)\s*\)", match.group(3)))
        if any(pin in connected for pin in cells[master]["outputs"]):
            continue
        kept.append(text[position:match.start()])
        position = match.end()
        dropped += 1
    kept.append(text[position:])
    Path(args.to).write_text("".join(kept))
    print(f"strip: {dropped} unused spare cells left out of {args.to}")


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    diff = commands.add_parser("diff")
    diff.add_argument("--release", required=True)
    diff.add_argument("--trial", required=True)
    diff.add_argument("--lib", nargs="+", required=True)
    diff.add_argument("--const", nargs="*", default=[])
    diff.add_argument("--ignore-port", nargs="*", default=[])
    diff.add_argument("--exclude", nargs="*", default=[])
    diff.add_argument("--cone-top", default="eco_cone")
    diff.add_argument("--max-gates", type=int, default=40)
    diff.add_argument("--neighbours", type=int, default=64)
    diff.add_argument("--out", required=True)
    patch = commands.add_parser("patch")
    patch.add_argument("--out", required=True)
    patch.add_argument("--mapped", required=True)
    patch.add_argument("--lib", nargs="+", required=True)
    patch.add_argument("--spare-master", nargs="+", required=True)
    patch.add_argument("--tcl", required=True)
    strip = commands.add_parser("strip")
    strip.add_argument("--netlist", required=True)
    strip.add_argument("--spares", required=True)
    strip.add_argument("--lib", nargs="+", required=True)
    strip.add_argument("--to", required=True)
    args = parser.parse_args()
    {"diff": command_diff, "patch": command_patch, "strip": command_strip}[args.command](args)


if __name__ == "__main__":
    main()
