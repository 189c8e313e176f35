#!/usr/bin/env python3
"""Supply feed points of the top under the chip's bumps, as [power] sources lines.

usage: scripts/bump_sources.py TOP.def

Each rail has a bump on a 50 um grid, VDD at (37.5 + 50 i, 37.5 + 50 j) um and
VSS 25 um lower and to the west, over a crossing of that rail's M8 and M9
straps. A bump is a 16 um pad over its M9 strap, so it feeds the strap at five
points 4 um apart along it, where the strap runs inside the die. A bump whose
centre lies outside the die, or over no M9 strap of its rail, feeds nothing.
"""

import re
import sys

PITCH = 50.0
FIRST = {"VDD": 37.5, "VSS": 12.5}
OFFSETS = (-8.0, -4.0, 0.0, 4.0, 8.0)


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    straps = {"VDD": [], "VSS": []}
    net = None
    for line in section.splitlines():
        start = re.match(r"\s+- (\S+)", line)
        if start:
            net = start.group(1)
        found = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)
        if found and net in straps:
            x0, y0, x1, y1 = found.groups()[1:]
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 != x1:
                continue
            straps[net].append((float(x0) / units, min(float(y0), float(y1)) / units, max(float(y0), float(y1)) / units))
    return die, straps


def feed_points(die, straps, net):
    points = []
    x = FIRST[net]
    while x < die[2]:
        y = FIRST[net]
        while y < die[3]:
            for strap_x, bottom, top in straps[net]:
                if abs(strap_x - x) > 0.001:
                    continue
                for offset in OFFSETS:
                    point = y + offset
                    if bottom <= point <= top and die[1] <= point <= die[3]:
                        points.append((x, point))
            y += PITCH
        x += PITCH
    return sorted(set(points))


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__.strip().splitlines()[2])
    die, straps = read_def(sys.argv[1])
    for net in ("VDD", "VSS"):
        if not straps[net]:
            sys.exit(f"bump_sources: no vertical M9 strap of {net} in {sys.argv[1]}")
        points = feed_points(die, straps, net)
        if not points:
            sys.exit(f"bump_sources: no bump of {net} lands on its M9 straps")
        listed = ", ".join(f'["M9", {x:g}, {y:g}]' for x, y in points)
        print(f"sources.{net} = [{listed}]")


if __name__ == "__main__":
    main()
