import csv
import re
import sys
from pathlib import Path
from collections import defaultdict

import pya

sys.path.insert(0, str(Path(__file__).resolve().parent) if "__file__" in globals() else "flow")

# names given by -rd
def_file = globals()["def_file"]
png_file = globals()["png_file"]
lef_files = globals()["lef_files"].split()
image_width = int(globals()["image_width"])

table_file = globals()["table_file"]

cell_colour = 0x6E6E6E
spare_colour = 0x3A6EA5
used_colour = 0xEF4444
wire_colour = 0xFACC15
spare_pattern = re.compile(r"^spare_(\d+)_\w+$")


def fail(message):
    print(f"eco4_image: {message}")
    sys.exit(1)


# cell sizes and classes
masters = {}
for path in lef_files:
    master = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"name": words[1], "class": "", "size": (0.0, 0.0)}
                masters[words[1]] = master
            elif master is not None and words[0] == "CLASS":
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif master is not None and words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and master is not None and words[1:] == [master["name"]]:
                master = None

# placed components
component_pattern = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
instances = {}
die = None
microns = None
declared = None
with open(def_file) as design:
    for line in design:
        if declared is None:
            if line.startswith("UNITS DISTANCE MICRONS"):
                microns = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                die = pya.DBox(*[number / microns for number in numbers[:4]])
            elif line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = component_pattern.match(line)
        if match:
            name, master_name, x, y, orient = match.groups()
            instances[name] = (master_name, int(x) / microns, int(y) / microns, orient)
if die is None or declared is None or len(instances) != declared:
    fail(f"read {len(instances)} of {declared} placed components and die {die} in {def_file}")
missing = sorted({placement[0] for placement in instances.values() if placement[0] not in masters})
if missing:
    fail(f"no LEF for {', '.join(missing[:5])}")


def placed_box(placement):
    master_name, x, y, orient = placement
    width, height = masters[master_name]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.DBox(x, y, x + width, y + height)


# logic cells, macros and spares by cluster; fill, decap and tap cells are left out
cells = []
macros = []
clusters = defaultdict(list)
for name, placement in instances.items():
    master_class = masters[placement[0]]["class"]
    match = spare_pattern.match(name)
    if match:
        clusters[int(match.group(1))].append(placement)
    elif master_class.startswith("BLOCK"):
        macros.append(placement)
    elif master_class in ("CORE", "CORE TIEHIGH", "CORE TIELOW"):
        cells.append(placement)
if not clusters:
    fail(f"no spare_<cluster>_<cell> instances in {def_file}")


# the table's clusters and nets, and the new nets' wires
with open(table_file) as handle:
    rows = list(csv.DictReader(handle))
used_clusters = sorted({int(spare_pattern.match(row["instance"]).group(1)) for row in rows
                        if spare_pattern.match(row["instance"])})
new_nets = {row["to_net"] for row in rows if re.match(r"eco\d_", row["to_net"])}
if not used_clusters or not new_nets:
    fail(f"no used spares or new nets in {table_file}")

from spare_splice import nets_section, wiring  # noqa: E402

segments = []
with open(def_file) as design:
    nets = nets_section(design.readlines())
for name in sorted(new_nets):
    if name not in nets:
        fail(f"new net {name} is not in {def_file}")
    for statement in wiring(name, nets[name]):
        if statement[0] == "path":
            x0, y0, x1, y1 = (int(value) / microns for value in statement[2:6])
            segments.append(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y1)], 0.6))
print(f"eco4_image: {len(cells)} logic cells, {len(macros)} macros, {len(clusters)} clusters of which "
      f"{len(used_clusters)} used, {len(segments)} wire segments of {len(new_nets)} new nets")

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco4")
die_layer = layout.layer(100, 0)
cell_layer = layout.layer(1, 0)
macro_layer = layout.layer(101, 0)
spare_layer = layout.layer(2, 0)
used_layer = layout.layer(3, 0)
wire_layer = layout.layer(4, 0)
text_layer = layout.layer(102, 0)

top.shapes(die_layer).insert(die)
for placement in cells:
    top.shapes(cell_layer).insert(placed_box(placement))
for placement in macros:
    top.shapes(macro_layer).insert(placed_box(placement))
for segment in segments:
    top.shapes(wire_layer).insert(segment)

# clusters as squares of fixed size at their centres, the used ones larger and numbered
marker = 2.0
label_size = 4.0
for cluster, members in sorted(clusters.items()):
    bounds = pya.DBox()
    for placement in members:
        bounds += placed_box(placement)
    centre = bounds.center()
    if cluster in used_clusters:
        top.shapes(used_layer).insert(pya.DBox(centre, centre).enlarged(1.5 * marker, 1.5 * marker))
        label = pya.DText(str(cluster), pya.DTrans(centre.to_v() + pya.DVector(2.2 * marker, 0)))
        label.size = label_size
        label.valign = pya.VAlign.VAlignCenter
        top.shapes(text_layer).insert(label)
    else:
        top.shapes(spare_layer).insert(pya.DBox(centre, centre).enlarged(marker, marker))

key = [
    (cell_layer, "logic cells"),
    (spare_layer, f"unused clusters ({len(clusters) - len(used_clusters)})"),
    (used_layer, f"used clusters ({len(used_clusters)})"),
    (wire_layer, f"new nets ({len(new_nets)})"),
]
margin = 4.0
row_height = 7.0
swatch = 4.0
key_size = 4.0
x = die.left - margin + 2.0
y = die.bottom - margin - row_height
for layer, text in key:
    top.shapes(layer).insert(pya.DBox(x, y, x + swatch, y + swatch))
    entry = pya.DText(text, pya.DTrans(pya.DVector(x + swatch + 1.5, y + swatch / 2)))
    entry.size = key_size
    entry.valign = pya.VAlign.VAlignCenter
    top.shapes(text_layer).insert(entry)
    x += swatch + 1.5 + 0.8 * key_size * len(text) + 12.0
view_box = pya.DBox(die.left - margin, y - margin, die.right + margin, die.top + margin)

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#ffffff")
view.clear_layers()


def add_layer(layer_index, fill, frame, width=0):
    info = layout.get_info(layer_index)
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0
    node.width = width
    view.insert_layer(view.end_layers(), node)


add_layer(die_layer, 0x101010, 0x909090, 1)
add_layer(cell_layer, cell_colour, cell_colour)
add_layer(macro_layer, 0x2A2A2A, 0xE0E0E0, 2)
add_layer(spare_layer, spare_colour, spare_colour)
add_layer(wire_layer, wire_colour, wire_colour)
add_layer(used_layer, used_colour, 0xFFFFFF, 1)
add_layer(text_layer, 0xFFFFFF, 0xFFFFFF)
view.max_hier()

image_height = round(image_width * view_box.height() / view_box.width())
view.save_image_with_options(png_file, image_width, image_height, 0, 3, 0, view_box, False)
print(f"eco4_image: wrote {png_file}, {image_width} x {image_height} pixels")
