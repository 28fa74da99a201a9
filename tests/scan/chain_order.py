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
outputs = {plain(port): plain(net) for port, net in re.findall(r"^\s*assign\s+(scan_out\[\d+\])\s*=\s*([^;]+);", text, re.M)}

# follow each chain from scan_in through SI and QN to scan_out
faults = 0
listed = 0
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
        if pins.get("SI") != previous:
            problem = f"flop {position} ({name}) takes SI from {pins.get('SI')}, not {previous}"
            break
        previous = pins.get("QN")
    if problem is None and outputs.get(f"scan_out[{number}]", f"scan_out[{number}]") != previous:
        problem = f"scan_out[{number}] is not driven by the QN of the last flop"
    if problem:
        faults += 1
        print(f"chain_order: chain {number}: {problem}")

if listed != len(flops):
    faults += 1
    print(f"chain_order: the list holds {listed} flops, the netlist {len(flops)}")
print(f"chain_order: {len(flops)} scan flops, {faults} faults")
sys.exit(1 if faults else 0)
