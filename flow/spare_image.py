import re
import sys
from collections import defaultdict

import pya

# names given by -rd
def_file = globals()["def_file"]
png_file = globals()["png_file"]
lef_files = globals()["lef_files"].split()
image_width = int(globals()["image_width"])

cell_colour = 0xB4B4B4
gate_colour = 0x22D3EE
flop_colour = 0xEF4444
spare_pattern = re.compile(r"^spare_(\d+)_\w+$")


def fail(message):
    print(f"spare_image: {message}")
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

flops = [placement for members in clusters.values() for placement in members if placement[0].startswith("SDF")]
gates = sum(len(members) for members in clusters.values()) - len(flops)
print(f"spare_image: {len(cells)} logic cells, {len(macros)} macros")
print(f"spare_image: {len(clusters)} clusters, {len(flops)} spare flip-flops, {gates} spare gates and ties")

# picture
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("spares")
die_layer = layout.layer(100, 0)
cell_layer = layout.layer(1, 0)
macro_layer = layout.layer(101, 0)
gate_layer = layout.layer(2, 0)
flop_layer = layout.layer(3, 0)
text_layer = layout.layer(102, 0)

top.shapes(die_layer).insert(die)
for placement in cells:
    top.shapes(cell_layer).insert(placed_box(placement))
for placement in macros:
    top.shapes(macro_layer).insert(placed_box(placement))

# A cluster spans about 2 x 1 um, a few pixels at 800 px, so each one is drawn as a square of fixed
# size at its centre with its flip-flops as a bar across it.
marker = 2.6
centres = {}
for cluster, members in sorted(clusters.items()):
    bounds = pya.DBox()
    for placement in members:
        bounds += placed_box(placement)
    centres[cluster] = bounds.center()
markers = [pya.DBox(centre, centre).enlarged(marker, marker) for centre in centres.values()]
for box in markers:
    top.shapes(gate_layer).insert(box)
    top.shapes(flop_layer).insert(box.enlarged(0, -marker * 2 / 3))

# cluster numbers beside their markers, on the first free side of right, left, above and below
label_size = 3.5
gap = marker + 0.8
labels = []
for cluster, centre in sorted(centres.items()):
    width = 0.9 * label_size * len(str(cluster))
    height = label_size
    sides = [
        (pya.DVector(gap, 0), pya.DBox(0, -height / 2, width, height / 2), pya.HAlign.HAlignLeft, pya.VAlign.VAlignCenter),
        (pya.DVector(-gap, 0), pya.DBox(-width, -height / 2, 0, height / 2), pya.HAlign.HAlignRight, pya.VAlign.VAlignCenter),
        (pya.DVector(0, gap), pya.DBox(-width / 2, 0, width / 2, height), pya.HAlign.HAlignCenter, pya.VAlign.VAlignBottom),
        (pya.DVector(0, -gap), pya.DBox(-width / 2, -height, width / 2, 0), pya.HAlign.HAlignCenter, pya.VAlign.VAlignTop),
    ]
    free = [side for side in sides if not any(side[1].moved(centre.to_v() + side[0]).overlaps(box) for box in markers + labels)]
    offset, box, halign, valign = (free or sides)[0]
    anchor = centre.to_v() + offset
    labels.append(box.moved(anchor))
    label = pya.DText(str(cluster), pya.DTrans(anchor))
    label.size = label_size
    label.halign = halign
    label.valign = valign
    top.shapes(text_layer).insert(label)

# colour key under the die
key = [
    (cell_layer, f"logic cells ({len(cells):,})"),
    (gate_layer, f"spare gates and ties ({gates})"),
    (flop_layer, f"spare flip-flops ({len(flops)})"),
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
add_layer(gate_layer, gate_colour, 0x000000, 1)
add_layer(flop_layer, flop_colour, flop_colour)
add_layer(text_layer, 0xFFFFFF, 0xFFFFFF)
view.max_hier()

image_height = round(image_width * view_box.height() / view_box.width())
view.save_image_with_options(png_file, image_width, image_height, 0, 3, 0, view_box, False)
print(f"spare_image: wrote {png_file}, {image_width} x {image_height} pixels")
