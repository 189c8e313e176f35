#!/usr/bin/env python3
"""Placed instances of a final DEF by kind: python3 scripts/cell_counts.py DEF [DEF ..]"""
import re
import sys

KINDS = [
    ("fill", re.compile(r"^FILLER")),
    ("tap", re.compile(r"^TAPCELL")),
    ("macro", re.compile(r"^(tpg_lane|fakeram7_)")),
]
NAMES = [
    ("spare", re.compile(r"^spare_")),
    ("clock tree", re.compile(r"(^|/)(clkbuf_|clkload|.*_clock_buffer|.*_clock_delay)")),
    ("port buffer", re.compile(r"(^|/)(input|output)\d+$")),
    ("repair buffer", re.compile(r"(^|/)(hold|rebuffer|split|wire|max_cap|max_length|load_slew|gate|scan_branch)\d*")),
    ("scan", re.compile(r"(^|/)scan_")),
]


def classify(name, master):
    for kind, pattern in KINDS:
        if pattern.search(master):
            return kind
    for kind, pattern in NAMES:
        if pattern.search(name):
            return kind
    return "logic"


def count(path):
    counts = {}
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line) if inside else None
            if match:
                kind = classify(match.group(1), match.group(2))
                counts[kind] = counts.get(kind, 0) + 1
    return counts


order = ["logic", "scan", "port buffer", "repair buffer", "clock tree", "spare", "tap", "macro", "fill"]
print(f"{'file':40s} " + " ".join(f"{kind:>13s}" for kind in order) + f" {'placed':>8s}")
for path in sys.argv[1:]:
    counts = count(path)
    placed = sum(value for kind, value in counts.items() if kind != "fill")
    print(f"{path:40s} " + " ".join(f"{counts.get(kind, 0):13d}" for kind in order) + f" {placed:8d}")
