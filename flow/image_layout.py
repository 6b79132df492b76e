# Run as: QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/image_layout.py -rd def_file=DEF
#   -rd image_file=PNG [-rd width=PIXELS] [-rd threads=N] [-rd marked_list="FILE ..."]
# with TECH_LEF, SC_LEF and ADDITIONAL_LEFS in the environment
import os
import re
import sys

import pya


def fail(message):
    # klayout ends with status 0 on sys.exit with a message, so it is printed here
    print(f"image_layout: {message}", file=sys.stderr)
    sys.exit(1)


width = int(globals().get("width", 2000))
threads = int(globals().get("threads", 2))
lefs = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["ADDITIONAL_LEFS"].split()

# marked instances, the first word of each line of one or more lists; a spare list's line with
# "used" in its fifth word marks a spare in use, and "R.N:" in its role the release that last used it
marked_lists = globals().get("marked_list", "").split()
marked = {}
in_use = set()
release_of = {}
for path in marked_lists:
    if not os.path.isfile(path):
        fail(f"no list {path}")
    with open(path) as handle:
        lines = [words for words in map(str.split, handle) if words and not words[0].startswith("#")]
    if not lines:
        fail(f"no instance in {path}")
    marked.update(dict.fromkeys(words[0] for words in lines))
    in_use.update(words[0] for words in lines if len(words) > 4 and words[4] == "used")
    for words in lines:
        releases = re.findall(r"\b(\d+\.\d+):", " ".join(words[5:])) if len(words) > 4 and words[4] == "used" else []
        if releases:
            release_of[words[0]] = releases[-1]
marked = list(marked)

# macro classes and supply pins from the LEF files
classes = {}
supply_pins = set()
for path in lefs:
    macro = pin = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"]:
                macro, pin = words[1], None
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:1] == ["CLASS"] and macro and macro not in classes:
                classes[macro] = " ".join(words[1:])
            elif words[:1] == ["USE"] and pin and words[1] in ("POWER", "GROUND"):
                supply_pins.add((macro, pin))

# layout
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = lefs
# LEF views alone, since with their FOREIGN names the cells would stay empty, waiting for a GDS
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.special_routing_suffix = ".SPECIAL"
config.special_routing_datatype = 100
config.via_geometry_suffix = ".VIA"
config.via_geometry_datatype = 200
config.instance_property_name = "name"
config.pin_property_name = "pin"

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
dbu = layout.dbu
layers = {layout.get_info(index).name: index for index in layout.layer_indexes()}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(pya.LayerInfo(1000 + len(layers), 0, name))
    return layers[name]


die = top.bbox_per_layer(layers["OUTLINE"]).to_dtype(dbu)
top.move(layers["OUTLINE"], layer("DIE"))
scale = width / die.width()
height = int(round(die.height() * scale))

# fill cells hidden, macros apart from the cells
pin_layers = [index for name, index in layers.items() if name.endswith(".PIN")]
for cell in layout.each_cell():
    kind = classes.get(cell.name, "")
    if kind.startswith("CORE SPACER"):
        cell.clear()
    elif kind.startswith("BLOCK"):
        cell.move(layers["OUTLINE"], layer("MACRO"))

        # Macro pins are drawn a pixel wider on each side, since they are below a pixel. Their
        # supply pins are left out, as they are straps across the whole macro.
        pins = pya.Region()
        for index in pin_layers:
            for shape in cell.shapes(index).each():
                if (cell.name, shape.property("pin")) not in supply_pins:
                    pins.insert(shape.polygon)
        cell.shapes(layer("PIN_MARK")).insert(pins.sized(int(1 / scale / dbu)))

block_pins = [shape.bbox() for index in pin_layers for shape in top.shapes(index).each()]

# instances by name, with DEF escapes removed so that a list may give names either way; the vias
# are instances too, without a name
instances = {}
macros = []
for instance in top.each_inst():
    name = instance.property("name")
    if name is None:
        continue
    instances[name.replace("\\", "")] = instance
    if classes.get(instance.cell.name, "").startswith("BLOCK"):
        macros.append(name)

missing = [name for name in marked if name.replace("\\", "") not in instances]
if missing:
    fail(f"{len(missing)} of {len(marked)} listed instances are not in {def_file}: {' '.join(missing[:10])}")

# layout picture, dimmed where cells are marked
view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("drawing-workers", str(threads))
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()

colours = {
    "OUTLINE": (0x3c4250, 0x9098b0, 0),
    "MACRO": (0x1c2430, 0x8898a8, 0),
    "Metal2": (0xff5858, None, 0),
    "Metal3": (0x58a8ff, None, 0),
    "Metal4": (0x58ff78, None, 0),
    "Metal5": (0xffc848, None, 0),
    "PIN_MARK": (0xffff60, None, 0),
    "DIE": (0x000000, 0x909090, 1),
}
if marked:
    colours = {
        "OUTLINE": (0x282828, 0x282828, 0),
        "MACRO": (0x141414, 0x505050, 0),
        "Metal2": (0x484848, None, 0),
        "Metal3": (0x444444, None, 0),
        "Metal4": (0x404040, None, 0),
        "Metal5": (0x3c3c3c, None, 0),
        "PIN_MARK": (0x707070, None, 0),
        "DIE": (0x000000, 0x707070, 1),
    }
for name, (fill, frame, dither) in colours.items():
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(layer(name))
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = fill
    properties.frame_color = fill if frame is None else frame
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)

# Three samples a pixel, each drawn as a screen pixel, let a wire of a fifth of a pixel show as
# a faint line, where a full pixel each would bury the cells below.
layout_image = view.get_image_with_options(width, height, 0, 3, 1, die, False)
legend_height = 90 if marked else 0
image = pya.QImage(width, height + legend_height, pya.QImage.Format_RGB32)
image.fill(pya.QColor(0, 0, 0))
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.drawImage(0, 0, layout_image)


def pixels(box):
    box = box.to_dtype(dbu)
    return pya.QRectF((box.left - die.left) * scale, (die.top - box.top) * scale,
                      box.width() * scale, box.height() * scale)


def pen(colour, width=3):
    result = pya.QPen(colour)
    result.setWidth(width)
    return result


def font(size):
    result = pya.QFont("DejaVu Sans")
    result.setPixelSize(size)
    return result


# macro names, on the wrapper where every macro has the same leaf name (u_macro)
leaves = {name.split(".")[-1] for name in macros}
labels = {}
for name in macros:
    parts = name.split(".")
    labels[name] = parts[-2] if len(leaves) < len(macros) and len(parts) > 1 else parts[-1]
if len(set(labels.values())) < len(macros):
    labels = {name: name for name in macros}

for name in macros:
    rectangle = pixels(instances[name.replace("\\", "")].bbox())
    size = int(min(26, 0.5 * rectangle.height))
    while size > 8 and pya.QFontMetrics(font(size)).horizontalAdvance(labels[name]) > 0.9 * rectangle.width:
        size -= 1
    painter.setFont(font(size))
    metrics = pya.QFontMetrics(font(size))
    box = pya.QRectF(0, 0, metrics.horizontalAdvance(labels[name]) + size, 1.4 * size)
    box.moveCenter(rectangle.center())
    painter.fillRect(box, pya.QColor(0, 0, 0, 170))
    painter.setPen(pya.QColor(0xb0, 0xb0, 0xb0) if marked else pya.QColor(0xff, 0xff, 0xff))
    painter.drawText(box, int(pya.Qt.AlignCenter), labels[name])

# block pins, inside the die edge
painter.setPen(pya.QPen(pya.Qt.NoPen))
for box in block_pins:
    centre = pixels(box).center()
    x = min(max(centre.x, 3), width - 3)
    y = min(max(centre.y, 3), height - 3)
    painter.fillRect(pya.QRectF(x - 3, y - 3, 6, 6), pya.QColor(0x70, 0x70, 0x70) if marked else pya.QColor(0xff, 0xff, 0x60))

# marked cells: spare cells (spare_<row>_<col>_<cell>) by group, the others one by one
eco_colour = pya.QColor(0xff, 0x3c, 0xf0)
release_colours = [pya.QColor(0xff, 0xa0, 0x20), pya.QColor(0x60, 0xff, 0x60), pya.QColor(0xff, 0x3c, 0xf0),
                   pya.QColor(0xff, 0xff, 0x40)]
release_names = sorted(set(release_of.values()), key=lambda name: [int(part) for part in name.split(".")])
if len(release_names) > len(release_colours):
    fail(f"{len(release_names)} releases to colour, {len(release_colours)} colours")
colour_of_release = dict(zip(release_names, release_colours[-len(release_names):] if release_names else []))
spare_colour = pya.QColor(0x28, 0xe8, 0xff)
groups = {}
eco = []
for name in marked:
    leaf = name.replace("\\", "").split(".")[-1]
    parts = leaf.split("_")
    if leaf.startswith("spare_") and len(parts) >= 4 and name not in in_use:
        groups.setdefault("_".join(parts[:3]), []).append(name)
    else:
        eco.append(name)


def cell_rectangle(name):
    rectangle = pixels(instances[name.replace("\\", "")].bbox())
    centre = rectangle.center()
    rectangle.setWidth(max(rectangle.width, 4))
    rectangle.setHeight(max(rectangle.height, 4))
    rectangle.moveCenter(centre)
    return rectangle


painter.setFont(font(14))
group_metrics = pya.QFontMetrics(font(14))
for group, members in groups.items():
    rectangles = [cell_rectangle(name) for name in members]
    outline = rectangles[0]
    for rectangle in rectangles[1:]:
        outline = outline.united(rectangle)
    for rectangle in rectangles:
        painter.fillRect(rectangle, spare_colour)
    outline = outline.adjusted(-6, -6, 6, 6)
    painter.setPen(pen(spare_colour))
    painter.setBrush(pya.QBrush())
    painter.drawRect(outline)
    label = pya.QRectF(outline.right + 3, max(outline.bottom - 16, 0), group_metrics.horizontalAdvance(group) + 4, 17)
    if label.right > width:
        label.moveRight(outline.left - 3)
    painter.fillRect(label, pya.QColor(0, 0, 0, 170))
    painter.drawText(label, int(pya.Qt.AlignCenter), group)

for name in eco:
    colour = colour_of_release.get(release_of.get(name), eco_colour)
    rectangle = cell_rectangle(name)
    painter.fillRect(rectangle, colour)
    painter.setPen(pen(colour, 2))
    painter.setBrush(pya.QBrush())
    painter.drawEllipse(rectangle.center(), 9, 9)

# legend below the die
if marked:
    middle = height + legend_height / 2
    spare_cells = sum(len(members) for members in groups.values())
    painter.setFont(font(22))
    metrics = pya.QFontMetrics(font(22))
    x = 30
    changed = f"spare cells in use: {len(eco)}" if in_use else f"cells added by the ECO: {len(eco)}"
    entries = [(eco_colour, changed)]
    if colour_of_release:
        counts = {release: sum(1 for name in eco if release_of.get(name) == release) for release in release_names}
        entries = [(colour_of_release[release], f"spares last used by {release}: {counts[release]}") for release in release_names]
    entries.append((spare_colour, f"spare groups: {len(groups)}, with {spare_cells} {'unused ' if in_use else ''}cells"))
    for colour, text in entries:
        painter.setPen(pen(colour))
        painter.setBrush(pya.QBrush())
        if colour != spare_colour:
            painter.setPen(pen(colour, 2))
            painter.drawEllipse(pya.QPointF(x + 10, middle), 9, 9)
        else:
            painter.drawRect(pya.QRectF(x, middle - 10, 20, 20))
        painter.setPen(pya.QColor(0xff, 0xff, 0xff))
        painter.drawText(pya.QPointF(x + 34, middle + 8), text)
        x += 34 + metrics.horizontalAdvance(text) + 60
    painter.setPen(pya.QColor(0xa0, 0xa0, 0xa0))
    painter.setFont(font(18))
    painter.drawText(pya.QRectF(x, middle - 15, width - x - 20, 30), int(pya.Qt.AlignRight | pya.Qt.AlignVCenter),
                     f"{top.name}, {' '.join(os.path.basename(path) for path in marked_lists)}")

painter.end()
if not image.save(image_file, "PNG"):
    fail(f"could not write {image_file}")
summary = f"image_layout: {image_file}, {image.width()} x {image.height()} pixels, {len(macros)} macros named"
if marked:
    summary += f", {len(eco)} cells and {len(groups)} spare groups marked"
print(summary)
