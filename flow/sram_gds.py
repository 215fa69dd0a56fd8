"""What the merged GDS holds at each SRAM instance."""

import argparse
import collections
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--platform", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--macros", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Layer names as the kit's KLayout technology maps them for LEF and DEF
with open(os.path.join(args.platform, "KLayout", "asap7.lyt")) as handle:
    technology = handle.read()
lefdef = technology[technology.index("<lefdef>"):]
layer_names = {(int(layer), int(datatype)): name
               for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", lefdef)}

# Outlines and pin shapes from the kit's abstracts (um)
sizes = {}
pin_shapes = {}
for macro in args.macros:
    with open(os.path.join(args.platform, "lef", f"{macro}.lef")) as handle:
        text = handle.read()
    found = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    sizes[macro] = (float(found.group(1)), float(found.group(2)))
    pin_shapes[macro] = collections.defaultdict(list)
    for body in re.findall(r"^\s*PIN\s+\S+(.*?)^\s*END\s+\S+", text, re.S | re.M):
        for layer, rects in re.findall(r"LAYER\s+(\w+)\s*;((?:\s*RECT[^;]*;)+)", body):
            for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", rects):
                pin_shapes[macro][layer].append(db.DBox(*map(float, rect)))

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"sram_gds: {args.gds} has no cell {args.top}")
dbu = layout.dbu

# Vias are cells of their own, named after the via rule
via_cells = {cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("VIA")}


def layer_label(info):
    return layer_names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")


def describe_nets(nets):
    signals = len([net for net in nets if net not in ("VDD", "VSS")])
    words = [f"{signals} signal net{'' if signals == 1 else 's'}"] if signals else []
    return ", ".join(words + sorted(net for net in nets if net in ("VDD", "VSS")))


orientations = {"r0": "R0", "r90": "R90", "r180": "R180", "r270": "R270",
                "m0": "MX", "m45": "MX90", "m90": "MY", "m135": "MY90"}


instances = []
for instance in top.each_inst():
    cell = layout.cell(instance.cell_index)
    if cell.name in sizes:
        instances.append((instance.property(1) or f"(unnamed at {instance.trans})", instance, cell))
instances.sort(key=lambda item: item[0])

layers = [(index, layout.get_info(index)) for index in layout.layer_indexes()]
die_outline = (235, 0)

lines = []
off_pins = set()
totals = collections.defaultdict(collections.Counter)
cell_content = {}
for name, instance, cell in instances:
    width, height = sizes[cell.name]
    outline = db.DBox(0, 0, width, height).transformed(instance.dcplx_trans)
    area = outline.to_itype(dbu)
    empty = cell.is_empty() and cell.child_cells() == 0
    cell_content[cell.name] = "empty" if empty else f"not empty, {cell.child_cells()} child cells"
    lines.append(name)
    lines.append(f"  cell {cell.name} ({'empty' if empty else 'not empty'}), orientation "
                 f"{orientations[instance.trans.to_s().split()[0]]}, outline "
                 f"({outline.left:.3f} {outline.bottom:.3f}) ({outline.right:.3f} {outline.top:.3f}) um")
    found = []
    for index, info in layers:
        if (info.layer, info.datatype) == die_outline:
            continue
        wires = 0
        via_shapes = 0
        nets = set()
        covered = db.Region()
        iterator = db.RecursiveShapeIterator(layout, top, index, area, True)
        while not iterator.at_end():
            shape = iterator.shape()
            if not shape.is_text():
                covered.insert(shape.polygon.transformed(iterator.trans()))
            if iterator.path() and iterator.path()[0].inst().cell_index in via_cells:
                via_shapes += 1
            else:
                wires += 1
                if shape.property(1) is not None:
                    nets.add(shape.property(1))
            iterator.next()
        if not wires and not via_shapes:
            continue
        label = layer_label(info)
        words = []
        if wires:
            kind = {251: "pin shape", 2: "label"}.get(info.datatype, "wire")
            words.append(f"{wires} {kind}{'' if wires == 1 else 's'}" + (f" ({describe_nets(nets)})" if nets else ""))
        if via_shapes:
            kind = "cut" if label.startswith("V") else "via pad"
            words.append(f"{via_shapes} {kind}{'' if via_shapes == 1 else 's'}")
        # The block's metal on the SRAM's own pin layer must land on its pins
        pins = pin_shapes[cell.name].get(label)
        if pins is not None:
            pin_region = db.Region([pin.transformed(instance.dcplx_trans).to_itype(dbu) for pin in pins])
            stray = (covered & db.Region(area)) - pin_region
            stray.merge()
            if stray.is_empty():
                words.append("all on the SRAM's pins")
            else:
                words.append(f"{stray.area() * dbu * dbu:.3f} um2 off its pins")
                off_pins.add(name)
        found.append(f"  {label:9s} " + ", ".join(words))
        totals[label]["wires"] += wires
        totals[label]["via"] += via_shapes
        totals[label]["instances"] += 1
    lines += sorted(found) if found else ["  nothing"]

header = [
    f"{args.top}: what {os.path.basename(args.gds)} holds at each of its {len(instances)} SRAM instances.",
    "Shapes are the block's own, counted where they overlap the macro's outline from the kit's LEF.",
    "",
    "SRAM cells in the GDS:",
]
header += [f"  {name}: {content}" for name, content in sorted(cell_content.items())]
header += ["", "Shapes over all SRAM outlines, by layer:"]
header += [f"  {label:9s} {count['wires'] + count['via']:6d} shapes ({count['via']} of vias) at "
           f"{count['instances']} instances" for label, count in sorted(totals.items())]
header.append("")

# What the chip must supply, where the shapes allow the usual answer
pin_layers = sorted({layer for shapes in pin_shapes.values() for layer in shapes})
lower = [label for label in totals if re.fullmatch(r"(M[1-3]|V[0-3])", label.split(".")[0])]
if pin_layers == ["M4"] and not lower and not off_pins:
    header += [
        "Every SRAM cell above is an empty placeholder, so the chip must put the SRAM's own layout",
        "under each of these cell names before tape-out. Its cell origin, size and pins must be exactly",
        "those of the kit's LEF abstract, since the block's M4 wires and V4 cuts end on its M4 pins,",
        "the supply stripes included. The layout may use M1 to M4 only: the block routes",
        "signals and its power grid over every SRAM on M5 to M9, with vias V4 to V8.",
        "",
    ]
else:
    header += [f"The block's shapes reach below M5 off the SRAM pins at: {', '.join(sorted(off_pins) + lower)}", ""]

with open(args.out, "w") as handle:
    handle.write("\n".join(header + lines) + "\n")
