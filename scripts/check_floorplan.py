#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets.

usage: check_floorplan.py BLOCK DEF
"""
import os
import re
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# targets
LANE_UTILIZATION = (0.54, 0.64)
LINK_PINS = re.compile(r"^(rx_rst_n|rx_clk|rx_data\d?)(\[\d+\])?$")
EAST_PINS = re.compile(r"^(tp_valid|tp_data)(\[\d+\])?$")
TOP_LAYER = {"tpg_lane": "M6", "coupar_tpg": "M7"}
SCAN_CHAINS = {"tpg_lane": 2, "coupar_tpg": 16}
SYNC_FIRST_STAGE = re.compile(r"_sync[./]stage1")


def tcl_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^set (\w+) (.+)$", line.strip())
        if match:
            settings[match.group(1)] = match.group(2).strip("{}\"")
    return settings


def lef_sizes(paths):
    sizes, macro = {}, None
    for path in paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": defaultdict(list)}
    section, text = None, open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design.update(units=units, die=die)
    for statement in text.split(";"):
        lines = statement.strip().splitlines()
        while lines and not lines[0].strip().startswith("-"):
            words = lines.pop(0).split()
            if words[:1] == ["END"]:
                section = None
            elif words and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
        statement = "\n".join(lines).replace("\\", "")
        words = statement.split()
        if not words or words[0] != "-":
            continue
        if section == "COMPONENTS":
            name, master = words[1], words[2]
            place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            x, y = (int(place.group(2)) / units, int(place.group(3)) / units) if place else (None, None)
            design["components"][name] = {"master": master, "x": x, "y": y,
                                          "orient": place.group(4) if place else None}
        elif section == "PINS":
            name = words[1]
            layer = re.search(r"\+ LAYER (\w+)", statement)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            use = re.search(r"\+ USE (\w+)", statement)
            design["pins"][name] = {
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(2)) / units if place else None,
                "y": int(place.group(3)) / units if place else None,
                "use": use.group(1) if use else "SIGNAL"}
        elif section == "NETS":
            net = words[1]
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement):
                design["nets"][net].append((inst, pin))
    return design


def check_pins(block, design, settings, faults):
    _, south, _, north = design["die"]
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["y"] is None:
            faults.append(f"pin {name} is not placed")
            continue
        side = "south" if abs(pin["y"] - south) < 1.0 else "north" if abs(pin["y"] - north) < 1.0 else "side"
        wanted = "south" if LINK_PINS.match(name) or EAST_PINS.match(name) else "north"
        if side != wanted:
            faults.append(f"pin {name} is on the {side} edge, not the {wanted}")
        if pin["layer"] != settings["pin_layer"]:
            faults.append(f"pin {name} is on {pin['layer']}, not {settings['pin_layer']}")


def check_layers(block, design, settings, faults):
    top = TOP_LAYER[block]
    for key in ("signal_layers", "clock_layers"):
        highest = settings[key].split("-")[-1]
        if int(highest[1:]) > int(top[1:]):
            faults.append(f"{key} {settings[key]} reach above {top}")
    if settings["top_layer"] != top:
        faults.append(f"top_layer is {settings['top_layer']}, not {top}")
    supply_layers = {pin["layer"] for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")}
    if block == "tpg_lane" and supply_layers != {"M6"}:
        faults.append(f"supply pins are on {sorted(supply_layers)}, not M6")


def check_placement(block, design, sizes, geometry, faults):
    x0, y0, x1, y1 = design["die"]
    cell_area, macros = 0.0, []
    for name, comp in design["components"].items():
        width, height = sizes.get(comp["master"], (0.0, 0.0))
        if comp["x"] is None:
            faults.append(f"{name} is not placed")
            continue
        if comp["x"] < x0 or comp["y"] < y0 or comp["x"] + width > x1 + 1e-6 or comp["y"] + height > y1 + 1e-6:
            faults.append(f"{name} lies outside the die")
        if comp["master"].startswith(("tpg_lane", "fakeram")):
            macros.append((name, comp, width, height))
        else:
            cell_area += width * height
    margin = float(geometry["row_margin"])
    core_area = (x1 - x0) * (y1 - y0 - 2 * margin)
    utilization = cell_area / (core_area - sum(w * h for _, _, w, h in macros))
    print(f"utilization {utilization:.1%} of the free core")
    if block == "tpg_lane" and not LANE_UTILIZATION[0] <= utilization <= LANE_UTILIZATION[1]:
        faults.append(f"lane utilization {utilization:.1%} is outside {LANE_UTILIZATION}")
    if block != "coupar_tpg":
        return

    # macros: lanes in columns at the south, SRAMs mirrored above their lane
    channel = float(geometry["channel_width"])
    south_strip = float(geometry["south_strip"])
    lanes = {}
    for name, comp, width, height in macros:
        lane = re.match(r"u_lane(\d+)$", name)
        if lane:
            lanes[int(lane.group(1))] = (comp, width, height)
            if comp["orient"] != "N":
                faults.append(f"{name} is turned {comp['orient']}, not N")
            if comp["y"] < south_strip:
                faults.append(f"{name} starts {comp['y']} um up, inside the south strip")
    pitch = lanes[0][1] + channel
    for index, (comp, width, height) in lanes.items():
        if abs(comp["x"] - index * pitch) > 1e-3:
            faults.append(f"u_lane{index} is at x {comp['x']}, not in column {index}")
    for name, comp, width, height in macros:
        sram = re.match(r"u_template(\d+)", name)
        if not sram:
            continue
        lane = lanes[int(sram.group(1))]
        if comp["orient"] != "N":
            faults.append(f"{name} is turned {comp['orient']}, not N with its pins facing west")
        if not (lane[0]["x"] <= comp["x"] and comp["x"] + width <= lane[0]["x"] + lane[1]
                and comp["y"] >= lane[0]["y"] + lane[2]):
            faults.append(f"{name} does not stand above its lane")

    # keep-outs: no cell in a channel or over a macro and its halo
    halo = channel / 2
    for name, comp in design["components"].items():
        if comp["master"].startswith(("tpg_lane", "fakeram")) or comp["x"] is None:
            continue
        width, height = sizes.get(comp["master"], (0.0, 0.0))
        for macro, box, macro_width, macro_height in macros:
            if (comp["x"] < box["x"] + macro_width + halo - 1e-6 and box["x"] - halo < comp["x"] + width - 1e-6
                    and comp["y"] < box["y"] + macro_height + halo - 1e-6 and box["y"] - halo < comp["y"] + height - 1e-6):
                faults.append(f"{name} stands in the keep-out of {macro}")
                break


def check_chains(block, design, faults):
    """Trace each chain back from its scan output, through buffers, flops (SI)
    and lockup latches (D), to the port or lane pin where it must start."""
    masters = {name: comp["master"] for name, comp in design["components"].items()}
    net_of, driver, gate_of = {}, {}, {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
            if pin == "GCLK" and masters.get(inst, "").startswith("ICG"):
                gate_of[net] = inst
            is_output = (pin in ("QN", "Q", "Y") or inst == "PIN" and pin.startswith("scan_in")
                         or inst.startswith("u_lane") and pin.startswith("scan_out"))
            if is_output:
                driver[net] = (inst, pin)
    # Spare flops stay off the chains, with their scan pins tied.
    spare_flops = {name for name, master in masters.items()
                   if master.startswith("SDF") and name.startswith("spare_")}
    scan_flops = {name for name, master in masters.items() if master.startswith("SDF")} - spare_flops

    # A flop behind a clock gate is on the clock of the gate's own clock pin.
    def clock_root(net):
        while net in gate_of:
            net = net_of.get((gate_of[net], "CLK"))
        return net
    seen = set()
    for chain in range(SCAN_CHAINS[block]):
        if block == "tpg_lane":
            start = ("PIN", f"scan_in[{chain}]")
        else:
            start = (f"u_lane{chain // 2}", f"scan_out[{chain % 2}]")
        order, net = [], net_of.get(("PIN", f"scan_out[{chain}]"))
        while net in driver and driver[net] != start and len(order) <= len(masters):
            inst, pin = driver[net]
            master = masters.get(inst, "")
            if master.startswith("SDF"):
                order.append((inst, clock_root(net_of.get((inst, "CLK"))), "flop"))
                net = net_of.get((inst, "SI"))
            elif master.startswith("DLL"):
                order.append((inst, clock_root(net_of.get((inst, "CLK"))), "latch"))
                net = net_of.get((inst, "D"))
            elif master.startswith(("BUF", "INV", "HB")):
                net = net_of.get((inst, "A"))
            else:
                break
        if driver.get(net) != start:
            faults.append(f"chain {chain} does not reach {start[1]} of {start[0]} "
                          f"({len(order)} cells traced back)")
        order.reverse()
        flops = [inst for inst, _, kind in order if kind == "flop"]
        seen.update(flops)
        if flops and SYNC_FIRST_STAGE.search(flops[-1]):
            faults.append(f"chain {chain} ends on a synchronizer's first stage {flops[-1]}")
        for (_, previous, kind_a), (_, current, kind_b) in zip(order, order[1:]):
            if kind_a == kind_b == "flop" and previous != current:
                faults.append(f"chain {chain} changes clock from {previous} to {current} "
                              "without a lockup latch")
                break
        latches = sum(1 for _, _, kind in order if kind == "latch")
        print(f"chain {chain}: {len(flops)} flops, {latches} lockup latches")
    missing = scan_flops - seen
    if missing:
        faults.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    chained_spares = spare_flops & seen
    if chained_spares:
        faults.append(f"{len(chained_spares)} spare flops are on a chain, such as {sorted(chained_spares)[0]}")
    print(f"spare flops off the chains: {len(spare_flops)}")


def main():
    block, def_path = sys.argv[1], sys.argv[2]
    settings = tcl_settings(os.path.join(ROOT, "flow", block, "setup.tcl"))
    geometry = tcl_settings(os.path.join(ROOT, "flow", "lib", "geometry.tcl"))
    lefs = [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs.append(os.path.join(PLATFORM, "lef", "fakeram7_256x32.lef"))
    lane_lef = os.path.join(os.path.dirname(def_path), "..", "tpg_lane", "final", "tpg_lane.lef")
    if block == "coupar_tpg":
        lefs.append(lane_lef)
    design = read_def(def_path)
    faults = []
    check_pins(block, design, settings, faults)
    check_layers(block, design, settings, faults)
    check_placement(block, design, lef_sizes(lefs), geometry, faults)
    check_chains(block, design, faults)
    for fault in faults[:40]:
        print(f"FAIL {fault}")
    print(f"{block}: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
