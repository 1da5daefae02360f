# Floorplan picture of a kse layout, drawn in KLayout from the DEF and the LEF sizes
# usage: QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -rd def=KSE.def -rd lefs="TECH.lef CELLS.lef ..."
#          -rd image=OUT.png [-rd width=1200] [-rd marked=CELLS.txt -rd marked_label=TEXT] -r scripts/layout_image.py

import re
import sys
from collections import Counter

import pya


def fail(message):
    print(f"layout image: {message}", file=sys.stderr)
    sys.exit(1)


def setting(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail(f"no -rd {name}=... given")
    return value


def_file = setting("def")
lef_files = setting("lefs").split()
image_file = setting("image")
image_width = int(setting("width", "1200"))

# Cells to mark, from the "added NAME MASTER" lines of an ECO's cell list
marked_file = globals().get("marked")
marked = set()
marked_label = setting("marked_label", "marked")
if marked_file:
    try:
        with open(marked_file) as source:
            marked = {line.split()[1].replace("\\", "") for line in source if line.startswith("added ")}
    except (OSError, IndexError) as error:
        fail(f"can't read the cells to mark from {marked_file}: {error}")
    if not marked:
        fail(f"no added cell in {marked_file}")

# Sink pins that carry no logic of the unit: clock, reset and scan
SKIPPED_PINS = {"CLK", "RESET_B", "SET_B", "SCD", "SCE"}


# Cell sizes, classes and output pins from the LEFs
sizes = {}
spacers = set()
blocks = set()
outputs = {}
for lef in lef_files:
    try:
        with open(lef) as source:
            text = source.read()
    except OSError as error:
        fail(f"can't read {lef}: {error}")
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
        kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
        if not size or not kind:
            fail(f"{lef}: macro {name} has no SIZE or CLASS")
        sizes[name] = (float(size.group(1)), float(size.group(2)))
        kind = kind.group(1).split()
        if kind[0] == "BLOCK":
            blocks.add(name)
        elif kind[:2] == ["CORE", "SPACER"]:
            spacers.add(name)
        outputs[name] = {pin.group(1) for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M)
                         if re.search(r"DIRECTION\s+OUTPUT", pin.group(2))}
if not sizes:
    fail("no MACRO in the LEFs")


def numbers(text):
    return [float(value) for value in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text) for value in value]


# DEF sections that the picture needs. Statements end with ';', and a net's routing after its
# first '+' is skipped unread.
dbu_per_micron = None
die = None
components = []
placement_blockages = []
soft_blockages = []
straps = []
nets = []
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

try:
    source = open(def_file)
except OSError as error:
    fail(f"can't read {def_file}: {error}")
with source:
    section = None
    statement = []
    routing = False
    for line in source:
        if section is None:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu_per_micron = float(words[3])
            elif words[0] == "DIEAREA":
                die = numbers(line)
                if len(die) != 4:
                    fail("DIEAREA is not a rectangle")
            elif words[0] in ("COMPONENTS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                section = words[0]
            continue
        if line.startswith("END " + section):
            section = None
            continue

        if section == "NETS":
            stripped = line.strip()
            if stripped.startswith("- "):
                nets.append([])
                routing = False
                stripped = stripped.split(None, 2)[2:]
                stripped = stripped[0] if stripped else ""
            elif not nets:
                fail(f"unparsed line in NETS: {stripped[:80]}")
            if not routing:
                head, plus, _ = stripped.partition("+")
                nets[-1].extend(connection.findall(head))
                routing = bool(plus) or head.rstrip().endswith(";")
            continue

        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = "".join(statement)
        words = text.split()
        statement = []
        if words[0] != "-":
            fail(f"unparsed line in {section}: {' '.join(words[:8])}")
        if section == "COMPONENTS":
            name, master = words[1].replace("\\", ""), words[2]
            place = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
            if not place:
                fail(f"component {name} is not placed")
            at = place[0]
            components.append((name, master, float(words[at + 2]), float(words[at + 3]), words[at + 5]))
        elif section == "BLOCKAGES":
            if words[1] == "PLACEMENT":
                values = numbers(text)
                boxes = soft_blockages if "SOFT" in words else placement_blockages
                boxes.extend(values[index:index + 4] for index in range(0, len(values), 4))
        elif section == "SPECIALNETS":
            # TopMetal1 straps only, without the rails, the SRAM straps and the vias
            for match in re.finditer(r"TopMetal1\s+(\d+)\s+(?:\+\s+SHAPE\s+\S+\s+)?"
                                     r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text):
                width, x1, y1, x2, y2 = match.groups()
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                straps.append((float(x1), float(y1), float(x2), float(y2), float(width)))
    if section is not None:
        fail(f"the DEF ends inside {section}")

if dbu_per_micron is None or die is None:
    fail("no UNITS or DIEAREA in the DEF")
if not components:
    fail("no COMPONENTS in the DEF")
if not nets:
    fail("no NETS in the DEF")
if not placement_blockages:
    fail("no placement blockage (the keep-out) in the DEF")
if not straps:
    fail("no TopMetal1 supply straps in the DEF")

# Units. Outside the lanes synthesis names only the registers and the SRAM wrappers after their
# unit, so every other cell takes the unit that most of the cells it drives belong to, in waves
# back from the registers. Cells left over take the unit of the cells that drive them.
master_of = {}
unit_of = {}
for name, master, _, _, _ in components:
    if master not in sizes:
        fail(f"no LEF size for {master} ({name})")
    master_of[name] = master
    if "." in name:
        unit = name.split(".")[0]
        if unit.startswith("u_") or unit.startswith("g_lane["):
            unit_of[name] = unit
named = len(unit_of)

sinks = {}
drivers = {}
for pins in nets:
    pins = [(instance.replace("\\", ""), pin) for instance, pin in pins if instance != "PIN"]
    source = [instance for instance, pin in pins if pin in outputs.get(master_of.get(instance), ())]
    if len(source) != 1:
        continue
    loads = [instance for instance, pin in pins if instance != source[0] and pin not in SKIPPED_PINS
             and pin not in outputs.get(master_of.get(instance), ())]
    sinks.setdefault(source[0], []).extend(loads)
    for instance in loads:
        drivers.setdefault(instance, []).append(source[0])


def spread(neighbours):
    while True:
        found = {}
        for instance, others in neighbours.items():
            if instance in unit_of:
                continue
            votes = Counter(unit_of[other] for other in others if other in unit_of)
            if votes:
                found[instance] = min(votes, key=lambda unit: (-votes[unit], unit))
        if not found:
            return
        unit_of.update(found)


spread(sinks)
spread(drivers)


# Unit colours. Lanes alternate two shades so that neighbours stand apart.
LANE_SHADES = ["#2f67b8", "#6f9ee0"]
UNIT_COLOURS = {"u_solver": "#e0552b", "u_cal": "#2a9d55", "u_align": "#a64ac9"}
OTHER_COLOUR = "#c4bcad"


def colour_of(unit):
    lane = re.fullmatch(r"g_lane\[(\d+)\]", unit)
    if lane:
        return LANE_SHADES[int(lane.group(1)) % 2]
    return UNIT_COLOURS.get(unit, OTHER_COLOUR)


# Layout in nanometres, one layer per colour
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("kse")
scale = 1000.0 / dbu_per_micron


def nm(value):
    return int(round(value * scale))


die_box = pya.Box(nm(die[0]), nm(die[1]), nm(die[2]), nm(die[3]))
keepout_boxes = [pya.Box(*[nm(value) for value in box]) for box in placement_blockages]
soft_boxes = [pya.Box(*[nm(value) for value in box]) for box in soft_blockages]
colours = LANE_SHADES + list(UNIT_COLOURS.values()) + [OTHER_COLOUR]
layers = {colour: layout.layer(10 + index, 0) for index, colour in enumerate(colours)}
layer_die = layout.layer(1, 0)
layer_keepout = layout.layer(2, 0)
layer_macro = layout.layer(3, 0)
layer_strap = layout.layer(4, 0)
layer_soft = layout.layer(5, 0)

top.shapes(layer_die).insert(die_box)
for box in keepout_boxes:
    top.shapes(layer_keepout).insert(box)
for box in soft_boxes:
    top.shapes(layer_soft).insert(box)

macros = []
marked_boxes = []
cells = Counter()
lanes = {}
regions = {colour: pya.Region() for colour in colours}
for name, master, x, y, orient in components:
    if master in spacers:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(nm(x), nm(y), nm(x) + int(round(width * 1000)), nm(y) + int(round(height * 1000)))
    if master in blocks:
        top.shapes(layer_macro).insert(box)
        macros.append((name, master, box))
        continue
    if name in marked:
        marked_boxes.append(box)
    unit = unit_of.get(name, "")
    regions[colour_of(unit)].insert(box)
    if unit.startswith("g_lane["):
        cells["lanes"] += 1
        lanes.setdefault(unit, []).append(box.center())
    elif unit in UNIT_COLOURS:
        cells[unit] += 1
    else:
        cells["other"] += 1

# Gaps of up to 4 um between cells are closed, so that the units read as areas rather than as
# rows of dashes at this scale.
closing = 2000
for colour, region in regions.items():
    top.shapes(layers[colour]).insert(region.sized(closing).sized(-closing))

for x1, y1, x2, y2, width in straps:
    half = int(round(width * scale / 2))
    box = pya.Box(min(nm(x1), nm(x2)) - half, min(nm(y1), nm(y2)) - half,
                  max(nm(x1), nm(x2)) + half, max(nm(y1), nm(y2)) + half)
    top.shapes(layer_strap).insert(box & die_box)

if len(marked_boxes) != len(marked):
    fail(f"{len(marked) - len(marked_boxes)} of the {len(marked)} cells to mark are not in the DEF")

if len(macros) != 10:
    fail(f"{len(macros)} SRAM macros in the DEF, not 10")
for unit in ["lanes"] + list(UNIT_COLOURS):
    if cells[unit] == 0:
        fail(f"no cell of {unit} in the DEF")

# View. Later layers are drawn over earlier ones: the units, then the SRAMs and keep-out
# outlined, then the supply straps, dotted so that the cells show through.
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()


def style(layer, fill, frame, dither, width=1):
    info = layout.get_info(layer)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


style(layer_die, "#ffffff", "#404040", 1, 1)
for colour, layer in layers.items():
    style(layer, colour, colour, 0, 0)
style(layer_soft, "#7070c0", "#7070c0", 8, 1)
style(layer_keepout, "#b04040", "#b04040", 5, 2)
style(layer_macro, "#f1f1ec", "#505050", 0, 2)
style(layer_strap, "#c0c0c0", "#c0c0c0", 3, 0)
view.max_hier()

margin = int(die_box.width() * 0.012)
frame = die_box.enlarged(margin, margin)
plan_height = int(round(image_width * frame.height() / frame.width()))
target = frame.to_dtype(layout.dbu)
view.zoom_box(target)
plan = view.get_image_with_options(image_width, plan_height, 0, 2, 0, target, False)


def pixel(point):
    return pya.QPointF((point.x - frame.left) * image_width / frame.width(),
                       (frame.top - point.y) * plan_height / frame.height())


# Labels and legend, painted on the image
legend_height = 34
image = pya.QImage(image_width, plan_height + legend_height, pya.QImage.Format_RGB32)
image.fill(0xffffff)
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
painter.drawImage(0, 0, plan)


def font(size, bold=False):
    chosen = pya.QFont("DejaVu Sans")
    chosen.setPixelSize(size)
    chosen.setBold(bold)
    return chosen


def label(lines, centre, ink="#202020", halo=None):
    metrics = [pya.QFontMetrics(font(size, bold)) for _, size, bold in lines]
    height = sum(metric.height() for metric in metrics)
    y = centre.y - height / 2
    for (text, size, bold), metric in zip(lines, metrics):
        width = metric.horizontalAdvance(text)
        path = pya.QPainterPath()
        path.addText(pya.QPointF(centre.x - width / 2, y + metric.ascent()), font(size, bold), text)
        if halo:
            painter.strokePath(path, pya.QPen(pya.QBrush(pya.QColor(halo)), 3))
        painter.fillPath(path, pya.QBrush(pya.QColor(ink)))
        y += metric.height()


for name, master, box in macros:
    parts = name.split(".")
    words = re.search(r"_(\d+)x(\d+)_", master)
    size = f"{words.group(1)} x {words.group(2)}" if words else master
    owner = ".".join(parts[:-2])
    title = parts[-2] if len(parts) > 2 and parts[-1] == "u_macro" else name
    label([(title, 15, True), (f"{owner}, {size}" if owner else size, 11, False)], pixel(box.center()))
for box in keepout_boxes:
    label([("keep-out", 13, False)], pixel(box.center()))

# Lane names at the middle of their cells
for unit, centres in lanes.items():
    middle = pya.Point(sum(point.x for point in centres) // len(centres), sum(point.y for point in centres) // len(centres))
    label([(unit, 13, True)], pixel(middle), halo="#ffffff")

# Marked cells, a dot each with a ring round them all, since a cell is smaller than a pixel here
MARK_COLOUR = "#d01010"
if marked_boxes:
    painter.setPen(pya.QPen(pya.QBrush(pya.QColor(MARK_COLOUR)), 1))
    painter.setBrush(pya.QBrush(pya.QColor(MARK_COLOUR)))
    for box in marked_boxes:
        painter.drawEllipse(pixel(box.center()), 1.5, 1.5)
    bounds = pya.Box()
    for box in marked_boxes:
        bounds += box
    centre = pixel(bounds.center())
    radius = max(14.0, 0.5 * bounds.width() * image_width / frame.width() + 8)
    painter.setBrush(pya.QBrush())
    painter.setPen(pya.QPen(pya.QBrush(pya.QColor(MARK_COLOUR)), 2))
    painter.drawEllipse(centre, radius, radius)
    label([(f"{marked_label}, {len(marked_boxes)} cells", 13, True)],
          pya.QPointF(centre.x, centre.y - radius - 10), ink=MARK_COLOUR, halo="#ffffff")

# Legend below the die
painter.setPen(pya.QColor("#202020"))
painter.setFont(font(13))
metrics = pya.QFontMetrics(font(13))
legend = [(LANE_SHADES, f"g_lane[0..{len(lanes) - 1}]")] + [([colour], unit) for unit, colour in UNIT_COLOURS.items()]
legend += [([OTHER_COLOUR], "other logic"), (["#f1f1ec"], "SRAM"), (["#b04040"], "keep-out"),
           (["#7070c0"], "soft blockage"),
           (["#d0d0d0"], "TopMetal1 supply")]
if marked_boxes:
    legend.append(([MARK_COLOUR], marked_label))
x = pixel(die_box.p1).x
y = plan_height + legend_height / 2 - 4
for shades, text in legend:
    for step, shade in enumerate(shades):
        painter.fillRect(pya.QRectF(x + step * 14 / len(shades), y - 7, 14 / len(shades), 14), pya.QColor(shade))
    painter.drawRect(pya.QRectF(x, y - 7, 14, 14))
    painter.drawText(pya.QPointF(x + 20, y + metrics.ascent() / 2 - 1), text)
    x += 20 + metrics.horizontalAdvance(text) + 22
size = f"die {die_box.width() / 1000:.0f} x {die_box.height() / 1000:.0f} um"
right = pixel(die_box.p2).x - metrics.horizontalAdvance(size)
if x > right:
    fail("the legend runs into the die size")
painter.drawText(pya.QPointF(right, y + metrics.ascent() / 2 - 1), size)
painter.end()

if not image.save(image_file, "PNG"):
    fail(f"can't write {image_file}")
print(f"layout image: {image_file}, {image.width()} x {image.height()} px, {len(macros)} SRAMs, "
      f"{sum(cells.values())} cells, {named} named after their unit, {len(unit_of) - named} by connection"
      + (f", {len(marked_boxes)} marked" if marked_boxes else ""))
print("layout image: " + ", ".join(f"{unit} {count}" for unit, count in sorted(cells.items())))
