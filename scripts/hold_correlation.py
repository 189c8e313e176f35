#!/usr/bin/env python3
"""Hold slack gaps between the levels alone and the flat design, and flow to sign-off"""

import argparse
import json
import math
import re
import statistics
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OUT = ROOT / "build" / "postcheck" / "hold_correlation"
FIELDS = ["endpoint", "slack_ps", "startpoint", "start_clock", "end_clock",
          "end_cell", "start_cell", "kind", "reached"]
LANES = 8
THRESHOLDS = (5, 8, 10, 15)
NEAR = 50
LANE_PREFIX = re.compile(r"^u_lane\d+/")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# worst row per endpoint and lane pin
def read_dump(path):
    if not path.is_file():
        fail(f"missing dump {path}")
    endpoints, through = {}, {}
    with open(path) as dump:
        if dump.readline().rstrip("\n").split("\t") != FIELDS:
            fail(f"unexpected header in {path}")
        for number, line in enumerate(dump, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                row = dict(zip(FIELDS, fields), slack=float(fields[1]))
            except (ValueError, IndexError):
                row = None
            if row is None or len(fields) != len(FIELDS) or not math.isfinite(row["slack"]):
                fail(f"unparsed line {path.name}:{number}: {line.rstrip()}")
            rows = through if row["kind"] == "through" else endpoints
            old = rows.get(row["endpoint"])
            if old is None or row["slack"] < old["slack"]:
                rows[row["endpoint"]] = row
    if not endpoints:
        fail(f"empty dump {path}")
    return endpoints, through


def pin_name(endpoint):
    return endpoint.rsplit("/", 1)[-1]


def start_kind(row, level):
    if row["start_cell"] == "port":
        return "input ports"
    if level == "top" and LANE_PREFIX.match(row["startpoint"]):
        return "lanes"
    return level


# Register pins are split by the start of their worst path alone: a register
# of the same level, a lane (top only) or an input port.
def endpoint_class(row, level):
    pin = pin_name(row["endpoint"])
    start = start_kind(row, level)
    if row["end_cell"] == "port":
        return f"{level} outputs"
    if row["end_cell"] == "tpg_lane":
        return "top into lane pins"
    if row["end_cell"].startswith("fakeram"):
        return "top into SRAM pins"
    if start == "input ports":
        return f"{level} from input ports"
    if pin == "D" and level == "lane":
        return f"lane D {row['end_clock']}"
    if pin in ("D", "SI"):
        return f"{level} {pin}" + (" from lanes" if start == "lanes" else "")
    if pin == "ENA":
        return f"{level} gate enables"
    return f"{level} other checks"


def percentile(values, share):
    ordered = sorted(values)
    position = share * (len(ordered) - 1)
    low = int(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


# alone and flat pairs by class
def match(dumps, stage, mode, corner):
    lane, _ = read_dump(dumps / f"{stage}.lane.{mode}.{corner}.tsv")
    top, _ = read_dump(dumps / f"{stage}.top.{mode}.{corner}.tsv")
    flat, through = read_dump(dumps / f"{stage}.flat.{mode}.{corner}.tsv")
    classes, unmatched, used = {}, {}, set()

    for name, row in lane.items():
        entry = classes.setdefault(endpoint_class(row, "lane"), {"alone": [], "pairs": []})
        entry["alone"].append(row["slack"])
        for index in range(LANES):
            key = f"u_lane{index}/{name}"
            other = through.get(key) if row["end_cell"] == "port" else flat.get(key)
            if other is None:
                unmatched[f"lane {name}"] = unmatched.get(f"lane {name}", 0) + 1
                continue
            used.add(key)
            entry["pairs"].append((row["slack"], other["slack"]))

    for name, row in top.items():
        entry = classes.setdefault(endpoint_class(row, "top"), {"alone": [], "pairs": []})
        entry["alone"].append(row["slack"])
        other = through.get(name) if row["end_cell"] == "tpg_lane" else flat.get(name)
        if other is None:
            unmatched[f"top {name}"] = 1
            continue
        used.add(name)
        entry["pairs"].append((row["slack"], other["slack"]))

    # flat endpoints that neither level times alone
    extra = {name: row["slack"] for name, row in flat.items() if name not in used}
    return classes, unmatched, extra


def correlation_table(dumps, stage, corner):
    lines = [f"Hold slack (ps) at the {corner} corner, each level alone against the flat design",
             "gap = flat - alone, over every pair (lane endpoints once per copy); gap<{0} is the least "
             "gap of pairs under {0} ps alone; <N counts endpoints under N ps alone".format(NEAR), ""]
    header = (f"{'mode':<6} {'class':<22} {'ends':>6} {'pairs':>6} {'alone':>7} {'flat':>7} "
              f"{'gap min':>8} {'p5':>6} {'median':>7} {'max':>7} {'gap<' + str(NEAR):>7} "
              + " ".join(f"{'<' + str(limit):>5}" for limit in THRESHOLDS))
    lines += [header, "-" * len(header)]
    notes = []
    for mode in ("func", "shift"):
        classes, unmatched, extra = match(dumps, stage, mode, corner)
        for name in sorted(classes, key=lambda name: (not name.startswith("lane"), name)):
            alone = classes[name]["alone"]
            pairs = classes[name]["pairs"]
            under = " ".join(f"{sum(value < limit for value in alone):>5}" for limit in THRESHOLDS)
            if pairs:
                gaps = [flat - own for own, flat in pairs]
                near = [flat - own for own, flat in pairs if own < NEAR]
                figures = (f"{min(flat for _, flat in pairs):7.1f} {min(gaps):8.1f} "
                           f"{percentile(gaps, 0.05):6.1f} {statistics.median(gaps):7.1f} {max(gaps):7.1f} "
                           + (f"{min(near):7.1f}" if near else f"{'-':>7}"))
            else:
                figures = f"{'-':>7} {'-':>8} {'-':>6} {'-':>7} {'-':>7} {'-':>7}"
            lines.append(f"{mode:<6} {name:<22} {len(alone):>6} {len(pairs):>6} {min(alone):7.1f} "
                         f"{figures} {under}")
        if unmatched:
            names = ", ".join(f"{name} ({count})" for name, count in sorted(unmatched.items()))
            notes.append(f"{mode}: endpoints alone with no flat match (copies): {names}")
        if extra:
            in_lanes = sum(bool(LANE_PREFIX.match(name)) for name in extra)
            worst = min(extra, key=extra.get)
            notes.append(f"{mode}: {len(extra)} flat endpoints not timed alone, {in_lanes} of them "
                         f"in lanes, worst {extra[worst]:.1f} ps at {worst}")
    return lines + [""] + notes


# last ECO report against sign-off
def signoff_table():
    lines = ["Hold slack (ps), the layout flow's last ECO report against sign-off", ""]
    header = (f"{'level':<11} {'mode':<6} {'corner':<6} {'report':<7} {'flow':>7} {'clock':<10} "
              f"{'sign-off':>8} {'fast grade':>10} {'gap':>6}  flow by clock")
    lines += [header, "-" * len(header)]
    pattern = re.compile(r"^(\S+)\s+(before|after)\s+(\S+)\s+(setup.*TNS\s+\S+ ps\s+)?"
                         r"hold \(ss\)\s+(\S+) ps\s+hold \(ff\)\s+(\S+) ps$")
    for level in ("tpg_lane", "coupar_tpg"):
        reports = {}
        for config in (level, f"{level}_fastgrade"):
            path = ROOT / "build" / "signoff" / config / "report.json"
            if not path.is_file():
                fail(f"missing {path}")
            reports[config] = json.loads(path.read_text())["figures"]
        for mode in ("func", "shift"):
            path = ROOT / "build" / level / "reports" / f"5_eco_{mode}_after.rpt"
            if not path.is_file():
                fail(f"missing {path}")
            clocks, tags = {}, set()
            for line in path.read_text().splitlines():
                found = pattern.match(line)
                if found:
                    clocks[found[3]] = {"SS": float(found[5]), "FF": float(found[6])}
                    tags.add(found[2])
                elif "electrical misses" not in line:
                    fail(f"unparsed line in {path.name}: {line}")
            if not clocks:
                fail(f"no clock in {path}")
            for corner in ("FF", "SS"):
                clock = min(clocks, key=lambda name: clocks[name][corner])
                flow = clocks[clock][corner]
                signoff, fast = (reports[config][f"hold_slack_{mode}_{corner}_ns"] * 1000
                                 for config in (level, f"{level}_fastgrade"))
                by_clock = {}
                for name, figures in clocks.items():
                    group = re.sub(r"\d+$", "*", name)
                    by_clock[group] = min(by_clock.get(group, 1e9), figures[corner])
                listing = ", ".join(f"{name} {value:.1f}" for name, value in by_clock.items())
                lines.append(f"{level:<11} {mode:<6} {corner:<6} {'/'.join(sorted(tags)):<7} {flow:7.1f} {clock:<10} "
                             f"{signoff:8.1f} {fast:10.1f} {signoff - flow:6.1f}  {listing}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", default="final")
    parser.add_argument("--corners", nargs="+", default=["fast"])
    parser.add_argument("--dumps", type=Path, default=OUT)
    args = parser.parse_args()
    lines = []
    for corner in args.corners:
        lines += correlation_table(args.dumps, args.stage, corner) + [""]
    lines += signoff_table()
    text = "\n".join(lines) + "\n"
    (args.dumps / "summary.txt").write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
