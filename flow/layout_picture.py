import re
import sys
from collections import Counter

import klayout.db as db
import klayout.lay as lay

PLATFORM = "/opt/orfs/flow/platforms/asap7"
LEF_FILES = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "fakeram_256x64.lef", "fakeram7_64x256.lef", "fakeram7_64x28.lef"]
UNIT_COLOURS = {
    "u_ingress": 0x1f77b4,
    "u_walker": 0xff7f0e,
    "u_template": 0x2ca02c,
    "u_aligner": 0xd62728,
    "u_payload": 0x9467bd,
    "u_segmenter": 0x8c564b,
    "u_merger": 0xe377c2,
    "u_egress": 0x17becf,
    "u_regs": 0xbcbd22,
}
GREY = 0xc4c4c4
INK = 0x202020

def_file, png_file = sys.argv[1], sys.argv[2]

# cell sizes
sizes = {}
for name in LEF_FILES:
    text = open(f"{PLATFORM}/lef/{name}").read()
    for master, width, height in re.findall(r"^MACRO (\S+)\n(?:.*\n)*?\s*SIZE (\S+) BY (\S+) ;", text, re.M):
        sizes[master] = (float(width), float(height))

# components, pins and connections from the DEF
components = {}
pins = []
nets = []
section = None
expected = 0
for line in open(def_file):
    if not line.startswith(" "):
        words = line.split()
        if line.startswith("DIEAREA"):
            die = db.DBox(*[int(word) / 1000 for word in words[2:4] + words[6:8]])
        elif words and words[0] in ("COMPONENTS", "PINS", "NETS"):
            section = words[0]
            if section == "COMPONENTS":
                expected = int(words[1])
        else:
            section = None
        continue

    if section == "COMPONENTS":
        match = re.match(r"\s+- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if match:
            name, master, x, y, orient = match.groups()
            components[name] = (master, int(x) / 1000, int(y) / 1000, orient)
    elif section == "PINS":
        if line.lstrip().startswith("- "):
            pin = {"special": "+ SPECIAL" in line}
            pins.append(pin)
        match = re.search(r"LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match and "box" not in pin:
            pin["box"] = db.DBox(*[int(value) / 1000 for value in match.groups()])
        match = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if match:
            pin["at"] = db.DVector(int(match.group(1)) / 1000, int(match.group(2)) / 1000)
    elif section == "NETS":
        if line.lstrip().startswith("- "):
            nets.append([])
            connecting = True
        if connecting:
            head = line.split("+")[0]
            nets[-1] += [instance for instance in re.findall(r"\( (\S+) \S+ \)", head) if instance != "PIN"]
            connecting = "+" not in line

if len(components) != expected or not pins or not nets:
    sys.exit(f"layout_picture: read {len(components)} of {expected} components, {len(pins)} pins, {len(nets)} nets")

# unit of every cell
unit_of = {}
for name in components:
    match = re.match(r"(u_[a-z]+)\.", name)
    if match and match.group(1) in UNIT_COLOURS:
        unit_of[name] = match.group(1)

# Synthesis flattens the block, so only registers, clock gates and macros keep their unit in the name. Unnamed
# logic (and gates that timing repair remapped) takes the unit most of its neighbours have, round by round,
# over nets of up to 64 pins, so clock, reset and scan enable nets cast no vote.
logic = {name for name in components if re.fullmatch(r"_\d+_|remap\d+", name)}
neighbours = {name: [] for name in logic}
for net in nets:
    if len(net) <= 64:
        for name in net:
            if name in neighbours:
                neighbours[name] += [other for other in net if other != name]
rounds = 0
while True:
    votes = {}
    for name in logic - unit_of.keys():
        tally = Counter(unit_of[other] for other in neighbours[name] if other in unit_of)
        if tally:
            votes[name] = tally.most_common(1)[0][0]
    if not votes:
        break
    unit_of.update(votes)
    rounds += 1

# boxes by unit
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tx_gso")
layers = {unit: layout.layer(index + 1, 0) for index, unit in enumerate(UNIT_COLOURS)}
layers["grey"] = layout.layer(20, 0)
layers["macro"] = layout.layer(30, 0)
layers["die"] = layout.layer(40, 0)
layers["pin"] = layout.layer(50, 0)
layers["text"] = layout.layer(60, 0)

counts = Counter()
macros = 0
for name, (master, x, y, orient) in components.items():
    if master.startswith(("FILLER", "TAPCELL")):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.DBox(x, y, x + width, y + height)
    if master.startswith("fakeram"):
        top.shapes(layers["macro"]).insert(box)
        macros += 1
        label = re.sub(r"\\", "", name).split(".")
        label = label[2][-1].upper() + label[1][-2] if label[0] == "u_payload" else label[1][2:]
        text = db.DText(label, db.DTrans(box.center()))
        text.size = 3.0
        text.halign, text.valign = db.HAlign.HAlignCenter, db.VAlign.VAlignCenter
        top.shapes(layers["text"]).insert(text)
        continue
    unit = unit_of.get(name, "grey")
    top.shapes(layers[unit]).insert(box)
    counts[unit] += 1

# die outline, and a mark outside the die edge for every signal pin
top.shapes(layers["die"]).insert(die)
for pin in pins:
    if pin["special"]:
        continue
    box = pin["box"].moved(pin["at"])
    centre = box.center()
    if centre.x <= die.left + 1:
        mark = db.DBox(die.left - 2.5, centre.y - 0.15, die.left, centre.y + 0.15)
    elif centre.x >= die.right - 1:
        mark = db.DBox(die.right, centre.y - 0.15, die.right + 2.5, centre.y + 0.15)
    elif centre.y <= die.bottom + 1:
        mark = db.DBox(centre.x - 0.15, die.bottom - 2.5, centre.x + 0.15, die.bottom)
    else:
        mark = db.DBox(centre.x - 0.15, die.top, centre.x + 0.15, die.top + 2.5)
    top.shapes(layers["pin"]).insert(mark)

# legend below the die, in two rows
legend = list(UNIT_COLOURS) + ["grey"]
names = dict(zip(legend, [unit[2:] for unit in UNIT_COLOURS] + ["buffers"]))
step = die.width() / 5
for index, unit in enumerate(legend):
    x = die.left + (index % 5) * step
    y = die.bottom - 10 - (index // 5) * 8
    top.shapes(layers[unit]).insert(db.DBox(x, y - 2.5, x + 5, y + 2.5))
    text = db.DText(names[unit], db.DTrans(db.DVector(x + 7, y)))
    text.size = 4.5
    text.valign = db.VAlign.VAlignCenter
    top.shapes(layers["text"]).insert(text)

# drawing
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("drawing-workers", "2")
view.show_layout(layout, False)
view.max_hier()
colours = {layers[unit]: UNIT_COLOURS.get(unit, GREY) for unit in legend}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    layer = layout.layer(properties.source_layer, 0)
    if layer in colours:
        properties.fill_color = properties.frame_color = colours[layer]
        properties.dither_pattern = 0
    else:
        properties.fill_color = properties.frame_color = properties.text_color = INK
        properties.dither_pattern = 0 if layer == layers["pin"] else 1
        properties.width = {layers["macro"]: 2, layers["text"]: 0}.get(layer, 1)
    view.set_layer_properties(iterator, properties)
    iterator.next()

area = db.DBox(die.left - 4, die.bottom - 22, die.right + 4, die.top + 4)
width = 1000
view.save_image_with_options(png_file, width, round(width * area.height() / area.width()), 0, 1, 0, area, False)
print(f"layout_picture: {macros} macros, {sum(counts.values())} cells, {counts['grey']} grey")
print(f"layout_picture: {len(logic)} unnamed logic cells, {len(logic - unit_of.keys())} without a unit after {rounds} rounds")
for unit in legend:
    print(f"layout_picture: {unit} #{colours[layers[unit]]:06x} {counts[unit]} cells")
