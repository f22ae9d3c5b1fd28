import re
import sys

import layout_db

base = layout_db.env("BASE")
block = layout_db.load(f"{base}/outline.def")
die = block.getDieArea()
core = block.getCoreArea()
die_xmax = layout_db.microns(block, die.xMax())
core_xmin = layout_db.microns(block, core.xMin())
core_ymin = layout_db.microns(block, core.yMin())
core_ymax = layout_db.microns(block, core.yMax())

# track origin and pitch across each pin layer
tracks = {"M4": (0.012, 0.048), "M6": (0.016, 0.064), "M5": (0.012, 0.048), "M7": (0.016, 0.064)}


def split(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


ports = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    ports[layout_db.plain(bterm.getName())] = bterm
buses = {}
for name in ports:
    bus, bit = split(name)
    buses.setdefault(bus, []).append(bit)


def bits(bus):
    return [f"{bus}[{bit}]" if f"{bus}[{bit}]" in ports else bus for bit in sorted(buses[bus])]


def lanes(prefix):
    order = []
    for lane in range(64):
        order += [f"{prefix}_tdata[{8 * lane + bit}]" for bit in range(8)]
        order += [f"{prefix}_tpar[{lane}]", f"{prefix}_tkeep[{lane}]"]
    return order


# West: ingress handshake and descriptor at the south end, then the byte lanes with their parity and keep, so that
# the lanes run north in the order in which the align shifter and the window take them. East mirrors it for egress.
west = ["in_tvalid", "in_tready", "in_tlast"] + bits("in_tdesc") + lanes("in")
east = ["out_tvalid", "out_tready", "out_tlast"] + lanes("out")

# South, from the southwest corner: clock and reset first, then test, register port and scan
south = ["clk", "rst_n", "test_mode", "scan_en", "reg_clk", "reg_rst_n", "reg_req", "reg_we"]
south += bits("reg_addr") + bits("reg_wdata") + ["reg_ack"] + bits("reg_rdata")
south += bits("scan_in") + bits("scan_out")

placed = west + east + south
unplaced = sorted(set(ports) - set(placed))
unknown = sorted(set(placed) - set(ports))
wrong_side = [p for p in west if not p.startswith("in_")] + [p for p in east if not p.startswith("out_")]
if unplaced or unknown or wrong_side or len(set(placed)) != len(placed):
    sys.exit(f"ports not as planned: unplaced {unplaced}, unknown {unknown}, wrong side {wrong_side}")


def on_track(value, layer):
    offset, pitch = tracks[layer]
    return round(offset + round((value - offset) / pitch) * pitch, 4)


def spread(names, start, end, layers):
    step = (end - start) / len(names)
    spots = []
    for index, name in enumerate(names):
        layer = layers[index % len(layers)]
        spots.append((name, layer, on_track(start + (index + 0.5) * step, layer)))
    return spots


lines = []
order = []
for side, names, layers in (("west", west, ("M4", "M6")), ("east", east, ("M4", "M6"))):
    x = 0.0 if side == "west" else die_xmax
    for name, layer, y in spread(names, core_ymin, core_ymax, layers):
        lines.append(f"place_pin -pin_name {{{ports[name].getName()}}} -layer {layer} -location {{{x:.4f} {y:.4f}}} -force_to_die_boundary")
        order.append(f"{side} {layer} {y:.4f} {name}")

pitch = 0.432
for index, name in enumerate(south):
    layer = ("M5", "M7")[index % 2]
    x = on_track(core_xmin + 0.216 + index * pitch, layer)
    lines.append(f"place_pin -pin_name {{{ports[name].getName()}}} -layer {layer} -location {{{x:.4f} 0.0}} -force_to_die_boundary")
    order.append(f"south {layer} {x:.4f} {name}")

with open(f"{base}/pins.tcl", "w") as out:
    out.write("\n".join(lines) + "\n")
with open(f"{base}/pin_order.txt", "w") as out:
    out.write("\n".join(order) + "\n")
print(f"placed {len(west)} west, {len(east)} east, {len(south)} south pins")
