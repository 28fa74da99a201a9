#!/usr/bin/env python3
# Chain order of a stitched netlist against the chain list

import re
import sys

netlist, chain_list = sys.argv[1:]
text = open(netlist).read()


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


# collect the pins of every scan flop
flops = {}
for master, name, body in re.findall(r"^\s*(SDF\w+)\s+(\S+)\s+\((.*?)\);", text, re.M | re.S):
    flops[plain(name)] = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
aliases = {plain(port): plain(net) for port, net in re.findall(r"^\s*assign\s+(scan_out\[\d+\])\s*=\s*([^;]+);", text, re.M)}

# Collect buffers and inverters, which layout puts on shift paths for hold and drive. A chain may
# pass through them, and an inverter flips the data that the next flop takes.
stages = {}
for master, name, body in re.findall(r"^\s*((?:BUF|HB|INV)\w+)\s+(\S+)\s+\((.*?)\);", text, re.M | re.S):
    pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    if "A" in pins and "Y" in pins:
        stages.setdefault(pins["A"], []).append((pins["Y"], master.startswith("INV")))


def reach(net):
    """Nets that a net drives through buffers and inverters, with their inversion."""
    found = {net: False}
    pending = [net]
    while pending:
        current = pending.pop()
        for output, inverting in stages.get(current, []):
            if output not in found:
                found[output] = found[current] != inverting
                pending.append(output)
    return found


# follow each chain from scan_in through SI and QN to scan_out
faults = 0
listed = 0
staged = 0
for line in open(chain_list):
    words = line.split()
    if not words:
        continue
    number = int(words[0])
    names = [plain(word) for word in words[1:]]
    listed += len(names)
    previous = f"scan_in[{number}]"
    problem = None
    for position, name in enumerate(names):
        pins = flops.get(name)
        if pins is None:
            problem = f"flop {position} ({name}) is no scan flop of the netlist"
            break
        driven = reach(previous)
        if pins.get("SI") not in driven:
            problem = f"flop {position} ({name}) takes SI from {pins.get('SI')}, which {previous} does not drive"
            break
        if driven[pins.get("SI")]:
            problem = f"flop {position} ({name}) takes SI through an odd number of inverters from {previous}"
            break
        staged += pins.get("SI") != previous
        previous = pins.get("QN")
    if problem is None:
        port = f"scan_out[{number}]"
        driven = reach(previous)
        if aliases.get(port, port) not in driven:
            problem = f"{port} is not driven by the QN of the last flop"
        elif driven[aliases.get(port, port)]:
            problem = f"{port} takes the last QN through an odd number of inverters"
    if problem:
        faults += 1
        print(f"chain_order: chain {number}: {problem}")

if listed != len(flops):
    faults += 1
    print(f"chain_order: the list holds {listed} flops, the netlist {len(flops)}")
print(f"chain_order: {len(flops)} scan flops, {staged} shift paths through buffers, {faults} faults")
sys.exit(1 if faults else 0)
