"""Pins of one or more routed layouts by edge: count, layers, first and last pin along the edge.

usage: pin_table.py OUT.rst NAME=DEF [NAME=DEF ...]
"""

import sys

import layout_db


def edges(def_file):
    block = layout_db.load(def_file)
    die = block.getDieArea()
    found = {"west": [], "east": [], "south": [], "north": []}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                if box.xMin() <= die.xMin():
                    found["west"].append((box.yMin(), layer, layout_db.plain(bterm.getName())))
                elif box.xMax() >= die.xMax():
                    found["east"].append((box.yMin(), layer, layout_db.plain(bterm.getName())))
                elif box.yMin() <= die.yMin():
                    found["south"].append((box.xMin(), layer, layout_db.plain(bterm.getName())))
                else:
                    found["north"].append((box.xMin(), layer, layout_db.plain(bterm.getName())))
    return {edge: sorted(pins) for edge, pins in found.items()}


layouts = [argument.split("=", 1) for argument in sys.argv[2:]]
tables = {name: edges(path) for name, path in layouts}
lines = [".. list-table::", "   :header-rows: 1", "", "   * - edge"] + [f"     - {name}" for name, _ in layouts]
for edge in ("west", "east", "south", "north"):
    for label, cell in (("pins", lambda pins: str(len(pins))),
                        ("layers", lambda pins: ", ".join(sorted({layer for _, layer, _ in pins})) or "none"),
                        ("first", lambda pins: f"``{pins[0][2]}``" if pins else "none"),
                        ("last", lambda pins: f"``{pins[-1][2]}``" if pins else "none")):
        lines += [f"   * - {edge}, {label}"] + [f"     - {cell(tables[name][edge])}" for name, _ in layouts]
with open(sys.argv[1], "w") as out:
    out.write("\n".join(lines) + "\n")
same = all(tables[name] == tables[layouts[0][0]] for name, _ in layouts)
print(f"\nevery pin on the same edge, layer and position in all layouts: {'yes' if same else 'NO'}", file=sys.stderr)
sys.exit(0 if same else 1)
