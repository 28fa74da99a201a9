#!/usr/bin/env python3
# LVT cell models for netlist simulation

import glob
import re
import sys

netlist, stdcell, target = sys.argv[1:]

# collect the port lists of the kit's cell models
models = {}
for path in sorted(glob.glob(stdcell + "/asap7sc7p5t_*.v")):
    for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", open(path).read(), re.M | re.S):
        name, ports, body = match.groups()
        directions = {}
        for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
            for port in re.split(r"\s*,\s*", names.strip()):
                directions[port] = kind
        models[name] = [(port.strip(), directions.get(port.strip())) for port in ports.split(",")]

# wrap each LVT cell of the netlist around the RVT model of the same function
used = sorted(set(re.findall(r"^\s*(\w+_ASAP7_75t_[A-Z]+)\s", open(netlist).read(), re.M)))
missing = []
lines = ["`timescale 1ns/10ps", ""]
wrapped = 0
for cell in used:
    if cell in models:
        continue
    rvt = re.sub(r"_ASAP7_75t_[A-Z]+$", "_ASAP7_75t_R", cell)
    if rvt not in models or any(kind is None for _, kind in models[rvt]):
        missing.append(cell)
        continue
    ports = models[rvt]
    lines.append(f"module {cell} ({', '.join(port for port, _ in ports)});")
    lines += [f"  {kind} {port};" for port, kind in ports]
    lines.append(f"  {rvt} u_rvt ({', '.join(f'.{port}({port})' for port, _ in ports)});")
    lines += ["endmodule", ""]
    wrapped += 1

if missing:
    sys.exit("lvt_models: no model for " + " ".join(missing))
open(target, "w").write("\n".join(lines))
print(f"lvt_models: {len(used)} cell types in {netlist}, {wrapped} LVT types wrapped around their RVT model")
