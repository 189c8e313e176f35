#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist and write what the shift test expects.

usage: scan_chains.py LEVEL OUT.svh NETLIST [NETLIST ...]

Each chain is followed from its scan_in port through SI pins, lockup latches,
buffers and inverters, and into and out of lane copies, to its scan_out port.
"""
import math
import re
import sys

SCAN_FLOP = re.compile(r"^SDF([HL])x\d+_ASAP7_75t_(R|L|SL)$")
LATCH = re.compile(r"^DLLx\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")

NAME = r"(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+" + NAME + r"\s*\((.*)\);\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+" + NAME + r"\s*=\s*" + NAME + r"\s*;\s*$")


def clean(name):
    return name.strip().lstrip("\\")


class Module:
    def __init__(self, name):
        self.name = name
        self.instances = {}
        self.loads = {}
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def parse(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for body in re.findall(r"^module\s.*?^endmodule", text, re.S | re.M):
            name = re.match(r"module\s+(\w+)", body).group(1)
            module = Module(name)
            for statement in body.split(";\n"):
                statement = statement + ";"
                assign = ASSIGN.match(statement)
                if assign:
                    module.alias[clean(assign.group(1))] = clean(assign.group(2))
                    continue
                match = INSTANCE.match(statement)
                if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
                    continue
                pins = {}
                for pin, net in CONNECTION.findall(match.group(3)):
                    if net.startswith("{"):
                        bits = [clean(bit) for bit in net.strip("{}").split(",")]
                        for index, bit in enumerate(reversed(bits)):
                            pins[f"{pin}[{index}]"] = bit
                    else:
                        pins[pin] = clean(net)
                module.instances[clean(match.group(2))] = (match.group(1), pins)
            for instance, (master, pins) in module.instances.items():
                for pin, net in pins.items():
                    module.loads.setdefault(module.net(net), []).append((instance, pin))
            modules[name] = module
    return modules


def next_time(time, element):
    """Time in cycles after posedge 0 at which an element passes a bit on."""
    if element == "H":
        return math.floor(time) + 1
    if element == "L":
        half = math.floor(time) + 0.5
        return half if half > time else half + 1
    if time - math.floor(time) >= 0.5:
        return time
    return math.floor(time) + 0.5


def step(modules, module, net, path):
    """The next scan element on a net: (kind, module, instance, path, output net, inverted)."""
    found = []
    pending = [(net, False)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        current = modules[module].net(current)
        if current in seen:
            continue
        seen.add(current)
        ends = {modules[module].net(f"scan_out[{bit}]"): f"scan_out[{bit}]" for bit in range(64)}
        if current in ends:
            found.append(("end", module, ends[current], path, None, inverted))
        for instance, pin in modules[module].loads.get(current, []):
            master, pins = modules[module].instances[instance]
            if SCAN_FLOP.match(master) and pin == "SI":
                edge = SCAN_FLOP.match(master).group(1)
                found.append((edge, module, instance, path, pins["QN"], not inverted))
            elif LATCH.match(master) and pin == "D":
                found.append(("latch", module, instance, path, pins["Q"], inverted))
            elif master in modules and pin.startswith("scan_in"):
                found.append(("enter", master, instance, path, pin, inverted))
            elif BUFFER.match(master) and pin == "A":
                pending.append((pins["Y"], inverted))
            elif INVERTER.match(master) and pin == "A":
                pending.append((pins["Y"], not inverted))
    if len(found) != 1:
        raise ValueError(f"{len(found)} scan elements load net {path}{net} in {module}")
    return found[0]


def trace(modules, top, chain):
    stack = []
    module = top
    path = ""
    net = f"scan_in[{chain}]"
    time = 0.0
    inverted = False
    flops = 0
    for _ in range(100000):
        kind, module_name, instance, where, output, flip = step(modules, module, net, path)
        inverted ^= flip
        if kind == "end":
            if not stack:
                return flops, math.floor(time) + 1, inverted
            port = instance
            module, path, lane_instance = stack.pop()
            net = modules[module].instances[lane_instance][1][port]
            continue
        if kind == "enter":
            stack.append((module, path, instance))
            net = output
            module = module_name
            path = f"{path}{instance}/"
            continue
        time = next_time(time, kind if kind in ("H", "L") else "latch")
        if kind in ("H", "L"):
            flops += 1
        net = output
    raise ValueError(f"chain {chain} does not end")


def main():
    level, output, netlists = sys.argv[1], sys.argv[2], sys.argv[3:]
    modules = parse(netlists)
    top = modules[level]
    chains = sorted(int(n) for n in re.findall(r"scan_in\[(\d+)\]", " ".join(top.loads)))
    if not chains:
        raise SystemExit(f"no scan_in ports in {level}")
    results = [trace(modules, level, chain) for chain in range(max(chains) + 1)]
    with open(output, "w") as handle:
        handle.write(f"localparam int CHAINS = {len(results)};\n")
        for field, index in (("FLOPS", 0), ("LATENCY", 1)):
            values = ", ".join(str(result[index]) for result in results)
            handle.write(f"localparam int {field} [CHAINS] = '{{{values}}};\n")
        values = ", ".join(str(int(result[2])) for result in results)
        handle.write(f"localparam bit INVERTED [CHAINS] = '{{{values}}};\n")
    for chain, (flops, latency, inverted) in enumerate(results):
        print(f"chain {chain}: {flops} flops, {latency} cycles, {'inverted' if inverted else 'true'}")


if __name__ == "__main__":
    main()
