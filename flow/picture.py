# Layout picture of the final DEF, cells coloured by unit. Run by KLayout with
# Qt (QT_QPA_PLATFORM=offscreen klayout -z -r) and in_def, out_png, platform
# and macros given by -rd.

import collections
import glob
import os
import re
import time

import pya

start = time.time()

# Units, with the instance names that belong to each
units = [
    ("receive front ends (csi_rx, FIFOs)", 0x2f6fd0, r"g_port\\?\["),
    ("packers", 0x22b5c4, r"g_packer\\?\["),
    ("write-combining buffer", 0xf08c1e, r"u_wcb\."),
    ("descriptor engine", 0x9b4fd0, r"u_desc_engine\."),
    ("address generator", 0x3aa83a, r"u_addr_gen\."),
    ("egress", 0xe0302c, r"u_egress\."),
    ("registers (csr_regs, csr_counters)", 0xe2c21a, r"u_csr_(regs|counters)\."),
    ("spare cells", 0x101010, r"spare_g"),
    ("clocking, clock and scan_en trees", 0xb4b4b4, r"u_clocking\.|clkbuf|clkload|core_clk_delay"),
]
other = len(units) - 1
unit_patterns = [re.compile(pattern) for _, _, pattern in units]
macro_masters = macros.split()

# Cell sizes
sizes = {}
lef_files = glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
lef_files += [os.path.join(platform, "lef", f"{name}.lef") for name in macro_masters]
for path in lef_files:
    master = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))

# Components, pins and net connections of the DEF, without the wiring
components = {}
pins = {}
nets = []
die = None
declared = {}
finished = False
scale = 1000.0
section = None
pin_name = None
in_net = False
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
with open(in_def) as def_file:
    for line in def_file:
        words = line.split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "END" and len(words) > 1:
            section = None
            finished = words[1] == "DESIGN"
            continue
        if section is None:
            if keyword in ("COMPONENTS", "PINS", "NETS"):
                section = keyword
                declared[keyword] = int(words[1])
            elif keyword == "UNITS":
                scale = float(words[3])
            elif keyword == "DIEAREA":
                die = pya.DBox(*[int(words[i]) / scale for i in (2, 3, 6, 7)])
            continue

        if section == "COMPONENTS" and keyword == "-" and "(" in words:
            where = words.index("(")
            components[words[1]] = (words[2], int(words[where + 1]), int(words[where + 2]), words[where + 4])
        elif section == "PINS":
            if keyword == "-":
                pin_name = words[1]
            elif pin_name and ("PLACED" in words or "FIXED" in words):
                where = words.index("(")
                pins[pin_name] = (int(words[where + 1]) / scale, int(words[where + 2]) / scale)
                pin_name = None
        elif section == "NETS":
            if keyword == "-":
                nets.append([])
                in_net = True
            elif keyword in ("+", "NEW"):
                in_net = False
            if in_net:
                head = line.split(" + ")[0]
                nets[-1] += [pair for pair in connection.findall(head) if pair[0] != "PIN"]
                if " + " in line or line.rstrip().endswith(";"):
                    in_net = False

found = {"COMPONENTS": len(components), "PINS": len(pins), "NETS": len(nets)}
if not finished or die is None or found != declared:
    raise RuntimeError(f"{in_def} is incomplete, read {found} of {declared}")
print(f"picture: read {len(components)} components, {len(pins)} pins and {len(nets)} nets "
      f"in {time.time() - start:.0f} s")

# Named cells take their unit from the name
skip_master = re.compile(r"FILLER|TAPCELL|DECAP")
unit_of = {}
macro_cells = set()
for name, (master, x, y, orient) in components.items():
    if skip_master.match(master):
        continue
    if master in macro_masters:
        macro_cells.add(name)
        continue
    for index, pattern in enumerate(unit_patterns):
        if pattern.match(name):
            unit_of[name] = index
            break
named = len(unit_of)
for index, (text, color, pattern) in enumerate(units[:other]):
    if index not in unit_of.values():
        raise RuntimeError(f"no cell name matches {pattern} of the {text}")

# Each unnamed cell takes the unit most common among its neighbours, walking out from the named cells
# Clock, scan and wide nets are not followed, because they cross every unit.
walk_pins = re.compile(r"CLK|GCLK|SE|SI|clk")
members = []
nets_of = collections.defaultdict(list)
for net in nets:
    cells = sorted({name for name, pin in net if not walk_pins.fullmatch(pin) and name in components})
    if 2 <= len(cells) <= 32:
        for name in cells:
            nets_of[name].append(len(members))
        members.append(cells)
frontier = sorted(unit_of)
while frontier:
    votes = collections.defaultdict(collections.Counter)
    for name in frontier:
        if unit_of[name] == other:
            continue
        for net in nets_of[name]:
            for neighbour in members[net]:
                if neighbour not in unit_of and neighbour not in macro_cells:
                    votes[neighbour][unit_of[name]] += 1
    for name, count in votes.items():
        unit_of[name] = max(count, key=lambda unit: (count[unit], -unit))
    frontier = sorted(votes)

counts = collections.Counter()
for name, (master, x, y, orient) in components.items():
    if not skip_master.match(master) and name not in macro_cells:
        counts[unit_of.setdefault(name, other)] += 1
print(f"picture: {named} cells named, {len(unit_of) - named} coloured by their nets, "
      f"{counts[other]} grey, {len(macro_cells)} macros")

# Drawing layers, the later on top
layout = pya.Layout()
layout.dbu = 1.0 / scale
top = layout.create_cell("picture")
styles = []


def layer(fill, frame=None):
    number = len(styles) + 1
    styles.append((number, fill, fill if frame is None else frame))
    return top.shapes(layout.layer(number, 0))


def cell_box(name):
    master, x, y, orient = components[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.Box(x, y, x + round(width * scale), y + round(height * scale))


layer(0xf4f4f4, 0x303030).insert(die)
unit_shapes = {unit: layer(units[unit][1]) for unit in [other] + list(range(other))}
for name, unit in unit_of.items():
    unit_shapes[unit].insert(cell_box(name))

macro_shapes = layer(0x4a5468, 0x1c1c1c)
for name in macro_cells:
    macro_shapes.insert(cell_box(name))

# Pins as ticks outside their edge
tick = 1.8
pin_shapes = layer(0x303030)
for name, (x, y) in pins.items():
    distances = [x - die.left, y - die.bottom, die.right - x, die.top - y]
    edge = distances.index(min(distances))
    if edge == 0:
        pin_shapes.insert(pya.DBox(die.left - tick, y - 0.15, die.left, y + 0.15))
    elif edge == 2:
        pin_shapes.insert(pya.DBox(die.right, y - 0.15, die.right + tick, y + 0.15))
    elif edge == 1:
        pin_shapes.insert(pya.DBox(x - 0.15, die.bottom - tick, x + 0.15, die.bottom))
    else:
        pin_shapes.insert(pya.DBox(x - 0.15, die.top, x + 0.15, die.top + tick))

clock_x = pins["core_clk"][0]
layer(0xd0101a).insert(pya.DBox(clock_x - 1.0, die.bottom - 2.6, clock_x + 1.0, die.bottom + 1.0))

# Layout image, with room for labels around the die and the legend below
width = 1100
area = pya.DBox(die.left - 4.0, die.bottom - 41.0, die.right + 10.0, die.top + 9.0)
height = round(width * area.height() / area.width())
pixels = width / area.width()

view = pya.LayoutView()
view.show_layout(layout, False)
for number, fill, frame in styles:
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
image = view.get_image_with_options(width, height, 1, 2, 0, area, False)


def point(x, y):
    return pya.QPointF((x - area.left) * pixels, (area.top - y) * pixels)


# Labels and legend, drawn by Qt on the layout image
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
font = pya.QFont("DejaVu Sans")


def pen(color, line_width):
    line = pya.QPen(pya.QColor(color | 0xff000000))
    line.setWidthF(line_width)
    return line


def label(x, y, text, size=13, color=0x202020, align="left", angle=0, bold=False):
    font.setPixelSize(size)
    font.setBold(bold)
    painter.setFont(font)
    painter.setPen(pya.QColor(color | 0xff000000))
    metrics = pya.QFontMetrics(font)
    text_width = metrics.horizontalAdvance(text)
    offset = {"left": 0, "centre": -text_width / 2, "right": -text_width}[align]
    painter.save()
    painter.translate(point(x, y))
    painter.rotate(angle)
    painter.drawText(pya.QPointF(offset, metrics.ascent() / 2 - 1), text)
    painter.restore()


# Macro names
for name in macro_cells:
    box = cell_box(name).to_dtype(layout.dbu)
    match = re.match(r"u_wcb\.g_lane\\?\[(\d)\\?\]\.u_bank(\d)", name)
    if match:
        lines = [f"bank {match.group(2)}", f"lane {match.group(1)}"]
    elif name.startswith("u_desc_engine"):
        lines = ["desc", "RAM"]
    else:
        lines = ["ctx", "RAM"]
    for row, text in enumerate(lines):
        label(box.center().x, box.center().y + 1.6 - 3.2 * row, text, 11, 0xffffff, "centre")

# Pin groups, named at the middle of their span
pin_groups = [
    (r"csi0_", "csi0", 1), (r"csi1_", "csi1", 1), (r"csi2_", "csi2", 1), (r"csi3_", "csi3", 1),
    (r"rx_clk|rx_rst_n", "rx_clk", 1),
    (r"fab_tx_|fab_up", "fab_tx (egress) and credits", 2),
    (r"fab_rx_", "fab_rx (completions)", 2),
    (r"axil_|irq|ctl_phase|core_rst_n", "AXI4-Lite, irq, ctl_phase", 3),
    (r"scan_|test_mode", "scan and test", 3),
]
for pattern, text, edge in pin_groups:
    places = [pins[name] for name in pins if re.match(pattern, name)]
    if not places:
        raise RuntimeError(f"no pin matches {pattern}")
    along = [y if edge == 2 else x for x, y in places]
    low, high = min(along) - 0.2, max(along) + 0.2
    if edge == 1:
        bracket = [(low, die.top + 3.6), (low, die.top + 2.8), (high, die.top + 2.8), (high, die.top + 3.6)]
        label((low + high) / 2, die.top + 5.4, text, 13, align="centre")
    elif edge == 2:
        bracket = [(die.right + 2.2, high), (die.right + 3.0, high), (die.right + 3.0, low), (die.right + 2.2, low)]
        label(die.right + 5.8, (low + high) / 2, text, 13, align="centre", angle=90)
    else:
        bracket = [(low, die.bottom - 3.6), (low, die.bottom - 2.8), (high, die.bottom - 2.8), (high, die.bottom - 3.6)]
        label((low + high) / 2, die.bottom - 5.6, text, 13, align="centre")
    painter.setPen(pen(0x303030, 1.5))
    painter.setBrush(pya.QBrush())
    painter.drawPolyline(pya.QPolygonF([point(x, y) for x, y in bracket]))
label(clock_x, die.bottom - 5.4, "core_clk", 13, 0xd0101a, "left", bold=True)

# Legend
entries = [(units[unit][0], units[unit][1], counts[unit]) for unit in range(len(units))]
entries.append(("SRAM macros", 0x4a5468, len(macro_cells)))
columns = 3
column_width = (area.width() - 8.0) / columns
for position, (text, color, count) in enumerate(entries):
    x = area.left + 4.0 + (position % columns) * column_width
    y = die.bottom - 14.0 - (position // columns) * 6.5
    corner = point(x, y + 1.6)
    painter.setPen(pen(0x202020, 1))
    painter.setBrush(pya.QBrush(pya.QColor(color | 0xff000000)))
    painter.drawRect(pya.QRectF(corner.x, corner.y, 5.0 * pixels, 3.2 * pixels))
    label(x + 6.5, y, text, 14)
    label(x + column_width - 6.0, y, f"{count:,}", 13, 0x707070, "right")
painter.end()

image.save(out_png)
print(f"picture: {out_png} written, {width} x {height} px, in {time.time() - start:.0f} s")
