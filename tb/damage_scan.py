#!/usr/bin/env python3
"""Copy a netlist with the scan inputs of two chain members swapped, to show that scan-shift fails.

Members are named by chain and position in the chain list (2:900 is the 901st flop of chain 2).
"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains")
    parser.add_argument("netlist")
    parser.add_argument("first")
    parser.add_argument("second")
    arguments = parser.parse_args()

    members = {}
    for line in Path(arguments.chains).read_text().splitlines():
        chain, name = line.split()
        members.setdefault(chain, []).append(name.replace("\\", ""))

    names = []
    for place in (arguments.first, arguments.second):
        chain, position = place.split(":")
        names.append(members[chain][int(position)])

    text = Path(arguments.netlist).read_text()
    spans = []
    nets = []
    for name in names:
        instance = re.compile(r"\s\\?" + re.escape(name) + r"\s+\(").search(text)
        if instance is None:
            sys.exit(f"{name} is not in {arguments.netlist}")
        pin = re.compile(r"\.SI\(([^)]*)\)").search(text, instance.end())
        spans.append(pin.span(1))
        nets.append(pin.group(1))

    for (start, end), net in sorted(zip(spans, reversed(nets)), reverse=True):
        text = text[:start] + net + text[end:]
    sys.stdout.write(text)
    print(f"swapped SI of {names[0]} ({nets[0]}) and {names[1]} ({nets[1]})", file=sys.stderr)


if __name__ == "__main__":
    main()
