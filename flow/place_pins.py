import sys

import layout_db

base = layout_db.env("BASE")
block = layout_db.load(f"{base}/outline.def")
die_xmax = layout_db.microns(block, block.getDieArea().xMax())

ports = {}
for bterm in block.getBTerms():
    if bterm.getSigType() not in ("POWER", "GROUND"):
        ports[layout_db.plain(bterm.getName())] = bterm

# the pin order holds every signal port once, and nothing else
order = []
with open("flow/pin_order.txt") as pin_file:
    for line in pin_file:
        if line.strip() and not line.startswith("#"):
            side, layer, position, name = line.split()
            order.append((side, layer, float(position), name))
names = [name for _, _, _, name in order]
missing = sorted(set(ports) - set(names))
unknown = sorted(set(names) - set(ports))
if missing or unknown or len(set(names)) != len(names):
    sys.exit(f"pin order does not match the ports: missing {missing[:5]}, unknown {unknown[:5]}")

lines = []
for side, layer, position, name in order:
    x, y = {"west": (0.0, position), "east": (die_xmax, position), "south": (position, 0.0)}[side]
    lines.append(f"place_pin -pin_name {{{ports[name].getName()}}} -layer {layer} -location {{{x:.4f} {y:.4f}}} "
                 "-force_to_die_boundary")
with open(f"{base}/pins.tcl", "w") as out:
    out.write("\n".join(lines) + "\n")
counts = {side: sum(1 for entry in order if entry[0] == side) for side in ("west", "east", "south")}
print(f"placed {counts['west']} west, {counts['east']} east, {counts['south']} south pins from flow/pin_order.txt")
