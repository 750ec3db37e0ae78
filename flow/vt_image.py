import re
import sys
from collections import Counter

import pya

# names given by -rd
def_file = globals()["def_file"]
start_def = globals()["start_def"]
png_file = globals()["png_file"]
lef_files = globals()["lef_files"].split()
image_width = int(globals()["image_width"])

# classes drawn, in this order, with their colours and key labels
classes = [
    ("rvt", 0x4B5563, "RVT at the start"),
    ("to_rvt", 0x22C55E, "swapped to RVT"),
    ("to_lvt", 0x67E8F9, "SLVT swapped to LVT"),
    ("lvt", 0xF97316, "LVT kept"),
    ("slvt", 0xEF4444, "SLVT kept"),
]
flavour_of_suffix = {"R": "rvt", "L": "lvt", "SL": "slvt"}


def fail(message):
    print(f"vt_image: {message}")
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

component_pattern = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")


def read_components(path):
    """The die in microns and every placed component: name -> (master, x, y, orientation)."""
    components = {}
    die = None
    microns = None
    declared = None
    inside = False
    with open(path) as design:
        for line in design:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    microns = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                    die = pya.DBox(*[number / microns for number in numbers[:4]])
                elif line.startswith("COMPONENTS"):
                    inside = True
                    declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = component_pattern.match(line)
            if match:
                name, master_name, x, y, orient = match.groups()
                components[name] = (master_name, int(x) / microns, int(y) / microns, orient)
    if die is None or declared is None or len(components) != declared:
        fail(f"read {len(components)} of {declared} placed components and die {die} in {path}")
    return die, components


die, instances = read_components(def_file)
_, start_instances = read_components(start_def)
if set(instances) != set(start_instances):
    fail(f"{def_file} and {start_def} hold different instances")
missing = sorted({placement[0] for placement in instances.values() if placement[0] not in masters})
if missing:
    fail(f"no LEF for {', '.join(missing[:5])}")


def flavour(master_name):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", master_name)
    return flavour_of_suffix[match.group(1)] if match else None


def placed_box(placement):
    master_name, x, y, orient = placement
    width, height = masters[master_name]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.DBox(x, y, x + width, y + height)


# logic cells by class; fill, decap and tap cells are left out
class_of = {}
macros = []
for name, placement in instances.items():
    master_class = masters[placement[0]]["class"]
    if master_class.startswith("BLOCK"):
        macros.append(placement)
        continue
    if master_class not in ("CORE", "CORE TIEHIGH", "CORE TIELOW"):
        continue
    now = flavour(placement[0])
    before = flavour(start_instances[name][0])
    if now is None or before is None:
        fail(f"{name}: no flavour in {placement[0]} or {start_instances[name][0]}")
    if start_instances[name][1:] != placement[1:]:
        fail(f"{name} stands elsewhere in {start_def}")
    if now == before:
        class_of[name] = now
    elif now == "rvt":
        class_of[name] = "to_rvt"
    elif now == "lvt" and before == "slvt":
        class_of[name] = "to_lvt"
    else:
        fail(f"{name} went from {before} to {now}")

counts = Counter(class_of.values())
print(f"vt_image: {len(class_of)} logic cells, {len(macros)} macros")
for key, _, label in classes:
    print(f"vt_image: {label:20} {counts[key]:6}")

# picture
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("flavours")
class_layers = {key: layout.layer(index + 1, 0) for index, (key, _, _) in enumerate(classes)}
die_layer = layout.layer(100, 0)
macro_layer = layout.layer(101, 0)
text_layer = layout.layer(102, 0)

top.shapes(die_layer).insert(die)
for name, key in class_of.items():
    top.shapes(class_layers[key]).insert(placed_box(instances[name]))
for placement in macros:
    top.shapes(macro_layer).insert(placed_box(placement))

# colour key under the die, with each class's count
margin = 4.0
columns = 3
column_width = (die.width() + 2 * margin) / columns
row_height = 7.0
swatch = 4.0
key_top = die.bottom - margin
for index, (key, _, label) in enumerate(classes):
    row, column = divmod(index, columns)
    x = die.left - margin + column * column_width + 2.0
    y = key_top - (row + 1) * row_height
    top.shapes(class_layers[key]).insert(pya.DBox(x, y, x + swatch, y + swatch))
    text = pya.DText(f"{label} ({counts[key]:,})", pya.DTrans(pya.DVector(x + swatch + 1.5, y + swatch / 2)))
    text.size = 4.0
    text.valign = pya.VAlign.VAlignCenter
    top.shapes(text_layer).insert(text)
rows = (len(classes) + columns - 1) // columns
view_box = pya.DBox(die.left - margin, key_top - rows * row_height - margin, die.right + margin, die.top + margin)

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
for key, colour, _ in classes:
    add_layer(class_layers[key], colour, colour)
add_layer(macro_layer, 0x2A2A2A, 0xE0E0E0, 2)
add_layer(text_layer, 0xFFFFFF, 0xFFFFFF)
view.max_hier()

image_height = round(image_width * view_box.height() / view_box.width())
view.save_image_with_options(png_file, image_width, image_height, 0, 3, 0, view_box, False)
print(f"vt_image: wrote {png_file}, {image_width} x {image_height} pixels")
