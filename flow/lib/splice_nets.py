#!/usr/bin/env python3
"""Put the wiring of the named nets from one DEF into another.

usage: splice_nets.py EDITED.def ROUTED.def NAMES.txt OUT.def

EDITED holds the whole layout with the named nets unrouted, ROUTED the same
nets routed. Every named net's entry in the NETS section of EDITED is replaced
by its entry in ROUTED, and nothing else changes.
"""

import sys


def net_entries(lines):
    """Start and end line of each entry of the NETS section, by net name."""
    entries = {}
    start = lines.index(next(line for line in lines if line.startswith("NETS ")))
    end = lines.index("END NETS\n", start)
    index = start + 1
    while index < end:
        stripped = lines[index].strip()
        if not stripped.startswith("- "):
            index += 1
            continue
        name = stripped.split()[1]
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        entries[name] = (first, index + 1)
        index += 1
    return entries


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    edited_path, routed_path, names_path, out_path = sys.argv[1:]
    with open(edited_path) as handle:
        edited = handle.readlines()
    with open(routed_path) as handle:
        routed = handle.readlines()
    with open(names_path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        sys.exit("splice_nets: no net named")

    # DEF escapes some characters that the database keeps plain
    def def_name(name):
        return name if name in edited_entries else name.replace("[", "\\[").replace("]", "\\]")

    edited_entries = net_entries(edited)
    routed_entries = net_entries(routed)
    replacements = []
    for name in names:
        key = def_name(name)
        if key not in edited_entries or key not in routed_entries:
            sys.exit(f"splice_nets: net {name} is missing from one of the layouts")
        first, last = routed_entries[key]
        if not any("ROUTED" in line for line in routed[first:last]):
            sys.exit(f"splice_nets: net {name} has no wiring in {routed_path}")
        replacements.append((edited_entries[key], routed[first:last]))

    for (first, last), text in sorted(replacements, reverse=True):
        edited[first:last] = text
    with open(out_path, "w") as handle:
        handle.writelines(edited)
    print(f"splice_nets: {len(names)} nets spliced into {out_path}")


if __name__ == "__main__":
    main()
