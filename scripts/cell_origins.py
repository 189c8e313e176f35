#!/usr/bin/env python3
"""Layout cells of one level by purpose and by the stage that added them: cell_origins.py LEVEL DIR"""
import re
import sys

STAGES = [
    ("2_floorplan", "floorplan"),
    ("3_place", "placement"),
    ("4_1_tree", "tree"),
    ("4_2_timing", "func repair"),
    ("4_3_shift", "shift hold repair"),
    ("5_1_global_route", "func repair, routed"),
    ("5_route", "route"),
    ("5_eco_shift", "shift ECO"),
    ("5_eco", "func ECO"),
    ("6_final", "final"),
]
CLASSES = [
    "netlist logic",
    "scan lockup latches",
    "input port buffers",
    "output port buffers",
    "setup and long-wire repair",
    "functional hold cells",
    "port hold cells",
    "shift hold cells",
    "scan branch buffers",
    "tie cells",
    "clock tree",
    "spare cells",
    "taps",
    "macros",
]
SHIFT_STAGES = ("4_3_shift", "5_eco_shift")
MACROS = re.compile(r"^(tpg_lane|fakeram7_)")
REPAIR = re.compile(r"^(rebuffer|split|wire|max_length|max_cap|load_slew|remap|clone|gate)\d+$")
CLOCK = re.compile(r"^(clkbuf_|clkload|.*_clock_buffer|.*_clock_delay)")
WALKED = re.compile(r"^(hold|scan_branch|rebuffer|split|wire|max_length|load_slew|output)\d*$")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_stage(path):
    cells = {}
    loads = {}
    try:
        with open(path) as listing:
            for line in listing:
                fields = line.split()
                if fields[0] == "cell":
                    cells[plain(fields[1])] = (fields[2], float(fields[3]))
                elif fields[0] == "load":
                    loads.setdefault(plain(fields[1]), []).append((plain(fields[2]), fields[3], fields[4]))
    except OSError as error:
        fail(f"no instance list: {error}")
    if not cells:
        fail(f"no instances in {path}")
    return cells, loads


def read_power(path):
    power = {}
    basis = []
    try:
        with open(path) as rows:
            for line in rows:
                kind, _, rest = line.rstrip("\n").partition(" ")
                if kind == "basis":
                    basis.append(rest)
                elif kind == "power":
                    name, internal, switching, leakage = rest.split()
                    power[name] = float(internal) + float(switching) + float(leakage)
    except OSError as error:
        fail(f"no cell power: {error}")
    if not power or sum(power.values()) <= 0:
        fail(f"empty power in {path}")
    return power, basis


# Ends of a hold chain, past the hold, branch, repair and port buffers:
# "scan" for a scan input, a lockup latch or a scan output, "port" for any
# other output port, "data" for everything else.
def chain_ends(name, loads, seen=None):
    seen = seen if seen is not None else set()
    ends = set()
    for load, pin, master in loads.get(name, []):
        if pin == "PORT":
            ends.add("scan" if load.startswith("scan_out") else "port")
        elif WALKED.match(load) and master.startswith("BUF") and load in loads:
            if load not in seen:
                seen.add(load)
                ends |= chain_ends(load, loads, seen)
        elif pin == "SI" or (load.startswith("scan_lockup_") and pin == "D"):
            ends.add("scan")
        else:
            ends.add("data")
    return ends or {"data"}


def purpose(name, master, stage, ends):
    if master.startswith("TAPCELL"):
        return "taps"
    if MACROS.match(master):
        return "macros"
    if stage == "2_floorplan":
        return "netlist logic"
    if name.startswith("spare_"):
        return "spare cells"
    if name.startswith("scan_lockup_"):
        return "scan lockup latches"
    if re.match(r"^input\d+$", name):
        return "input port buffers"
    if re.match(r"^output\d+$", name):
        return "output port buffers"
    if name.startswith("scan_branch"):
        return "scan branch buffers"
    # Placement gives each constant load a tie cell of its own, named after the load.
    if re.match(r"^TIE(HI|LO)", master) and re.search(r"_\d+$", name):
        return "tie cells"
    # The tree session puts repeaters on the scan clock's nets, and only there.
    if CLOCK.match(name) or (stage == "4_1_tree" and name.startswith("wire")):
        return "clock tree"
    # A chain that ends in both modes goes with the session that added it.
    if re.match(r"^hold\d+$", name):
        if ends == {"scan"} or ("scan" in ends and stage in SHIFT_STAGES):
            return "shift hold cells"
        return "port hold cells" if "port" in ends else "functional hold cells"
    if REPAIR.match(name):
        return "setup and long-wire repair"
    return None


def table(title, rows, placed, power_total):
    lines = [f"{title:68s} {'cells':>6s} {'% cells':>8s} {'area um2':>10s} {'power uW':>10s} {'% power':>8s}"]
    for label, count, area, power in rows:
        if power is None:
            power_text = f"{'-':>10s} {'-':>8s}"
        else:
            power_text = f"{power * 1e6:10.1f} {100 * power / power_total:8.1f}"
        lines.append(f"{label:68s} {count:6d} {100 * count / placed:8.1f} {area:10.1f} {power_text}")
    return lines


def main():
    level, folder = sys.argv[1], sys.argv[2]
    stages = {stage: read_stage(f"{folder}/{level}/{stage}.cells") for stage, _ in STAGES}
    final, loads = stages["6_final"]
    power, basis = read_power(f"{folder}/{level}/power.txt")
    order = [stage for stage, _ in STAGES]

    # stage that added each cell, after its last absence
    added = {}
    for name in final:
        added[name] = "6_final"
        for stage in reversed(order[:-1]):
            if name not in stages[stage][0]:
                break
            added[name] = stage

    # purpose of every cell but the fillers
    classes = {}
    unknown = []
    both_modes = 0
    for name, (master, area) in final.items():
        if master.startswith("FILLER"):
            continue
        ends = chain_ends(name, loads) if name.startswith("hold") else set()
        kind = purpose(name, master, added[name], ends)
        both_modes += "scan" in ends and len(ends) > 1
        if kind is None:
            unknown.append(f"{name} ({master}, {added[name]}, ends {'/'.join(sorted(ends)) or '-'})")
        classes[name] = kind
    if unknown:
        fail(f"{level}: {len(unknown)} cells of no known origin, such as {', '.join(unknown[:5])}")
    missing = [name for name, kind in classes.items() if kind not in ("taps", "macros") and name not in power]
    if missing:
        fail(f"{level}: {len(missing)} cells have no power row, such as {', '.join(missing[:5])}")

    # The top's figures are its own cells: a lane's or an SRAM's power is left out.
    placed = len(classes)
    counted = {name: power.get(name, 0.0) for name, kind in classes.items() if kind != "macros"}
    power_total = sum(counted.values())

    def row(label, kind, names):
        area = sum(final[name][1] for name in names)
        watts = None if kind == "macros" else sum(counted[name] for name in names)
        return (label, len(names), area, watts)

    by_class = []
    by_stage = []
    for kind in CLASSES:
        names = [name for name in classes if classes[name] == kind]
        if names:
            by_class.append(row(kind, kind, names))
        for stage, label in STAGES:
            staged = [name for name in names if added[name] == stage]
            if staged:
                by_stage.append(row(f"{kind}, {stage} ({label})", kind, staged))
    total_area = sum(final[name][1] for name in classes)

    lines = [f"{level}: {placed} placed instances, {len(final) - placed} fillers, {total_area:.1f} um2 of cells"]
    lines += [f"workload power at TT: {line}" for line in basis]
    lines.append(f"hold cells whose chain ends in both modes: {both_modes}, counted with the session that added them")
    lines.append(f"power of the level's own cells: {power_total * 1e3:.3f} mW (macros left out)")
    lines.append("")
    lines += table("purpose", by_class, placed, power_total)
    lines.append("")
    lines += table("purpose, stage that added it", by_stage, placed, power_total)
    report = "\n".join(lines) + "\n"
    with open(f"{folder}/{level}.txt", "w") as out:
        out.write(report)
    print(report)


if __name__ == "__main__":
    main()
