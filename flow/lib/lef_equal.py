#!/usr/bin/env python3
"""Whether two abstracts of one block hold the same macro: header, pins and
obstructions, in any order of the pins.

usage: lef_equal.py FIRST.lef SECOND.lef
"""

import re
import sys


def parts(path):
    with open(path) as handle:
        text = handle.read()
    pins = dict(re.findall(r"^  PIN (\S+)\n(.*?)\n  END \1$", text, re.S | re.M))
    first_pin = text.find("\n  PIN ")
    obstructions = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
    if first_pin < 0 or obstructions is None:
        sys.exit(f"lef_equal: {path} has no pins or no obstructions")
    return text[:first_pin], pins, obstructions.group(1), text[obstructions.end():]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    first, second = (parts(path) for path in sys.argv[1:])
    faults = []
    for name, index in (("header", 0), ("obstructions", 2), ("end", 3)):
        if first[index] != second[index]:
            faults.append(f"the {name} differs")
    for pin in sorted(set(first[1]) | set(second[1])):
        if first[1].get(pin) != second[1].get(pin):
            faults.append(f"pin {pin} differs")
    if faults:
        print(f"lef_equal: FAIL, {len(faults)} differences: {', '.join(faults[:10])}")
        sys.exit(1)
    print(f"lef_equal: the same macro, {len(first[1])} pins")


if __name__ == "__main__":
    main()
