import sys

import layout_db

base = layout_db.env("BASE")
block = layout_db.load(f"{base}/outline.def")
core = block.getCoreArea()
core_xmin = layout_db.microns(block, core.xMin())
core_ymin = layout_db.microns(block, core.yMin())
core_xmax = layout_db.microns(block, core.xMax())
core_ymax = layout_db.microns(block, core.yMax())

payload, template, others = layout_db.find_macros(block)
missing = [f"column {c} bank {s}" for c in range(9) for s in "ab" if (c, s) not in payload]
missing += [role for role in ("lo", "hi", "parity") if role not in template]
if missing or others:
    sys.exit(f"macros not as planned: missing {missing}, unexpected {[o.getName() for o in others]}")

bank_width = layout_db.microns(block, payload[(0, "a")].getMaster().getWidth())
bank_height = layout_db.microns(block, payload[(0, "a")].getMaster().getHeight())

# Columns from west to east, with the parity column in the middle. Each pair is mirrored so that both columns'
# pins face one channel; the parity column gets a channel of its own on its west side.
# Columns that stand back to back keep a gap, because the macros' obstructions reach their edges and abutting
# ones break the M4 spacing rules at the seam.
site = 0.054
channel = 11.016
gap = 0.432
row = [(0, "MY"), "channel", (1, "R0"), "gap", (2, "MY"), "channel", (3, "R0"),
       "channel", (8, "R0"), "gap", (4, "MY"), "channel", (5, "R0"), "gap", (6, "MY"), "channel", (7, "R0")]
spaces = {"channel": channel, "gap": gap}
row_width = sum(spaces.get(item, bank_width) for item in row)
x = layout_db.snap(core_xmax - row_width - 9 * site, site, core_xmin)
if x < core_xmin:
    sys.exit(f"core is {core_xmax - core_xmin:.3f} um wide, the column row needs {row_width:.3f}")

# bank A along the north edge, bank B below it with ten M4 tracks between. Both stand on the 0.048 um M4 track
# grid, so that their pins lie on tracks, and bank A drops below the core's north edge by what that takes.
bank_a_y = layout_db.snap(core_ymax - bank_height + 1e-6, 0.048)
bank_b_y = bank_a_y - bank_height - 0.48
placements = []
columns = {}
for item in row:
    if item in spaces:
        x = layout_db.snap(x + spaces[item], site, core_xmin, up=True)
        continue
    column, orientation = item
    columns[column] = (x, orientation)
    placements.append((payload[(column, "a")], x, bank_a_y, orientation))
    placements.append((payload[(column, "b")], x, bank_b_y, orientation))
    x = layout_db.snap(x + bank_width, site, core_xmin, up=True)
if x > core_xmax + 1e-6:
    shift = layout_db.snap(x - core_xmax, site, up=True)
    placements = [(inst, px - shift, py, o) for inst, px, py, o in placements]
    columns = {c: (px - shift, o) for c, (px, o) in columns.items()}

# Template store at the south edge under the parity column, upright and back to back, with data low's pins facing
# west and data high's facing east into the band. Turned R270 with their pins north, the M4 pin stubs stood across
# the M4 tracks, and the router could not close their dense edge. The 64x28 stands east of data high, with its
# pins facing west across a gap for data high's registers.
template_width = layout_db.microns(block, template["lo"].getMaster().getWidth())
middle = columns[8][0] + bank_width / 2
grid = 0.432
lo_x = layout_db.snap(middle - template_width, grid)
hi_x = layout_db.snap(lo_x + template_width + gap, grid, up=True)
parity_x = layout_db.snap(hi_x + template_width + 15.0, grid, up=True)
placements.append((template["lo"], lo_x, core_ymin, "R0"))
placements.append((template["hi"], hi_x, core_ymin, "MY"))
placements.append((template["parity"], parity_x, core_ymin, "R0"))

band_top = bank_b_y
lines = []
for inst, px, py, orientation in placements:
    lines.append(f"place_macro -macro_name {{{inst.getName()}}} -location {{{px:.3f} {py:.3f}}} "
                 f"-orientation {orientation} -exact")

# soft blockages at the channel mouths, where the channels' wires turn into the band
lines.append("set block [ord::get_db_block]")
mouth_depth = 5.4
mouth_reach = 2.7
pair_channels = []
for west, east in ((0, 1), (2, 3), (4, 5), (6, 7)):
    pair_channels.append((columns[west][0] + bank_width, columns[east][0]))
pair_channels.append((columns[3][0] + bank_width, columns[8][0]))
for left, right in sorted(pair_channels):
    box = [layout_db.dbu(block, v) for v in (left, band_top - mouth_reach, right, band_top + mouth_depth)]
    lines.append(f"[odb::dbBlockage_create $block {' '.join(map(str, box))}] setSoft")

with open(f"{base}/macros.tcl", "w") as out:
    out.write("\n".join(lines) + "\n")

with open(f"{base}/macros.txt", "w") as out:
    out.write(f"band_xmin_um {columns[0][0]:.3f}\n")
    out.write(f"band_xmax_um {columns[7][0] + bank_width:.3f}\n")
    out.write(f"band_ymin_um {core_ymin:.3f}\n")
    out.write(f"band_ymax_um {band_top:.3f}\n")
    for left, right in sorted(pair_channels):
        out.write(f"channel_um {left:.3f} {right:.3f}\n")
    out.write(f"window_xmax_um {columns[0][0]:.3f}\n")
print(f"placed {len(placements)} macros; band {columns[0][0]:.3f} .. {columns[7][0] + bank_width:.3f} um, "
      f"{core_ymin:.3f} .. {band_top:.3f} um")
