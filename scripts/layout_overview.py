#!/usr/bin/env python3
import argparse
import hashlib
import os
import struct
import sys
import zlib

try:
    import klayout.db as db
    import klayout.lay as lay
except ImportError:
    sys.exit("layout_overview: the klayout Python module is missing, run this with $PYTHON_EXE")


def fail(message):
    sys.exit(f"layout_overview: {message}")


def statements(path, section):
    inside = False
    words = []
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = line.startswith(section + " ")
                continue
            if line.startswith("END " + section):
                return
            words.extend(line.split())
            if words and words[-1] == ";":
                yield words
                words = []
    fail(f"{path} has no complete {section} section")


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        name = None
        entry = None
        in_properties = False
        seen_pin = False
        with open(path) as stream:
            for line in stream:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    in_properties = True
                elif in_properties:
                    in_properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] in ("MACRO", "SITE") and len(words) == 2 and name is None:
                    name = words[1]
                    entry = {}
                    (masters if words[0] == "MACRO" else sites)[name] = entry
                    seen_pin = False
                elif name is None:
                    continue
                elif words[:2] == ["END", name]:
                    name = None
                elif words[0] in ("PIN", "OBS"):
                    seen_pin = True
                elif words[0] == "SIZE" and not seen_pin:
                    entry["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and not seen_pin:
                    entry["class"] = " ".join(words[1:-1])
    return masters, sites


class Level:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.units = None
        self.die = None
        self.rows = []
        self.components = []
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "DESIGN":
                    self.design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    self.units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    if len(numbers) != 4:
                        fail(f"{path}: only a rectangular DIEAREA is drawn")
                    self.die = db.Box(*numbers)
                elif words[0] == "ROW":
                    self.rows.append(words)
                elif words[0] == "COMPONENTS":
                    break
        if self.design is None or self.units is None or self.die is None:
            fail(f"{path}: DESIGN, UNITS or DIEAREA missing")
        if not self.rows:
            fail(f"{path}: no ROW statements")
        for words in statements(path, "COMPONENTS"):
            self.components.append(self.component(words))

    def component(self, words):
        name, master = words[1], words[2]
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                if words[at + 1] != "(" or words[at + 4] != ")":
                    fail(f"{self.path}: cannot read the placement of {name}")
                return name, master, int(words[at + 2]), int(words[at + 3]), words[at + 5]
        fail(f"{self.path}: {name} is not placed")

    def to_dbu(self, microns):
        return round(microns * self.units)


orientations = {
    "N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
    "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135,
}


def placement(width, height, x, y, orientation):
    if orientation not in orientations:
        fail(f"unknown orientation {orientation}")
    rotation = orientations[orientation]
    corner = (rotation * db.Box(0, 0, width, height)).p1
    return db.Trans(x - corner.x, y - corner.y) * rotation


physical_only = ("CORE SPACER", "CORE WELLTAP", "CORE DECAP", "ENDCAP")


def core_box(level, sites):
    core = db.Box()
    for words in level.rows:
        site = sites.get(words[2])
        if site is None or "size" not in site:
            fail(f"{level.path}: site {words[2]} is in no LEF given")
        x, y = int(words[3]), int(words[4])
        count_x, count_y = int(words[7]), int(words[9])
        step_x = int(words[11]) if len(words) > 11 and words[10] == "STEP" else 0
        step_y = int(words[12]) if len(words) > 12 and words[10] == "STEP" else 0
        width, height = level.to_dbu(site["size"][0]), level.to_dbu(site["size"][1])
        span_x = (count_x - 1) * step_x + width
        span_y = (count_y - 1) * step_y + height
        core += db.Box(x, y, x + span_x, y + span_y)
    return core


def classify(level, masters, macros, cells, transform, counts):
    for name, master, x, y, orientation in level.components:
        lef = masters.get(master)
        if lef is None or "size" not in lef or "class" not in lef:
            fail(f"{level.path}: master {master} of {name} is in no LEF given")
        if lef["class"].startswith(physical_only):
            continue
        width, height = level.to_dbu(lef["size"][0]), level.to_dbu(lef["size"][1])
        box = transform * placement(width, height, x, y, orientation) * db.Box(0, 0, width, height)
        if lef["class"].startswith("BLOCK"):
            macros.append((name, master, box))
        else:
            cells.append(box)
            counts[level.design] = counts.get(level.design, 0) + 1


def density_tiles(cells, die, tile):
    columns = (die.width() + tile - 1) // tile
    rows = (die.height() + tile - 1) // tile
    area = [0] * (columns * rows)
    for box in cells:
        centre = box.center()
        column = min(columns - 1, max(0, (centre.x - die.left) // tile))
        row = min(rows - 1, max(0, (centre.y - die.bottom) // tile))
        area[row * columns + column] += box.area()
    for row in range(rows):
        for column in range(columns):
            share = area[row * columns + column] / (tile * tile)
            if share > 0:
                left = die.left + column * tile
                bottom = die.bottom + row * tile
                yield db.Box(left, bottom, left + tile, bottom + tile), share


def add_png_text(path, entries):
    with open(path, "rb") as stream:
        data = stream.read()
    header_end = 8 + 8 + struct.unpack(">I", data[8:12])[0] + 4
    chunks = b""
    for key, value in entries:
        body = key.encode("latin-1") + b"\0" + value.encode("latin-1")
        crc = zlib.crc32(b"tEXt" + body) & 0xFFFFFFFF
        chunks += struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", crc)
    with open(path, "wb") as stream:
        stream.write(data[:header_end] + chunks + data[header_end:])


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


parser = argparse.ArgumentParser(description="Draw the routed top with its slices, macros and cell density.")
parser.add_argument("--top-def", required=True)
parser.add_argument("--slice-def", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--width", type=int, default=800)
parser.add_argument("--tile", type=float, default=1.62, help="density tile edge in um")
options = parser.parse_args()

for path in [options.top_def, options.slice_def] + options.lef:
    if not os.path.isfile(path):
        fail(f"input {path} is missing")
if not os.path.isdir(os.path.dirname(os.path.abspath(options.output))):
    fail(f"no folder for {options.output}")

masters, sites = read_lefs(options.lef)
top = Level(options.top_def)
part = Level(options.slice_def)
if top.units != part.units:
    fail("the two DEF files use different units")

part_lef = masters.get(part.design)
if part_lef is None or "size" not in part_lef:
    fail(f"{part.design} is in no LEF given")
part_size = (top.to_dbu(part_lef["size"][0]), top.to_dbu(part_lef["size"][1]))
if part.die != db.Box(0, 0, *part_size):
    fail(f"{options.slice_def} die {part.die} does not match its LEF size {part_size}")

# top level
top_macros = []
top_cells = []
counts = {}
classify(top, masters, top_macros, top_cells, db.Trans(), counts)
instances = [(name, box) for name, master, box in top_macros if master == part.design]
top_macros = [(name, master, box) for name, master, box in top_macros if master != part.design]
if not instances:
    fail(f"{options.top_def} places no {part.design}")

# slices
part_macros = []
part_cells = []
for name, master, x, y, orientation in top.components:
    if master == part.design:
        transform = placement(part_size[0], part_size[1], x, y, orientation)
        macros = []
        cells = []
        classify(part, masters, macros, cells, transform, counts)
        outline = transform * part.die
        if not all(box.inside(outline) for box in cells + [box for _, _, box in macros]):
            fail(f"{part.design} cells fall outside {name}")
        part_macros += macros
        part_cells += cells
if not part_cells or not top_cells:
    fail("no standard cells found on one of the levels")

# drawing
dbu = 1.0 / top.units
layout = db.Layout()
layout.dbu = dbu
cell = layout.create_cell(top.design)
colours = {}


def layer(name, fill, frame=None, width=1, dither=0):
    index = layout.layer(len(colours) + 1, 0, name)
    colours[index] = (fill, frame if frame is not None else fill, width, dither)
    return index


background = layer("slice", 0xe8eef6, 0x2f5f98, 2)
part_shades = [layer(f"slice cells {level}", colour) for level, colour in
               enumerate([0xc7e9c0, 0x74c476, 0x31a354, 0x006d2c])]
top_shades = [layer(f"top cells {level}", colour) for level, colour in
              enumerate([0xfdd0a2, 0xfd8d3c, 0xe6550d, 0xa63603])]
part_macro_layer = layer("slice macros", 0x4f81bd, 0x1f3f6f)
top_macro_layer = layer("top macros", 0x8e6cc0, 0x4a2a80)
core_layer = layer("core", 0xffffff, 0x909090, 1, 1)
die_layer = layer("die", 0xffffff, 0x303030, 2, 1)
backing_layer = layer("label backing", 0xffffff)
text_layer = layer("labels", 0xffffff)
macro_text_layer = layer("macro labels", 0x8e6cc0)

tile = top.to_dbu(options.tile)
for shades, cells in ((part_shades, part_cells), (top_shades, top_cells)):
    for box, share in density_tiles(cells, top.die, tile):
        cell.shapes(shades[min(3, int(share * 4))]).insert(box)

for name, box in instances:
    cell.shapes(background).insert(box)
for name, master, box in part_macros:
    cell.shapes(part_macro_layer).insert(box)
for name, master, box in top_macros:
    cell.shapes(top_macro_layer).insert(box)
cell.shapes(core_layer).insert(core_box(top, sites))
cell.shapes(die_layer).insert(top.die)

# labels
scale = top.die.width() / options.width


def text_width(text, pixels):
    return round(len(text) * 0.9 * pixels * scale)


def label(text, x, y, pixels, target=text_layer, align="centre", rotation=db.Trans.R0, backing=True):
    mark = db.Text(text, db.Trans(rotation, x, y))
    mark.size = round(pixels * scale)
    mark.halign = {"centre": db.Text.HAlignCenter, "left": db.Text.HAlignLeft, "right": db.Text.HAlignRight}[align]
    mark.valign = db.Text.VAlignCenter
    cell.shapes(target).insert(mark)
    if backing:
        width = text_width(text, pixels) + round(6 * scale)
        left = {"centre": -width // 2, "left": -round(3 * scale), "right": round(3 * scale) - width}[align]
        # the stroke font draws the underscore well below the baseline
        box = db.Box(left, -round(1.15 * pixels * scale), left + width, round(0.65 * pixels * scale))
        cell.shapes(backing_layer).insert(db.Trans(rotation, x, y) * box)


for name, box in instances:
    label(name, box.center().x, box.top - round(14 * scale), 13)
for name, master, box in top_macros:
    if master == "fakeram7_2048x39":
        label("peer table", box.center().x, box.center().y, 13, macro_text_layer, rotation=db.Trans.R90, backing=False)
bypass = db.Box()
for name, master, box in top_macros:
    if master == "fakeregfile_32x46":
        bypass += box
if not bypass.empty():
    label("bypass", bypass.right + round(8 * scale), bypass.center().y, 13, align="left")

# legend
legend_top = top.die.bottom - round(12 * scale)
swatch = round(11 * scale)
entries = [
    ("slice", background),
    ("slice macro", part_macro_layer),
    ("slice cells", part_shades[2]),
    ("top macro", top_macro_layer),
    ("top cells", top_shades[2]),
]
x = top.die.left
for text, index in entries:
    cell.shapes(index).insert(db.Box(x, legend_top - swatch, x + swatch, legend_top))
    x += swatch + round(5 * scale)
    label(text, x, legend_top - swatch // 2, 11, align="left", backing=False)
    x += text_width(text, 11) + round(14 * scale)
size = f"{top.die.width() * dbu:.1f} x {top.die.height() * dbu:.1f} um"
label(size, top.die.right - round(12 * scale), legend_top - swatch // 2, 11, align="right", backing=False)

# rendering
frame = db.Box(top.die.left - round(6 * scale), legend_top - round(24 * scale),
               top.die.right + round(6 * scale), top.die.top + round(6 * scale))
height = round(frame.height() * options.width / frame.width())
frame = db.Box(frame.left, frame.top - round(height * frame.width() / options.width), frame.right, frame.top)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("drawing-workers", "1")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
# Texts take this colour, and the layer frame colour only paints a dot at the text origin.
# The label layers get the colour of what lies behind them to hide that dot.
view.set_config("text-color", "#101010")
view.set_config("apply-text-trans", "true")
view.show_layout(layout, False)
view.clear_layers()
for index, (fill, frame_colour, width, dither) in colours.items():
    info = layout.get_info(index)
    properties = lay.LayerProperties()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = fill
    properties.frame_color = frame_colour
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.save_image_with_options(options.output, options.width, height, 0, 1, 0, frame.to_dtype(dbu), False)

add_png_text(options.output, [
    ("Software", "scripts/layout_overview.py"),
    ("Source", f"{options.top_def} sha256 {sha256(options.top_def)}, "
               f"{options.slice_def} sha256 {sha256(options.slice_def)}"),
])

print(f"{options.output}: {options.width} x {height} px, {os.path.getsize(options.output)} bytes")
for design, count in counts.items():
    print(f"{design}: {count} standard cells drawn")
print(f"{len(instances)} {part.design} instances, {len(part_macros)} slice macros, {len(top_macros)} top macros")
