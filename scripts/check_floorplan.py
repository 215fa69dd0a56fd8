#!/usr/bin/env python3
"""Hold the floorplan, the placed design and the layout settings to the floorplan and scan targets."""

import argparse
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict

from open_items import listed_keys

# The specification's targets
TARGET_UTILIZATION = 0.62
UTILIZATION_TOLERANCE = 0.01
PLACED_UTILIZATION_LIMIT = 0.70
ASPECT_RATIO = 1.6
ASPECT_TOLERANCE = 0.05
SCAN_CHAINS = 16
SCAN_LENGTH_SPREAD = 0.02
SCAN_MODE_PORT = "scan_mode"
MACRO_PIN_LAYER = "M4"
MACRO_COUNTS = {"fakeram_256x64": 36, "fakeram_256x128": 2, "fakeram7_256x32": 8}
ALLOWED_ORIENTS = {"N", "FN", "FS"}
EDGE_OF_PREFIX = [
    ("west", ("cls_", "ae_tx_", "sw_tx_")),
    ("east", ("ae_rx_", "sw_rx_", "tm_")),
    ("north", ("axi_", "core_clk", "ctl_clk", "core_rst_n", "ctl_rst_n", "mbist_mode", "scan_")),
]
EDGE_ORDER = {"west": ("ae_tx_", "cls_", "sw_tx_"), "east": ("ae_rx_", "tm_", "sw_rx_")}
LIMITS_FILE = "signoff/rsq.limits.toml"
SETTINGS = ("target_utilization utilization_tolerance aspect_ratio channel_width macro_halo min_strip_width "
            "scan_chains scan_length_tolerance signal_layers clock_layers top_signal_layer supply_pin_layers "
            "platform tech_lef vt_flavours macro_masters row_height").split()


class Report:
    """A miss counts as a failure unless signoff/pending lists it under
    floorplan_NAME, with the item's name in lower case and underscores."""

    def __init__(self, listed):
        self.failures = 0
        self.listed = listed

    def check(self, name, passed, detail):
        key = "floorplan_" + re.sub(r"\W+", "_", name).strip("_").lower()
        if passed:
            print(f"pass  {name}: {detail}")
        elif key in self.listed:
            print(f"FAIL  {name}: {detail} (listed in signoff/pending as {key})")
        else:
            print(f"FAIL  {name}: {detail}")
            self.failures += 1


def read_settings(path):
    names = " ".join(SETTINGS)
    script = (f"source {path}\n"
              f"foreach name {{{names}}} {{ puts \"$name\\t[set $name]\" }}\n"
              "foreach edge {west east north} { puts \"pin_layers($edge)\\t$pin_layers($edge)\" }\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    return dict(line.split("\t", 1) for line in result.stdout.splitlines())


def read_lef(paths):
    """Size, class and signal pin directions and x positions of every LEF macro."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}, "pin_x": [], "pin_y": []}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                masters[name]["pins"].pop(pin, None)
                pin = None
            elif words[0] == "RECT" and pin and pin in masters[name]["pins"]:
                masters[name]["pin_x"].append(float(words[1]))
                masters[name]["pin_y"].append((float(words[2]) + float(words[4])) / 2)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def read_def(path):
    """Die, rows, components, pins, nets and supply layers of a DEF file."""
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special_layers": set(), "tracks": {}}
    section = None
    statement = []
    declared = {}
    ended = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "ROW":
                    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    design["rows"].append((x, y, x + count * step, y))
                elif words[0] == "TRACKS" and words[1] == "Y":
                    design["tracks"][words[-2]] = (int(words[2]), int(words[6]))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                    declared[section] = int(words[1])
                elif words[:2] == ["END", "DESIGN"]:
                    ended = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            text, statement = statement, []
            if section == "COMPONENTS":
                name, master = text[1], text[2]
                entry = {"master": master, "placed": False, "halo": None}
                for i, word in enumerate(text):
                    if word in ("PLACED", "FIXED", "COVER"):
                        entry.update(placed=True, x=int(text[i + 2]), y=int(text[i + 3]), orient=text[i + 5])
                    elif word == "HALO":
                        entry["halo"] = tuple(int(v) for v in text[i + 1:i + 5])
                design["components"][name] = entry
            elif section == "PINS":
                name = text[1]
                entry = {"net": text[text.index("NET") + 1], "layers": set(), "placed": False,
                         "use": text[text.index("USE") + 1] if "USE" in text else "SIGNAL",
                         "direction": text[text.index("DIRECTION") + 1] if "DIRECTION" in text else "INPUT"}
                for i, word in enumerate(text):
                    if word == "LAYER":
                        entry["layers"].add(text[i + 1])
                    elif word in ("PLACED", "FIXED"):
                        entry.update(placed=True, x=int(text[i + 2]), y=int(text[i + 3]))
                design["pins"][name] = entry
            elif section == "NETS":
                connections = re.findall(r"\( (\S+) (\S+) \)", " ".join(text))
                design["nets"][text[1]] = connections
            elif section == "SPECIALNETS":
                for i, word in enumerate(text):
                    if word in ("ROUTED", "NEW", "FIXED") and i + 1 < len(text):
                        design["special_layers"].add((text[1], text[i + 1]))
    # A file cut short would pass for a design with fewer cells and nets
    if not ended:
        raise ValueError(f"{path} has no END DESIGN")
    for section, key in (("COMPONENTS", "components"), ("PINS", "pins"), ("NETS", "nets")):
        if len(design[key]) != declared.get(section, 0):
            raise ValueError(f"{path}: {len(design[key])} {key} where {declared.get(section, 0)} are declared")
    return design


def core_box(design, row_height):
    rows = design["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
            max(r[1] for r in rows) + round(row_height * design["dbu"]))


def macro_box(entry, masters, dbu):
    width, height = masters[entry["master"]]["size"]
    return (entry["x"], entry["y"], entry["x"] + round(width * dbu), entry["y"] + round(height * dbu))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def areas(design, masters):
    dbu = design["dbu"]
    cells = macros = taps = 0.0
    for entry in design["components"].values():
        width, height = masters[entry["master"]]["size"]
        if masters[entry["master"]]["class"] == "BLOCK":
            macros += width * height
        elif entry["master"].startswith("TAPCELL"):
            taps += width * height
        else:
            cells += width * height
    return cells, macros, taps


def check_utilization(report, floorplan, placed, masters, settings):
    report.check("settings: utilization", float(settings["target_utilization"]) == TARGET_UTILIZATION,
                 f"target_utilization {settings['target_utilization']}, the specification's {TARGET_UTILIZATION}")
    report.check("settings: aspect ratio", float(settings["aspect_ratio"]) == ASPECT_RATIO,
                 f"aspect_ratio {settings['aspect_ratio']}, the specification's {ASPECT_RATIO}")
    dbu = floorplan["dbu"]
    core = core_box(floorplan, float(settings["row_height"]))
    width, height = (core[2] - core[0]) / dbu, (core[3] - core[1]) / dbu
    cells, macros, _ = areas(floorplan, masters)
    start = (cells + macros) / (width * height)
    report.check("starting utilization", abs(start - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{start:.4f} of a {width:.2f} x {height:.2f} um core "
                 f"({cells:.0f} um2 of cells, {macros:.0f} um2 of macros), target {TARGET_UTILIZATION} +- {UTILIZATION_TOLERANCE}")
    report.check("aspect ratio", abs(width / height - ASPECT_RATIO) <= ASPECT_TOLERANCE,
                 f"{width / height:.3f}, target {ASPECT_RATIO} +- {ASPECT_TOLERANCE}")
    cells, macros, taps = areas(placed, masters)
    used = (cells + macros + taps) / (width * height)
    report.check("placed utilization", used <= PLACED_UTILIZATION_LIMIT,
                 f"{used:.4f} with taps, scan flops and repair buffers, limit {PLACED_UTILIZATION_LIMIT}")


def check_macros(report, placed, masters, settings):
    dbu = placed["dbu"]
    halo = round(float(settings["macro_halo"]) * dbu)
    channel = float(settings["channel_width"])
    strip = float(settings["min_strip_width"])
    core = core_box(placed, float(settings["row_height"]))
    macros = {name: entry for name, entry in placed["components"].items()
              if masters[entry["master"]]["class"] == "BLOCK"}
    counts = defaultdict(int)
    for entry in macros.values():
        counts[entry["master"]] += 1
    report.check("macro count", dict(counts) == MACRO_COUNTS, f"{dict(counts)}")

    unplaced = [name for name, entry in macros.items() if not entry["placed"]]
    report.check("macros placed", not unplaced, f"{len(unplaced)} unplaced {unplaced[:3]}")
    if unplaced:
        return
    boxes = {name: macro_box(entry, masters, dbu) for name, entry in macros.items()}

    # The router reaches an SRAM pin, an M4 square, only when its centre is on an M4 track
    start, step = placed["tracks"].get(MACRO_PIN_LAYER, (0, 1))
    off_track = []
    for name, entry in macros.items():
        height = round(masters[entry["master"]]["size"][1] * dbu)
        for offset in masters[entry["master"]]["pin_y"]:
            y = round(offset * dbu)
            y = entry["y"] + (height - y if entry["orient"] in ("FS", "S") else y)
            if (y - start) % step:
                off_track.append(name)
                break
    report.check("macro pins on tracks", MACRO_PIN_LAYER in placed["tracks"] and not off_track,
                 f"{len(off_track)} macros with pins off the {MACRO_PIN_LAYER} tracks {sorted(off_track)[:3]}" if off_track
                 else f"every macro pin on an {MACRO_PIN_LAYER} track")

    rotated = sorted(f"{name} {entry['orient']}" for name, entry in macros.items() if entry["orient"] not in ALLOWED_ORIENTS)
    report.check("macro orientation", not rotated,
                 f"{len(rotated)} rotated {rotated[:3]}" if rotated else "all R0 or mirrored (N, FN, FS)")

    outside = [name for name, box in boxes.items()
               if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]]
    report.check("macros inside the core", not outside, f"{len(outside)} outside {outside[:3]}")
    names = sorted(boxes)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlaps(boxes[a], boxes[b])]
    report.check("macro overlaps", not clashes, f"{len(clashes)} {clashes[:2]}")

    short_halo = sorted(name for name, entry in macros.items()
                        if entry["halo"] is None or min(entry["halo"]) < halo)
    report.check("macro halos", not short_halo,
                 f"{len(short_halo)} without a {halo / dbu} um halo {short_halo[:3]}" if short_halo
                 else f"every macro has a {halo / dbu} um halo")

    keep_outs = {name: (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for name, b in boxes.items()}
    row_height = round(float(settings["row_height"]) * dbu)
    rows_in = [row for row in placed["rows"] for k in keep_outs.values()
               if overlaps((row[0], row[1], row[2], row[1] + row_height), k)]
    report.check("rows outside keep-outs", not rows_in, f"{len(rows_in)} rows cross a macro keep-out")
    cells_in = []
    for name, entry in placed["components"].items():
        if name in macros or not entry["placed"]:
            continue
        width, height = masters[entry["master"]]["size"]
        box = (entry["x"], entry["y"], entry["x"] + round(width * dbu), entry["y"] + round(height * dbu))
        if any(overlaps(box, k) for k in keep_outs.values()):
            cells_in.append(name)
    report.check("cells outside keep-outs", not cells_in, f"{len(cells_in)} cells in a macro keep-out {cells_in[:3]}")

    # The pin edge of every macro must face a pin channel or a strip of logic
    need = round(min(channel, strip) * dbu * 0.97)
    blocked = []
    for name, entry in macros.items():
        box = boxes[name]
        pins_at_left = min(masters[entry["master"]]["pin_x"]) < 0.1
        if entry["orient"] in ("FN", "S"):
            pins_at_left = not pins_at_left
        if pins_at_left:
            front = (box[0] - need, box[1], box[0], box[3])
        else:
            front = (box[2], box[1], box[2] + need, box[3])
        if front[0] < core[0] or front[2] > core[2] or any(overlaps(front, b) for n, b in boxes.items() if n != name):
            blocked.append(name)
    report.check("pin channels", not blocked,
                 f"{len(blocked)} macros with less than {need / dbu:.1f} um before their pins {blocked[:3]}" if blocked
                 else f"every macro's pins face at least {need / dbu:.1f} um of channel or strip")


def check_pins(report, placed, settings):
    die = placed["die"]
    layers = {edge: set(settings[f"pin_layers({edge})"].split()) for edge in ("west", "east", "north")}
    wrong_edge, wrong_layer, unplaced, unknown = [], [], [], []
    positions = defaultdict(list)
    for name, pin in placed["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["placed"]:
            unplaced.append(name)
            continue
        edge = next((e for e, prefixes in EDGE_OF_PREFIX if name.startswith(prefixes)), None)
        if edge is None:
            unknown.append(name)
            continue
        distance = {"west": pin["x"] - die[0], "east": die[2] - pin["x"], "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        if min(distance, key=distance.get) != edge or distance[edge] > placed["dbu"]:
            wrong_edge.append(name)
        if not pin["layers"] <= layers[edge]:
            wrong_layer.append(f"{name} {sorted(pin['layers'])}")
        for prefix in EDGE_ORDER.get(edge, ()):
            if name.startswith(prefix):
                positions[prefix].append(pin["y"])
    report.check("pins placed", not unplaced and not unknown,
                 f"{len(unplaced)} unplaced, {len(unknown)} of no known interface {unknown[:3]}")
    report.check("pin sides", not wrong_edge, f"{len(wrong_edge)} on the wrong edge {wrong_edge[:3]}"
                 if wrong_edge else "west: cls, ae_tx, sw_tx; east: ae_rx, sw_rx, tm; north: the rest")
    report.check("pin layers", not wrong_layer, f"{len(wrong_layer)} on other layers {wrong_layer[:3]}"
                 if wrong_layer else f"west {sorted(layers['west'])}, east {sorted(layers['east'])}, north {sorted(layers['north'])}")
    for edge, order in EDGE_ORDER.items():
        spans = [(min(positions[p]), max(positions[p])) for p in order if positions[p]]
        ordered = len(spans) == len(order) and all(spans[i][0] > spans[i + 1][1] for i in range(len(spans) - 1))
        report.check(f"pin order, {edge}", ordered, "north to south: " + ", ".join(p.rstrip("_") for p in order))


def check_layers(report, placed, settings):
    with open(LIMITS_FILE, "rb") as handle:
        routing = tomllib.load(handle)["routing"]
    top_signal = int(routing["top_layer"].lstrip("M"))
    top_supply = int(routing["top_supply_layer"].lstrip("M"))
    number = lambda layer: int(layer.lstrip("M"))
    settings_top = max(number(settings["signal_layers"].split("-")[1]), number(settings["clock_layers"].split("-")[1]),
                       number(settings["top_signal_layer"]))
    report.check("settings: signal layers", settings_top <= top_signal,
                 f"signals {settings['signal_layers']}, clocks {settings['clock_layers']}, limit M{top_signal}")
    supply_pins = {number(layer) for layer in settings["supply_pin_layers"].split()}
    report.check("settings: supply pin layers", supply_pins == {top_signal + 1, top_supply},
                 f"{settings['supply_pin_layers']}, expected M{top_signal + 1} and M{top_supply}")
    signal_pins = {layer for pin in placed["pins"].values() if pin["use"] not in ("POWER", "GROUND") for layer in pin["layers"]}
    high = sorted(layer for layer in signal_pins if layer.startswith("M") and number(layer) > top_signal)
    report.check("signal pin layers", not high, f"highest {max(signal_pins, key=number) if signal_pins else None}")
    for net in ("VDD", "VSS"):
        pin_layers = {layer for pin in placed["pins"].values() if pin["net"] == net for layer in pin["layers"]}
        grid_layers = {layer for n, layer in placed["special_layers"] if n == net}
        report.check(f"{net} pins and straps", pin_layers == {f"M{top_signal + 1}", f"M{top_supply}"}
                     and {f"M{top_signal + 1}", f"M{top_supply}"} <= grid_layers,
                     f"pins on {sorted(pin_layers)}, grid on {sorted(grid_layers, key=number)}")


def check_scan(report, placed, masters, settings):
    report.check("settings: scan", int(settings["scan_chains"]) == SCAN_CHAINS
                 and float(settings["scan_length_tolerance"]) <= SCAN_LENGTH_SPREAD,
                 f"{settings['scan_chains']} chains within {settings['scan_length_tolerance']}")
    components = placed["components"]
    kind = {}
    for name, entry in components.items():
        master = entry["master"]
        if name.startswith("spare_") and master.startswith(("SDF", "DFF")):
            kind[name] = "spare flop"
        elif master.startswith("SDF"):
            kind[name] = "flop"
        elif master.startswith("DLL"):
            kind[name] = "lockup"
        elif re.match(r"(BUF|HB|INV|CKINV|CKBUF)", master):
            kind[name] = "buffer"
        elif master.startswith(("DFF", "ASYNC_DFF")):
            kind[name] = "plain flop"
        elif master.startswith("AND2"):
            kind[name] = "and"
    loads = defaultdict(list)
    driver = {}
    net_of = {}
    for net, connections in placed["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                if placed["pins"][pin]["direction"] == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            direction = masters[components[inst]["master"]]["pins"].get(pin)
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            elif direction == "INPUT":
                loads[net].append((inst, pin))

    def source_port(net):
        """Input port and inversion that drive a net through buffers and inverters."""
        inverted = False
        for _ in range(64):
            if net is None or net not in driver:
                return None
            source, pin = driver[net]
            if source == "PIN":
                return pin, inverted
            if kind.get(source) != "buffer":
                return None
            inverted ^= components[source]["master"].startswith(("INV", "CKINV"))
            net = net_of.get((source, "A"))
        return None

    def successors(net):
        """Chain elements that a net feeds, through buffers, inverters and
        AND gates held open by scan_mode, and whether such a gate was passed."""
        found, stack, seen = [], [(net, False)], set()
        while stack:
            current, gated = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads[current]:
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin, gated))
                elif kind.get(inst) == "flop" and pin == "SI":
                    found.append((inst, pin, gated))
                elif kind.get(inst) == "lockup" and pin == "D":
                    found.append((inst, pin, gated))
                elif kind.get(inst) == "buffer":
                    out = net_of.get((inst, "Y"))
                    if out:
                        stack.append((out, gated))
                elif kind.get(inst) == "and" and pin in ("A", "B"):
                    other = net_of.get((inst, "B" if pin == "A" else "A"))
                    out = net_of.get((inst, "Y"))
                    if out and source_port(other) == (SCAN_MODE_PORT, False):
                        stack.append((out, True))
        return found

    def clock_of(inst):
        """Port and inversion that clock a flop or latch, through gates and buffers."""
        net, inverted = net_of.get((inst, "CLK")), False
        for _ in range(64):
            if net is None or net not in driver:
                break
            source, pin = driver[net]
            if source == "PIN":
                return pin, inverted
            master = components[source]["master"]
            if master.startswith("ICG"):
                net = net_of.get((source, "CLK"))
            elif kind.get(source) == "buffer":
                inverted ^= master.startswith(("INV", "CKINV"))
                net = net_of.get((source, "A"))
            else:
                return f"driven by {master}", inverted
        return "unknown", inverted

    def domain(inst):
        port, inverted = clock_of(inst)
        return port, inverted ^ components[inst]["master"].startswith("SDFL")

    in_chain = {}
    lengths = []
    problems = []
    ungated = []
    for chain in range(int(settings["scan_chains"])):
        port = f"scan_in[{chain}]"
        net = placed["pins"].get(port, {}).get("net")
        if net is None:
            problems.append(f"{port} missing")
            continue
        previous_domain = None
        length = 0
        element = None
        while True:
            found = successors(net)
            if len(found) != 1:
                problems.append(f"chain {chain} after {element or port} feeds {len(found)} chain elements")
                break
            inst, pin, gated = found[0]
            if inst == "PIN":
                if pin != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends on {pin}")
                elif kind.get(element) != "flop":
                    problems.append(f"chain {chain} ends on {element}, not on a scan flop")
                elif not gated:
                    ungated.append(chain)
                break
            if inst in in_chain:
                problems.append(f"{inst} is in chain {in_chain[inst]} and chain {chain}")
                break
            in_chain[inst] = chain
            if kind[inst] == "flop":
                current = domain(inst)
                if previous_domain is not None and current != previous_domain and kind.get(element) != "lockup":
                    problems.append(f"chain {chain} changes clock at {inst} without a lockup latch")
                previous_domain = current
                length += 1
                net = net_of.get((inst, "QN"))
            else:
                if previous_domain is not None and domain(inst)[0] != previous_domain[0]:
                    problems.append(f"lockup latch {inst} is not on the launching clock")
                net = net_of.get((inst, "Q"))
            element = inst
            if net is None:
                problems.append(f"chain {chain} stops at {inst}")
                break
        lengths.append(length)
    flops = [name for name, k in kind.items() if k == "flop"]
    left_out = [name for name in flops if name not in in_chain]
    def reset_port(inst):
        """Input port that reaches a flop's asynchronous reset through buffers alone."""
        net = net_of.get((inst, "RESETN"))
        for _ in range(64):
            if net is None or net not in driver:
                return None
            source, pin = driver[net]
            if source == "PIN":
                return pin
            if kind.get(source) != "buffer":
                return None
            net = net_of.get((source, "A"))
        return None

    plain = [name for name, k in kind.items() if k == "plain flop"]
    unsynchronized = [name for name in plain if reset_port(name) is None]
    report.check("scan chains", not problems and len(lengths) == SCAN_CHAINS,
                 f"{len(lengths)} traced from scan_in to scan_out" + (f"; {problems[:3]}" if problems else ""))
    report.check("scan outputs held low", not ungated and not problems,
                 f"{len(ungated)} chains reach scan_out without an AND gate on {SCAN_MODE_PORT} {ungated[:4]}" if ungated
                 else "not judged, since the chains do not trace" if problems
                 else f"every chain reaches scan_out through an AND gate on {SCAN_MODE_PORT}")
    report.check("scan flops in chains", not left_out, f"{len(flops) - len(left_out)} of {len(flops)}"
                 + (f", left out {left_out[:3]}" if left_out else ""))
    report.check("flops without scan", not unsynchronized,
                 f"{len(plain)} reset synchronizer flops, reset from a port"
                 + (f"; others {unsynchronized[:3]}" if unsynchronized else ""))
    spares = [name for name, k in kind.items() if k == "spare flop"]
    clocked = [name for name in spares
               if name in in_chain or not driver.get(net_of.get((name, "CLK")), ("", ""))[0].startswith("spare_")
               or not components[driver[net_of[(name, "CLK")]][0]]["master"].startswith("TIELO")]
    report.check("spare flops", not clocked,
                 f"{len(spares)} out of the chains, clocks tied low in their clusters"
                 + (f"; clocked or chained {clocked[:3]}" if clocked else ""))
    if lengths and max(lengths):
        spread = (max(lengths) - min(lengths)) / max(lengths)
        report.check("scan chain lengths", spread <= SCAN_LENGTH_SPREAD,
                     f"{min(lengths)} to {max(lengths)} flops, spread {spread:.2%}, limit {SCAN_LENGTH_SPREAD:.0%}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", default="flow/common.tcl")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        platform = settings["platform"]
        lefs = [settings["tech_lef"]] + [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef"
                                         for vt in settings["vt_flavours"].split()]
        lefs += [f"{platform}/lef/{master}.lef" for master in settings["macro_masters"].split()]
        masters = read_lef(lefs)
        floorplan = read_def(args.floorplan)
        placed = read_def(args.placed)
        listed = listed_keys()
    except (OSError, ValueError, KeyError, IndexError, subprocess.CalledProcessError) as error:
        print(f"check_floorplan: {error}")
        print("floorplan and scan checks not run: an input could not be read")
        return 2

    report = Report(listed)
    check_utilization(report, floorplan, placed, masters, settings)
    check_macros(report, placed, masters, settings)
    check_pins(report, placed, settings)
    check_layers(report, placed, settings)
    check_scan(report, placed, masters, settings)
    print(f"{report.failures} failed" if report.failures else "floorplan and scan checks passed, but for the listed misses")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
