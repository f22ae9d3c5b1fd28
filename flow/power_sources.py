"""Feed points of the block's supplies, for the [power] table of the sign-off configuration.

The parent's grid is taken to run east-west above the block, each net's straps PITCH um apart over the block's
own M8 straps of that net, and to feed the block wherever one of them crosses an M9 strap of the same net.

usage: power_sources.py DEF TOML [PITCH]
"""

import re
import sys

NETS = ("VDD", "VSS")


def straps(def_file):
    """M9 strap x and M8 strap y of each supply net, in um, from the DEF's special nets."""
    found = {net: {"M8": set(), "M9": set()} for net in NETS}
    units = 1000.0
    net = None
    in_special = False
    stripe = re.compile(r"(?:ROUTED|NEW) (M8|M9) \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special and line.lstrip().startswith("- "):
                net = line.split()[1]
            elif in_special and net in NETS:
                match = stripe.search(line)
                if not match:
                    continue
                layer, x, y, x_end, y_end = match.groups()
                # M9 straps run north-south, so x stays; M8 straps run east-west, so y stays
                if layer == "M9" and (x_end == "*" or x_end == x):
                    found[net]["M9"].add(int(x) / units)
                if layer == "M8" and (y_end == "*" or y_end == y):
                    found[net]["M8"].add(int(y) / units)
    for net in NETS:
        if not found[net]["M8"] or not found[net]["M9"]:
            sys.exit(f"power_sources: no M8 or M9 straps of {net} in {def_file}")
    return found


def sources(found, pitch):
    points = {}
    for net in NETS:
        rows = sorted(found[net]["M8"])
        heights = []
        y = rows[0]
        while y <= rows[-1] + 1e-6:
            heights.append(round(y, 3))
            y += pitch
        points[net] = [(x, y) for y in heights for x in sorted(found[net]["M9"])]
    return points


def table(points, pitch):
    lines = [
        "[power]",
        f"# Written by flow/power_sources.py from the floorplan's M9 straps: the parent's straps are taken {pitch:g} um",
        "# apart for each net, over the block's own M8 straps, and feed the block where they cross its M9 straps.",
    ]
    for net in NETS:
        lines.append(f"sources.{net} = [")
        row = []
        for x, y in points[net]:
            row.append(f'["M9", {x:.3f}, {y:.3f}]')
            if len(row) == 4:
                lines.append("    " + ", ".join(row) + ",")
                row = []
        if row:
            lines.append("    " + ", ".join(row) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__.strip().splitlines()[-1])
    def_file, toml_file = sys.argv[1:3]
    pitch = float(sys.argv[3]) if len(sys.argv) == 4 else 21.6
    points = sources(straps(def_file), pitch)

    # the [power] table runs up to the next blank line
    with open(toml_file) as handle:
        text = handle.read()
    start = text.find("\n[power]\n")
    if start < 0:
        sys.exit(f"power_sources: no [power] table in {toml_file}")
    end = text.find("\n\n", start + 1)
    head = text[: start + 1]
    # comment lines right above the table belong to it
    head = re.sub(r"(\n#[^\n]*)+\n$", "\n", head)
    with open(toml_file, "w") as handle:
        handle.write(head + table(points, pitch) + text[end + 1 :])
    for net in NETS:
        print(f"power_sources: {net} {len(points[net])} feed points")


if __name__ == "__main__":
    main()
