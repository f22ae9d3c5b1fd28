import sys

import layout_db

base = layout_db.env("BASE")
block = layout_db.load(f"{base}/place.def")
um = block.getDbUnitsPerMicron()
payload, template, others = layout_db.find_macros(block)
die = block.getDieArea()
core = block.getCoreArea()
band_bottom = core.yMin()
band_top = min(payload[(c, "b")].getBBox().yMin() for c in range(9))

# the cut sits on the global router's grid line nearest mid-die, so that a crossing is a guide on both sides
gcell = None
boxes = []
with open(f"{base}/route.guide") as guide:
    for line in guide:
        parts = line.split()
        if len(parts) == 5:
            x1, y1, x2, y2 = map(int, parts[:4])
            boxes.append((x1, y1, x2, y2, parts[4]))
            if gcell is None and x2 - x1 == y2 - y1:
                gcell = x2 - x1
middle = (die.xMin() + die.xMax()) // 2
cut = round(middle / gcell) * gcell

tech = block.getDataBase().getTech()
horizontal = [layer.getName() for layer in tech.getLayers()
              if layer.getType() == "ROUTING" and layer.getDirection() == "HORIZONTAL"
              and 2 <= layer.getRoutingLevel() <= 7]
# demand: guide segments on a horizontal layer that cross the cut within the band
demand = {name: 0 for name in horizontal}
for x1, y1, x2, y2, layer in boxes:
    if layer in demand and x1 < cut < x2 and y1 >= band_bottom and y2 <= band_top:
        demand[layer] += 1

# capacity: tracks over the band, less those under a supply strap at the cut
capacity = {}
for name in horizontal:
    grid = [g for g in block.getTrackGrids() if g.getTechLayer().getName() == name][0]
    ys = [y for y in grid.getGridY() if band_bottom <= y < band_top]
    blocked = set()
    for net_name in ("VDD", "VSS"):
        for swire in block.findNet(net_name).getSWires():
            for box in swire.getWires():
                if box.getTechLayer() is None or box.getTechLayer().getName() != name:
                    continue
                if box.xMin() <= cut <= box.xMax():
                    blocked.update(y for y in ys if box.yMin() - 20 <= y <= box.yMax() + 20)
    # macros obstruct their lower layers whole
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        if not master.isBlock() or not box.xMin() <= cut <= box.xMax():
            continue
        if name in {obstruction.getTechLayer().getName() for obstruction in master.getObstructions()}:
            blocked.update(y for y in ys if box.yMin() <= y <= box.yMax())
    capacity[name] = (len(ys), len(ys) - len(blocked))

lines = [f"cut x {cut / um:.2f} um, band y {band_bottom / um:.2f} to {band_top / um:.2f} um"]
lines.append(f"{'layer':6s} {'wires':>6s} {'tracks':>7s} {'free':>6s}")
for name in horizontal:
    lines.append(f"{name:6s} {demand[name]:6d} {capacity[name][0]:7d} {capacity[name][1]:6d}")
total_demand = sum(demand.values())
total_free = sum(free for _, free in capacity.values())
lines.append(f"{'all':6s} {total_demand:6d} {sum(t for t, _ in capacity.values()):7d} {total_free:6d}")
lines.append(f"demand over free tracks {100 * total_demand / total_free:.0f} %")
text = "\n".join(lines)
with open(f"{base}/reports/mid_cut.txt", "w") as out:
    out.write(text + "\n")
print(text)
