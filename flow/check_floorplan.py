import os
import re
import sys

import layout_db

# utilization and band density by revision, both in the one outline
TARGETS = {"base": (48, 62), "final": (52, 68)}
UTILIZATION_MAX, BAND_DENSITY_MAX = TARGETS[os.environ.get("REVISION", "base")]
SLVT_SHARE_MAX = 0.32
DIE_AREA_MAX = 43614.0
DIE_ASPECT = 1.6
TOP_LAYER = "M7"
COLUMN_ORDER = [0, 1, 2, 3, 8, 4, 5, 6, 7]
CORE_CHAINS = 7

def_file = sys.argv[1]
block = layout_db.load(def_file)
um = block.getDbUnitsPerMicron()
misses = []


def figure(name, value, good, bound=""):
    print(f"{'ok  ' if good else 'MISS'} {name:28s} {value}{('  (' + bound + ')') if bound else ''}")
    if not good:
        misses.append(name)


def area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / um / um


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0) * max(height, 0)


def box_of(inst):
    box = inst.getBBox()
    return (box.xMin() / um, box.yMin() / um, box.xMax() / um, box.yMax() / um)


core = block.getCoreArea()
die = block.getDieArea()
insts = list(block.getInsts())
macros = [i for i in insts if i.getMaster().isBlock()]
cells = [i for i in insts if not i.getMaster().isBlock()]
physical = re.compile(r"^(FILLER|DECAP)")
counted = [i for i in cells if not physical.match(i.getMaster().getName())]

# utilization: standard cells with taps, no fill or decap, over the core less the macros
macro_area = sum(area(i.getBBox()) for i in macros)
cell_area = sum(area(i.getBBox()) for i in counted)
free_area = area(core) - macro_area
utilization = cell_area / free_area
figure("utilization", f"{100 * utilization:.2f} % ({cell_area:.0f} of {free_area:.0f} um2)",
       round(100 * utilization) <= UTILIZATION_MAX, f"{UTILIZATION_MAX} % when rounded")

# outline: a 1.6:1 die within the frozen area
die_width = (die.xMax() - die.xMin()) / um
die_height = (die.yMax() - die.yMin()) / um
figure("outline", f"die {die_width:.3f} x {die_height:.3f} um, {die_width * die_height:.0f} um2, "
       f"{die_width / die_height:.4f}:1", die_width * die_height <= DIE_AREA_MAX
       and abs(die_width / die_height - DIE_ASPECT) < 0.001, f"at most {DIE_AREA_MAX:.0f} um2 at {DIE_ASPECT}:1")

logic = [i for i in counted if not i.getMaster().getName().startswith("TAPCELL")]
slvt = sum(1 for i in logic if i.getMaster().getName().endswith("_SL"))
figure("slvt_share", f"{100 * slvt / len(logic):.1f} % of {len(logic)} cells", slvt / len(logic) <= SLVT_SHARE_MAX,
       f"at most {100 * SLVT_SHARE_MAX:.0f} %")

# macros: columns, sides, orientation
payload, template, others = layout_db.find_macros(block)
figure("macros_found", f"{len(payload)} banks, {len(template)} template, {len(others)} other",
       len(payload) == 18 and len(template) == 3 and not others, "18, 3, 0")
if len(payload) != 18 or len(template) != 3:
    sys.exit("floorplan check: macros missing, nothing more to judge")
column_x = {c: payload[(c, "a")].getBBox().xMin() for c in range(9)}
order = sorted(range(9), key=lambda c: column_x[c])
figure("column_order", " ".join(map(str, order)), order == COLUMN_ORDER, "0 1 2 3 8 4 5 6 7 west to east")
stacked = all(payload[(c, "a")].getBBox().yMin() >= payload[(c, "b")].getBBox().yMax()
              and payload[(c, "a")].getBBox().xMin() == payload[(c, "b")].getBBox().xMin() for c in range(9))
figure("bank_a_above_b", stacked, stacked)
# bank A stands on the M4 track grid, at most one track below the north edge
gaps = {core.yMax() - payload[(c, "a")].getBBox().yMax() for c in range(9)}
north = len(gaps) == 1 and 0 <= min(gaps) < 0.048 * um
figure("columns_on_north_edge", f"{min(gaps) / um:.3f} um below", north, "less than one M4 track, 0.048 um")
expected = {}
for west, east in ((0, 1), (2, 3), (4, 5), (6, 7)):
    expected[west], expected[east] = "MY", "R0"
expected[8] = "R0"
wrong = [f"{c}{s}:{payload[(c, s)].getOrient()}" for c in range(9) for s in "ab"
         if payload[(c, s)].getOrient() != expected[c]]
figure("column_orientation", "as planned" if not wrong else " ".join(wrong), not wrong,
       "pairs MY and R0 facing one channel, parity R0")
channels = []
for west, east in ((0, 1), (2, 3), (4, 5), (6, 7), (3, 8)):
    channels.append((payload[(west, "a")].getBBox().xMax() / um, payload[(east, "a")].getBBox().xMin() / um))
widths = [right - left for left, right in channels]
figure("channel_width", " ".join(f"{w:.2f}" for w in widths), all(9.0 <= w <= 13.0 for w in widths),
       "about 11 um")
turned = [f"{role}:{template[role].getOrient()}" for role in ("lo", "hi", "parity")]
south = all(template[r].getBBox().yMin() == core.yMin() for r in template)
figure("template_orientation", " ".join(turned), turned == ["lo:R0", "hi:MY", "parity:R0"] and south,
       "upright on the south edge, data pins west and east")
middle = (payload[(8, "a")].getBBox().xMin() + payload[(8, "a")].getBBox().xMax()) / 2
spans = template["lo"].getBBox().xMin() <= middle <= template["hi"].getBBox().xMax()
figure("template_under_middle", spans, spans)

# band: below the columns, from the west edge of column 0 to the east edge of column 7
band = (payload[(0, "b")].getBBox().xMin() / um, core.yMin() / um,
        payload[(7, "b")].getBBox().xMax() / um, min(payload[(c, "b")].getBBox().yMin() for c in range(9)) / um)
band_area = (band[2] - band[0]) * (band[3] - band[1])
band_free = band_area - sum(overlap(box_of(m), band) for m in macros)
band_cells = 0.0
for inst in counted:
    box = box_of(inst)
    x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    if band[0] <= x < band[2] and band[1] <= y < band[3]:
        band_cells += (box[2] - box[0]) * (box[3] - box[1])
density = band_cells / band_free
figure("band_density", f"{100 * density:.1f} % ({band_cells:.0f} of {band_free:.0f} um2)",
       100 * density <= BAND_DENSITY_MAX, f"at most {BAND_DENSITY_MAX} %")

# header window: west of column 0 over the core's height, where the final revision's growth lands
WINDOW_DENSITY_MAX = 62
window = (core.xMin() / um, core.yMin() / um, payload[(0, "a")].getBBox().xMin() / um, core.yMax() / um)
window_free = (window[2] - window[0]) * (window[3] - window[1]) - sum(overlap(box_of(m), window) for m in macros)
window_cells = 0.0
for inst in counted:
    box = box_of(inst)
    x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    if window[0] <= x < window[2] and window[1] <= y < window[3]:
        window_cells += (box[2] - box[0]) * (box[3] - box[1])
window_density = window_cells / window_free
figure("window_density", f"{100 * window_density:.1f} % ({window_cells:.0f} of {window_free:.0f} um2)",
       100 * window_density <= WINDOW_DENSITY_MAX, f"at most {WINDOW_DENSITY_MAX} %")

# keep-outs: a soft blockage at every channel mouth, and no row under a macro or its halo
soft = [b for b in block.getBlockages() if b.isSoft()]
mouths = 0
for left, right in channels:
    for blockage in soft:
        box = blockage.getBBox()
        if box.xMin() / um <= left + 0.1 and box.xMax() / um >= right - 0.1 and box.yMin() / um < band[3] < box.yMax() / um:
            mouths += 1
            break
figure("channel_mouth_blockages", f"{mouths} of {len(channels)}", mouths == len(channels))
covered = 0
for row in block.getRows():
    box = row.getBBox()
    rect = (box.xMin() / um, box.yMin() / um, box.xMax() / um, box.yMax() / um)
    for m in macros:
        mx = box_of(m)
        if overlap(rect, (mx[0] - 0.5, mx[1] - 0.5, mx[2] + 0.5, mx[3] + 0.5)) > 0:
            covered += 1
figure("rows_clear_of_macros", f"{covered} rows within 0.5 um of a macro", covered == 0)

# pins: ingress west, egress east, the rest south; M1 to M7 only; nothing north
tech = block.getDataBase().getTech()
sides = {"west": 0, "east": 0, "south": 0, "north": 0}
bad = []
south_pins = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = layout_db.plain(bterm.getName())
    shapes = [(box.getTechLayer().getName(), box) for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not shapes:
        bad.append(f"{name} unplaced")
        continue
    layer, box = shapes[0]
    if box.xMin() < die.xMin() or box.yMin() < die.yMin() or box.xMax() > die.xMax() or box.yMax() > die.yMax():
        bad.append(f"{name} outside the die")
    if box.xMin() <= die.xMin():
        side = "west"
    elif box.xMax() >= die.xMax():
        side = "east"
    elif box.yMin() <= die.yMin():
        side = "south"
        south_pins.append((box.xMin(), name))
    else:
        side = "north"
    sides[side] += 1
    want_side = "west" if name.startswith("in_") else "east" if name.startswith("out_") else "south"
    want_layers = ("M4", "M6") if want_side in ("west", "east") else ("M5", "M7")
    if side != want_side or layer not in want_layers:
        bad.append(f"{name} {side} {layer}")
figure("pin_sides_layers", f"west {sides['west']}, east {sides['east']}, south {sides['south']}, "
       f"north {sides['north']}" + (f"; wrong: {' '.join(bad[:5])}" if bad else ""), not bad and sides["north"] == 0,
       "in_ west M4/M6, out_ east M4/M6, others south M5/M7")
first = [name for _, name in sorted(south_pins)[:2]]
figure("clock_entry", " ".join(first), first == ["clk", "rst_n"], "clk first from the southwest corner, rst_n next")

# routing layers in the flow's settings
settings = open("flow/design.tcl").read()
limits = re.findall(r"set_routing_layers\s+-signal\s+\w+-(\w+)\s+-clock\s+\w+-(\w+)", settings)
figure("top_routing_layer", " ".join(limits[0]) if limits else "not set",
       bool(limits) and all(layer == TOP_LAYER for layer in limits[0]), f"signal and clock up to {TOP_LAYER}")

# chains, traced through the netlist from each scan input
passes = re.compile(r"^(BUF|HB|INV|CKINV)")


def sinks(net, seen, inverted=False):
    found = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if passes.match(master):
            out = [t for t in inst.getITerms() if t.isOutputSignal()][0].getNet()
            if out is not None and out.getName() not in seen:
                seen.add(out.getName())
                found += sinks(out, seen)
        else:
            found.append(iterm)
    found += [("port", layout_db.plain(b.getName())) for b in net.getBTerms()]
    return found


def clock_of(inst):
    net = inst.findITerm("CLK").getNet()
    while net is not None:
        if net.getBTerms():
            return layout_db.plain(net.getBTerms()[0].getName())
        drivers = [t for t in net.getITerms() if t.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0].getInst()
        master = driver.getMaster().getName()
        pin = "CLK" if master.startswith("ICG") else "A" if passes.match(master) else None
        if pin is None:
            return master
        net = driver.findITerm(pin).getNet()
    return None


scan_flops = {i.getName(): i for i in cells if i.getMaster().getName().startswith("SDFH")}
plain_flops = [i for i in cells if re.match(r"^DFFH", i.getMaster().getName())]
strays = [i.getName() for i in plain_flops if "meta_q" not in i.getName()]
figure("unswapped_flops", f"{len(strays)} plain flops besides synchronizer first stages", not strays)

# every flop but the reset synchronizer cells and the first stages of the data synchronizers
flops = [i for i in cells if re.match(r"^(DFF|SDF)", i.getMaster().getName())]
synchronizer = re.compile(r"(\.u_stage[12]$|meta_q)")
scanned = {i.getName() for i in flops if not synchronizer.search(i.getName())}


def scan_target(iterm):
    """The flop whose scan input a load pin is: SI of a scan flop, or B1 of the multiplexer in front of
    a flop with an asynchronous clear."""
    pin = iterm.getMTerm().getName()
    inst = iterm.getInst()
    if pin == "SI":
        return inst
    if pin == "B1" and inst.getName().startswith("scan_mux_"):
        out = inst.findITerm("Y").getNet()
        loads = [t for t in out.getITerms() if not t.isOutputSignal()] if out is not None else []
        if len(loads) == 1 and loads[0].getMTerm().getName() == "D":
            return loads[0].getInst()
    return None

membership = {}
chain_sizes = []
chain_faults = []
for chain in range(CORE_CHAINS + 1):
    bterm = block.findBTerm(f"scan_in[{chain}]")
    net = bterm.getNet() if bterm else None
    members = []
    clocks = set()
    while net is not None:
        targets = sinks(net, {net.getName()})
        scan_ins = [scan_target(t) for t in targets if not isinstance(t, tuple)]
        scan_ins = [inst for inst in scan_ins if inst is not None]
        ports = [t for t in targets if isinstance(t, tuple)]
        if len(scan_ins) > 1:
            chain_faults.append(f"chain {chain} forks at {net.getName()}")
            break
        if not scan_ins:
            if (f"port", f"scan_out[{chain}]") not in ports:
                chain_faults.append(f"chain {chain} ends without reaching scan_out[{chain}]")
            break
        inst = scan_ins[0]
        if inst.getName() in membership or inst.getName() in members:
            chain_faults.append(f"{inst.getName()} in two chains")
            break
        members.append(inst.getName())
        clocks.add(clock_of(inst))
        net = inst.findITerm("QN").getNet()
    for name in members:
        membership[name] = chain
    want = {"reg_clk"} if chain == CORE_CHAINS else {"clk"}
    if members and clocks != want:
        chain_faults.append(f"chain {chain} clocked by {sorted(map(str, clocks))}")
    if members and "meta_q" in members[-1]:
        chain_faults.append(f"chain {chain} ends on a synchronizer's first stage")
    chain_sizes.append(len(members))
left_out = sorted(n for n in scanned if n not in membership)
figure("chains", " ".join(map(str, chain_sizes)) + (f"; {'; '.join(chain_faults[:3])}" if chain_faults else ""),
       not chain_faults and len(chain_sizes) == CORE_CHAINS + 1, "one clock a chain, chain 7 on reg_clk")
figure("flops_in_one_chain", f"{len(membership)} of {len(scanned)} flops" + (f"; {len(left_out)} outside, "
       f"such as {', '.join(left_out[:3])}" if left_out else ""), not left_out,
       "all but the reset synchronizer cells and the data synchronizers' first stages")
core_sizes = chain_sizes[:CORE_CHAINS]
spread = max(core_sizes) - min(core_sizes) if core_sizes else 0
figure("chain_balance", f"clk chains {min(core_sizes)} to {max(core_sizes)}", spread <= 1 + max(core_sizes) // 100)

# scan_en reaches the flops through a tree, not from the port
enable = block.findBTerm("scan_en").getNet()
direct = [t for t in enable.getITerms() if not t.isOutputSignal()]
se_pins = sum(1 for i in scan_flops.values() if i.findITerm("SE").getNet() is not None)
figure("scan_en_tree", f"port net drives {len(direct)} pins, {se_pins} SE pins in all", len(direct) <= 16,
       "at most 16 loads on the port net")

if misses:
    sys.exit(f"floorplan check: {len(misses)} missed: {', '.join(misses)}")
print("floorplan check: every figure met")
