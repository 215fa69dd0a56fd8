# Labelled floorplan picture from a placed or routed DEF
#   QT_QPA_PLATFORM=offscreen klayout -z -nc -r scripts/floorplan_picture.py -rd in_def=DEF -rd lefs="LEF ..." -rd out_png=PNG

import os
import re

import pya

# KLayout exits with 0 on sys.exit("message"), so every fault is raised
# instead, which gives exit code 1 and the message.
for name in ("in_def", "lefs", "out_png"):
    if name not in globals():
        raise RuntimeError(f"floorplan_picture: give -rd {name}=...")
def_path = in_def
lef_paths = lefs.split()
png_path = out_png

# Macro and site sizes, and the side that holds each macro's pins at R0
size = {}
blocks = set()
pins_west = {}
site_height = {}
for path in lef_paths:
    if not os.path.isfile(path):
        raise RuntimeError(f"floorplan_picture: no LEF {path}")
    macro = site = pin = None
    pin_x = []
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin_x = words[1], []
            elif words[0] == "SITE" and macro is None:
                site = words[1]
            elif words[0] == "SIZE" and site:
                site_height[site] = float(words[3])
            elif words[0] == "SIZE" and macro:
                size[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and macro and words[1] == "BLOCK":
                blocks.add(macro)
            elif words[0] == "PIN" and macro in blocks:
                pin = words[1]
            elif words[0] == "RECT" and pin and pin not in ("VDD", "VSS"):
                pin_x.append((float(words[1]) + float(words[3])) / 2)
            elif words[0] == "END" and words[1:2] == [pin]:
                pin = None
            elif words[0] == "END" and words[1:2] == [site]:
                site = None
            elif words[0] == "END" and words[1:2] == [macro]:
                if macro in blocks and pin_x:
                    pins_west[macro] = sum(pin_x) / len(pin_x) < size[macro][0] / 2
                macro = None
macro_size = {name: size[name] for name in blocks if name in size}
if not macro_size:
    raise RuntimeError("floorplan_picture: the LEFs define no block macro")

# DEF: outline, rows, regions, macros, spare cells and pins. Statements are
# joined up to their semicolon, and reading stops at the wiring.
design = "design"
units = None
die = None
rows = []
regions = {}
macros = []
spares = []
pins = []
section = None
statement = ""
with open(def_path) as layout:
    for line in layout:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                rows.append((words[2], float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif words[0] in ("REGIONS", "COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] in ("SPECIALNETS", "NETS") or words[:2] == ["END", "DESIGN"]:
                break
            continue
        if words[0] == "END" and words[1:2] == [section]:
            section = None
            continue
        statement += line
        if not line.rstrip().endswith(";"):
            continue
        words, text, statement = statement.split(), statement, ""
        name = words[1]
        if section == "REGIONS":
            corners = [(float(x), float(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
            regions[name] = [(*low, *high) for low, high in zip(corners[0::2], corners[1::2])]
        elif section == "COMPONENTS":
            master = words[2]
            if master not in macro_size and not name.startswith("spare_"):
                continue
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            if place is None:
                raise RuntimeError(f"floorplan_picture: {name} is not placed")
            x, y, orient = float(place.group(1)), float(place.group(2)), place.group(3)
            if master in macro_size:
                macros.append((name, master, x, y, orient))
            else:
                spares.append((name, x / units, y / units))
        elif section == "PINS":
            if re.search(r"\+ USE (POWER|GROUND)", text):
                continue
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
            if place:
                pins.append((name, float(place.group(1)), float(place.group(2))))
if units is None or die is None or not rows:
    raise RuntimeError(f"floorplan_picture: {def_path} has no units, die area or rows")
if not macros or not pins:
    raise RuntimeError(f"floorplan_picture: {def_path} has no macros or no pins")
missing = {row[0] for row in rows} - set(site_height)
if missing:
    raise RuntimeError(f"floorplan_picture: the LEFs define no site {' '.join(sorted(missing))}")
die = tuple(value / units for value in die)
core = (min(row[1] for row in rows) / units, min(row[2] for row in rows) / units,
        max(row[1] + row[3] * row[4] for row in rows) / units,
        max(row[2] / units + site_height[row[0]] for row in rows))
regions = {name: [tuple(value / units for value in box) for box in boxes] for name, boxes in regions.items()}
for name in ("ports_west", "ports_east"):
    if name not in regions:
        raise RuntimeError(f"floorplan_picture: {def_path} has no region {name}")

# Macro groups, found as the floorplan script finds them
groups = {}
for name, master, x, y, orient in macros:
    bank = re.search(r"hold_buffer[^0-9]*bank[^0-9]*([0-9]+)", name)
    if master == "fakeram_256x128":
        group = "ingress state"
    elif bank and master == "fakeram7_256x32":
        group = f"link {bank.group(1)}"
    elif bank:
        group = f"bank {bank.group(1)} data"
    elif master == "fakeram_256x64":
        group = "next-expected"
    else:
        raise RuntimeError(f"floorplan_picture: macro {name} ({master}) belongs to no known group")
    width, height = macro_size[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = (x / units, y / units, x / units + width, y / units + height)
    flipped = orient in ("FN", "S")
    west = pins_west.get(master, True) != flipped
    groups.setdefault(group, []).append((box, west))
for group in ("ingress state", "next-expected"):
    if group not in groups:
        raise RuntimeError(f"floorplan_picture: no {group} macros")
bank_boxes = [box for group, members in groups.items() if group.startswith(("bank", "link")) for box, west in members]
if not bank_boxes:
    raise RuntimeError("floorplan_picture: no hold-buffer macros")

# Spare cells by cluster, named spare_CLUSTER_CELL
clusters = {}
for name, x, y in spares:
    clusters.setdefault(re.match(r"spare_[^_]*", name).group(0), []).append((x, y))

# Strips and spine from the macro positions
core_middle = (core[1] + core[3]) / 2
ingress_x = min(box[0] for box, west in groups["ingress state"])
expected_x = max(box[2] for box, west in groups["next-expected"])
west_strip = (core[0], core[1], ingress_x, core[3])
east_strip = (expected_x, core[1], core[2], core[3])
spine = (ingress_x, max(box[3] for box in bank_boxes if box[1] < core_middle),
         expected_x, min(box[1] for box in bank_boxes if box[1] >= core_middle))

# Pins grouped by interface, each on its nearest die edge
pin_groups = [
    ("ae_tx_", "ae_tx_* action engine out"),
    ("cls_", "cls_* classifier in"),
    ("sw_tx_", "sw_tx_* software path out"),
    ("ae_rx_", "ae_rx_* action engine return"),
    ("tm_", "tm_* traffic manager"),
    ("sw_rx_", "sw_rx_* software return"),
    (r"scan_(in|out)\b", "scan_in, scan_out"),
    (r"axi_|ctl_", "axi_*, ctl_clk, ctl_rst_n"),
    (r"core_|mbist_mode|scan_mode|scan_en", "core_clk, resets, test modes"),
]
edge_pins = {}
for name, x, y in pins:
    interface = next((text for pattern, text in pin_groups if re.match(pattern, name)), name)
    x, y = x / units, y / units
    gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    edge = min(gaps, key=gaps.get)
    edge_pins.setdefault(edge, {}).setdefault(interface, []).append(x if edge in ("north", "south") else y)

# Canvas: about 1200 px wide, with room outside the die for two rows of pin
# labels on every edge that has pins
width_px = 1200
row_pitch = 22
margin = {edge: 16 + (2 * row_pitch if edge in edge_pins else 0) for edge in ("west", "east", "north", "south")}
margin["north"] += 24
margin["south"] += 64
scale = (width_px - margin["west"] - margin["east"]) / (die[2] - die[0])
height_px = int(margin["north"] + margin["south"] + (die[3] - die[1]) * scale)


def px(x, y):
    return pya.QPointF(margin["west"] + (x - die[0]) * scale, margin["north"] + (die[3] - y) * scale)


def rect(box):
    return pya.QRectF(px(box[0], box[3]), px(box[2], box[1]))


def colour(code, alpha=255):
    value = pya.QColor(code)
    value.setAlpha(alpha)
    return value


def line(code, width):
    return pya.QPen(pya.QBrush(colour(code)), width)


def label(point, text, size, angle=0, align=pya.Qt.AlignCenter, bold=False, backdrop=False):
    font = pya.QFont("DejaVu Sans")
    font.setPixelSize(size)
    font.setBold(bold)
    painter.setFont(font)
    metrics = painter.fontMetrics()
    lines = text.split("\n")
    width = max(metrics.horizontalAdvance(row_text) for row_text in lines) + 4
    height = metrics.height() * len(lines)
    painter.save()
    painter.translate(point)
    painter.rotate(angle)
    left = {pya.Qt.AlignLeft: 0, pya.Qt.AlignRight: -width}.get(align, -width / 2)
    area = pya.QRectF(left, -height / 2, width, height)
    if backdrop:
        painter.setPen(pya.Qt.NoPen)
        painter.setBrush(pya.QBrush(colour("#ffffff", 235)))
        painter.drawRect(area)
    painter.setPen(colour("#000000"))
    painter.drawText(area, text, pya.QTextOption(pya.Qt.AlignCenter))
    painter.restore()
    return width


def diamond(centre):
    corners = [centre + pya.QPointF(dx, dy) for dx, dy in ((0, -4), (4, 0), (0, 4), (-4, 0))]
    painter.drawPolygon(pya.QPolygonF(corners))


image = pya.QImage(width_px, height_px, pya.QImage.Format_ARGB32)
image.fill(colour("#ffffff"))
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)

# Die, strips, spine and core
painter.setPen(line("#000000", 1.5))
painter.setBrush(pya.QBrush(colour("#f4f4f4")))
painter.drawRect(rect(die))
painter.setPen(pya.Qt.NoPen)
for box, tint in ((core, "#ffffff"), (west_strip, "#dce9f7"), (east_strip, "#fbe6cc"), (spine, "#e2f1dc")):
    painter.setBrush(pya.QBrush(colour(tint)))
    painter.drawRect(rect(box))
dashed = line("#606060", 1)
dashed.setStyle(pya.Qt.DashLine)
painter.setPen(dashed)
painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
painter.drawRect(rect(core))

# Port-register bands
painter.setPen(line("#1f5fa8", 1))
painter.setBrush(pya.QBrush(colour("#1f5fa8"), pya.Qt.BDiagPattern))
for name in ("ports_west", "ports_east"):
    for box in regions[name]:
        painter.drawRect(rect(box))

# Macros, with a dark line on the pin edge; the links are grey
palette = {
    "ingress state": "#c9a3d9", "next-expected": "#f2b8c6",
    "bank 0 data": "#8dd3c7", "bank 1 data": "#ffe680", "bank 2 data": "#bebada", "bank 3 data": "#fb9a8a",
    "bank 4 data": "#80b1d3", "bank 5 data": "#fdb462", "bank 6 data": "#b3de69", "bank 7 data": "#fccde5",
}
for group, members in sorted(groups.items()):
    for box, west in members:
        painter.setPen(line("#404040", 1))
        painter.setBrush(pya.QBrush(colour(palette.get(group, "#c8c8c8"))))
        painter.drawRect(rect(box))
        painter.setPen(line("#202020", 3))
        edge_x = box[0] if west else box[2]
        painter.drawLine(px(edge_x, box[1]), px(edge_x, box[3]))
        middle = px((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        label(middle, group, 11 if box[2] - box[0] > 12 else 10, angle=-90)

# Spare-cell clusters, one marker at the middle of each
painter.setPen(line("#000000", 1))
painter.setBrush(pya.QBrush(colour("#e41a1c")))
for members in clusters.values():
    diamond(px(sum(x for x, y in members) / len(members), sum(y for x, y in members) / len(members)))

# Memory test fences, labelled on the side facing the spine
painter.setPen(line("#8a1538", 1))
painter.setBrush(pya.QBrush(colour("#c2185b")))
for name in sorted(regions):
    if not name.startswith("bist_"):
        continue
    for box in regions[name]:
        painter.drawRect(rect(box))
    box = regions[name][0]
    above = (box[1] + box[3]) / 2 < core_middle
    anchor = px((box[0] + box[2]) / 2, box[3] if above else box[1])
    anchor.y += -8 if above else 8
    anchor.x = max(anchor.x, px(core[0], 0).x + 32)
    label(anchor, name, 9, backdrop=True)

# Area labels
label(px((west_strip[0] + west_strip[2]) / 2 + 1.5, (core_middle + core[3]) / 2),
      "west strip\ntagger and stream slices", 11, angle=-90, backdrop=True)
label(px((east_strip[0] + east_strip[2]) / 2 - 1.5, (core_middle + core[3]) / 2),
      "east strip\nkey pipeline\nhold-queue table\nmerge, tm stage", 11, backdrop=True)
label(px((spine[0] + spine[2]) / 2, (spine[1] + spine[3]) / 2 + 6),
      "spine\nwrite buses, free lists, release engine", 11, backdrop=True)
for name, x in (("ports_west", regions["ports_west"][0][2] + 3.2), ("ports_east", regions["ports_east"][0][0] - 3.2)):
    label(px(x, (core[1] + core_middle) / 2), f"{name}: port registers", 10, angle=-90, backdrop=True)

# Pins: a tick for each, and a bracket and label for each interface. The
# groups of an edge go in rows, each in the first row where its bracket and
# label clear the others.
pin_colours = ["#1b9e77", "#d95f02", "#7570b3", "#e7298a", "#66a61e", "#a6761d"]
for edge, members in sorted(edge_pins.items()):
    vertical = edge in ("west", "east")
    outward = {"west": -1, "east": 1, "north": -1, "south": 1}[edge]
    rows_used = []
    for index, (text, positions) in enumerate(sorted(members.items(), key=lambda item: min(item[1]))):
        text = f"{text} ({len(positions)})"
        low, high = min(positions), max(positions)
        font = pya.QFont("DejaVu Sans")
        font.setPixelSize(12)
        text_um = pya.QFontMetrics(font).horizontalAdvance(text) / scale + 4
        centre = (low + high) / 2
        extent = (min(low, centre - text_um / 2), max(high, centre + text_um / 2))
        row = 0
        while any(row == used and not (extent[1] < start or end < extent[0]) for used, start, end in rows_used):
            row += 1
        rows_used.append((row, *extent))
        tint = colour(pin_colours[index % len(pin_colours)])
        painter.setPen(pya.QPen(pya.QBrush(tint), 1.5))
        offset = 10 + row * row_pitch
        for position in positions:
            start = px(die[0] if edge == "west" else die[2], position) if vertical else px(position, die[3] if edge == "north" else die[1])
            end = pya.QPointF(start.x + 5 * outward, start.y) if vertical else pya.QPointF(start.x, start.y + 5 * outward)
            painter.drawLine(start, end)
        if vertical:
            x = px(die[0] if edge == "west" else die[2], 0).x + outward * offset
            painter.drawLine(pya.QPointF(x, px(0, low).y), pya.QPointF(x, px(0, high).y))
            label(pya.QPointF(x + outward * 13, px(0, centre).y), text, 12, angle=-90 if edge == "west" else 90)
        else:
            y = px(0, die[3] if edge == "north" else die[1]).y + outward * offset
            painter.drawLine(pya.QPointF(px(low, 0).x, y), pya.QPointF(px(high, 0).x, y))
            half = text_um * scale / 2
            x = min(max(px(centre, 0).x, half + 4), width_px - half - 4)
            label(pya.QPointF(x, y + outward * 13), text, 12)

# Title, coordinates, scale bar and legend
label(pya.QPointF(margin["west"], 14), f"{design} floorplan from {os.path.basename(def_path)}", 14,
      align=pya.Qt.AlignLeft, bold=True)
painter.setPen(line("#000000", 1))
baseline = px(0, die[1]).y + (2 * row_pitch if "south" in edge_pins else 0)
for tick in range(0, int(die[2] - die[0]) + 1, 50):
    x = px(die[0] + tick, 0).x
    painter.drawLine(pya.QPointF(x, baseline), pya.QPointF(x, baseline + 5))
    label(pya.QPointF(x, baseline + 13), f"{die[0] + tick:g}", 10)
note_y = baseline + 36
bar = px(die[0] + 50, 0).x - px(die[0], 0).x
painter.setPen(line("#000000", 3))
painter.drawLine(pya.QPointF(margin["west"], note_y), pya.QPointF(margin["west"] + bar, note_y))
label(pya.QPointF(margin["west"] + bar + 8, note_y), "50 um", 11, align=pya.Qt.AlignLeft)
label(pya.QPointF(margin["west"] + bar + 60, note_y),
      f"coordinates in um from the die's lower left corner: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f}, "
      f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} at ({core[0]:g}, {core[1]:g})", 11, align=pya.Qt.AlignLeft)

legend_y = note_y + 22
legend_x = margin["west"]
legend = [("band", "port-register band"), ("fence", "memory test fence"), ("edge", "macro pin edge")]
if spares:
    legend.append(("spare", f"spare-cell cluster ({len(clusters)}, {len(spares)} cells)"))
for kind, text in legend:
    swatch = pya.QRectF(legend_x, legend_y - 6, 18, 12)
    painter.setPen(line("#000000", 1))
    if kind == "band":
        painter.setPen(line("#1f5fa8", 1))
        painter.setBrush(pya.QBrush(colour("#1f5fa8"), pya.Qt.BDiagPattern))
        painter.drawRect(swatch)
    elif kind == "fence":
        painter.setBrush(pya.QBrush(colour("#c2185b")))
        painter.drawRect(swatch)
    elif kind == "edge":
        painter.setBrush(pya.QBrush(colour("#c8c8c8")))
        painter.drawRect(swatch)
        painter.setPen(line("#202020", 3))
        painter.drawLine(pya.QPointF(legend_x, legend_y - 6), pya.QPointF(legend_x, legend_y + 6))
    else:
        painter.setBrush(pya.QBrush(colour("#e41a1c")))
        diamond(pya.QPointF(legend_x + 9, legend_y))
    legend_x += 26 + label(pya.QPointF(legend_x + 24, legend_y), text, 11, align=pya.Qt.AlignLeft) + 16
label(pya.QPointF(width_px - 8, legend_y), "generated by scripts/floorplan_picture.py", 10, align=pya.Qt.AlignRight)
painter.end()

image.setText("Software", "scripts/floorplan_picture.py")
image.setText("Source", os.path.basename(def_path))
if not image.save(png_path, "PNG"):
    raise RuntimeError(f"floorplan_picture: could not write {png_path}")
print(f"floorplan_picture: {png_path}, {width_px} x {height_px} px, {len(macros)} macros, "
      f"{len(pins)} pins, {len(regions)} regions, {len(spares)} spare cells")
