#!/usr/bin/env python3
"""Hold a netlist to the specification's SLVT share."""

import argparse
import json
import re
import sys
from collections import Counter

SLVT_LIMIT = 0.35
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(SL|L|R)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "wand", "wor",
                "supply0", "supply1", "assign", "parameter", "localparam", "defparam"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][\w?]+|\d+|\S")


class NetlistError(Exception):
    pass


def read_modules(path):
    """Statements of every module in a structural netlist, as token lists."""
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    tokens = TOKEN.findall(text)

    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            raise NetlistError(f"'{tokens[position]}' outside a module")
        name = tokens[position + 1]
        try:
            position = tokens.index(";", position) + 1
        except ValueError:
            raise NetlistError(f"module {name} has no end to its header")
        body = []
        current = []
        while True:
            if position >= len(tokens):
                raise NetlistError(f"module {name} has no endmodule")
            token = tokens[position]
            position += 1
            if token == "endmodule":
                if current:
                    raise NetlistError(f"module {name} ends inside a statement: {' '.join(current[:6])}")
                break
            if token == ";":
                body.append(current)
                current = []
            else:
                current.append(token)
        modules[name] = body
    if not modules:
        raise NetlistError("no module")
    return modules


def instances(module_name, body):
    """Master of every instance in one module, once per instance."""
    masters = []
    for statement in body:
        if statement[0] in DECLARATIONS:
            continue
        master = statement[0]
        shown = " ".join(statement[:6])
        if not re.match(r"^(\\\S+|[A-Za-z_][\w$]*)$", master):
            raise NetlistError(f"module {module_name}: cannot read '{shown}'")
        rest = statement[1:]
        if rest[:1] == ["#"]:
            depth = 0
            for index, token in enumerate(rest[1:], 1):
                depth += {"(": 1, ")": -1}.get(token, 0)
                if depth == 0:
                    rest = rest[index + 1:]
                    break
        depth = 0
        groups = 0
        for token in rest:
            if depth == 0 and token == "(":
                groups += 1
            elif depth == 0 and token == "[":
                raise NetlistError(f"module {module_name}: instance array in '{shown}'")
            depth += {"(": 1, ")": -1}.get(token, 0)
        if groups == 0 or depth != 0:
            raise NetlistError(f"module {module_name}: cannot read '{shown}'")
        masters += [master] * groups
    return masters


def count_cells(modules, top, macros):
    """Standard cells of top by Vt, with physical-only cells and macros apart."""
    counts = Counter()

    def walk(name, factor, path):
        if name in path:
            raise NetlistError(f"module {name} instantiates itself")
        for master, number in Counter(instances(name, modules[name])).items():
            match = CELL_NAME.match(master)
            if master in modules:
                walk(master, factor * number, path + [name])
            elif match and PHYSICAL_ONLY.match(master):
                counts["physical"] += factor * number
            elif match:
                counts[VT_NAMES[match.group(1)]] += factor * number
            elif master in macros:
                counts["macro"] += factor * number
            else:
                raise NetlistError(f"{master} is neither a kit cell, a macro of design.json nor a module")

    walk(top, 1, [])
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", help="top module (default: the one module that no other instantiates)")
    parser.add_argument("--design", default="design.json", help="names the macros")
    args = parser.parse_args()

    try:
        with open(args.design) as design:
            macros = set(json.load(design)["macros"])
        modules = read_modules(args.netlist)
        used = {master for name, body in modules.items() for master in instances(name, body)}
        tops = [args.top] if args.top else [name for name in modules if name not in used]
        if len(tops) != 1 or tops[0] not in modules:
            raise NetlistError(f"top module not found (candidates: {', '.join(tops) or 'none'})")
        counts = count_cells(modules, tops[0], macros)
    except (OSError, ValueError, KeyError, NetlistError) as error:
        print(f"check_vt: {args.netlist}: {error}")
        print("VT CHECK FAIL: the netlist could not be read")
        return 2

    cells = counts["SLVT"] + counts["LVT"] + counts["RVT"]
    print(f"netlist {args.netlist}, top {tops[0]}")
    for vt in ("SLVT", "LVT", "RVT"):
        share = counts[vt] / cells if cells else 0.0
        print(f"  {vt:5} {counts[vt]:8d}  {share:6.1%}")
    print(f"  cells {cells:8d}  (left out: {counts['macro']} macros, {counts['physical']} taps, fillers and decaps)")
    if cells == 0:
        print("VT CHECK FAIL: no standard cell found")
        return 2
    share = counts["SLVT"] / cells
    verdict = "PASS" if share <= SLVT_LIMIT else "FAIL"
    print(f"VT CHECK {verdict}: SLVT {share:.1%} of cells, limit {SLVT_LIMIT:.0%}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
