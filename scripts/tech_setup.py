#!/usr/bin/env python3
"""Technology set-up of the layout flow, generated from the installed ASAP7 platform.

Reads the platform's configuration, track and RC files and its Liberty cell names, and
writes the set-up of one block and its memory macros into one folder. The set-up only
removes or tightens what the platform gives, with two exceptions: the scan flop SDFH
and the clock gate ICGx1 are allowed although the stock dont-use list bars SDF* and ICG*,
because the kit's Liberty has no test_cell data for OpenROAD's scan commands, so the
project swaps scan flops and instantiates its clock gates itself.
"""

import argparse
import fnmatch
import gzip
import os
import re
import sys

CORNERS = ["slow", "typical", "fast"]
VT_TAGS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}

# Vt flavours that synthesis and repair may use; SLVT stays out to hold its share under 28%
SYNTH_VTS = ["RVT", "LVT"]

# flops and latches that have no scan twin or no use here
EXTRA_DONT_USE = [
    "DFFHQx4_ASAP7_75t_*",
    "DFFLQ*_ASAP7_75t_*",
    "DFFASRHQN*_ASAP7_75t_*",
    "DHLx*_ASAP7_75t_*",
    "DLLx*_ASAP7_75t_*",
    "SDFL*_ASAP7_75t_*",
    "ICGx2*_ASAP7_75t_*",
    "ICGx3*_ASAP7_75t_*",
    "ICGx4*_ASAP7_75t_*",
    "ICGx5*_ASAP7_75t_*",
    "ICGx6*_ASAP7_75t_*",
    "ICGx8*_ASAP7_75t_*",
]

# allowed against the stock list
ALLOWED = ["SDFHx1_ASAP7_75t_*", "SDFHx2_ASAP7_75t_*", "SDFHx3_ASAP7_75t_*", "SDFHx4_ASAP7_75t_*", "ICGx1_ASAP7_75t_*"]

CTS_BUFFERS = ["BUFx4_ASAP7_75t_L", "BUFx8_ASAP7_75t_L", "BUFx12f_ASAP7_75t_L"]

# Capacitance raised to what extraction of the routed block gives per um of path on the layer.
# M2 carries the landing metal of the vias from M1 and to M3, which the path length leaves out.
# The factor comes from the per-layer extraction of run final-1 (0.2089 against 0.1845 fF/um).
# Only raising is allowed, so that the set-up never eases the estimate.
CAP_CALIBRATION = {"M2": 1.13}

# The gated build routes the clock trunks and the long nets of late paths on M6 and M7, where the
# wires lie closer together, and its extraction gave 0.1634 fF/um on M7 against the table's 0.1470
# (run gated-11). Raised by 1.08, the table lies between that and the
# 0.1543 of release 1.0's final-12, within 3% of both.
GATED_CAP_CALIBRATION = {"M7": 1.08}


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def make_variable(config, name):
    values = []
    joined = re.sub(r"\\\n", " ", config)
    for line in joined.splitlines():
        match = re.match(r"export\s+" + name + r"\s*\+?=\s*(.*)", line)
        if match:
            values += match.group(1).split()
    return values


def platform_libs(config, lib_dir, role, vt):
    prefix = {"slow": "WC", "typical": "TC", "fast": "BC"}[role]
    templates = make_variable(config, prefix + "_NLDM_LIB_FILES_T")
    if len(templates) != 5:
        sys.exit("tech_setup: %s_NLDM_LIB_FILES_T should list five files" % prefix)
    files = [t.replace("$(LIB_DIR)", lib_dir).replace("PLACEHOLDER", VT_TAGS[vt]) for t in templates]
    for path in files:
        if not os.path.exists(path):
            sys.exit("tech_setup: missing %s" % path)
    return files


def macro_view(path, macro, role, out):
    """Copy a typical-only macro view under a library name of its corner.

    A timer with two corners loaded skips a second library of the same name, so the fast
    corner would time the memories with no view at all.
    """
    if role == "typical":
        return path
    text = read_text(path)
    head = "library(%s)" % macro
    if not text.startswith(head):
        sys.exit("tech_setup: %s does not begin with %s" % (path, head))
    folder = os.path.join(os.path.abspath(out), "macros_" + role)
    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, macro + ".lib")
    with open(copy, "w") as handle:
        handle.write("library(%s_%s)" % (macro, role) + text[len(head):])
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--macros", nargs="*", default=[], help="the block's memory macros, as the kit names them")
    parser.add_argument("--clock-gate-bits", type=int, default=0, help="the block's clock-gating setting")
    args = parser.parse_args()

    platform = args.platform
    lib_dir = os.path.join(platform, "lib/NLDM")
    os.makedirs(args.out, exist_ok=True)
    print("tech_setup: platform %s" % platform)

    # read the platform's lists
    config = read_text(os.path.join(platform, "config.mk"))
    stock_dont_use = make_variable(config, "DONT_USE_CELLS")
    if not stock_dont_use:
        sys.exit("tech_setup: no DONT_USE_CELLS in the platform configuration")
    print("tech_setup: stock dont-use %s" % " ".join(stock_dont_use), flush=True)

    # collect the cell names of every library in use
    libs = {}
    cells = set()
    vt_cells = {vt: set() for vt in SYNTH_VTS}
    for role in CORNERS:
        files = []
        for vt in SYNTH_VTS:
            for path in platform_libs(config, lib_dir, role, vt):
                files.append(path)
                names = re.findall(r"^\s*cell\s*\(\s*(\w+)\s*\)", read_text(path), re.M)
                cells.update(names)
                vt_cells[vt].update(names)
        for macro in args.macros:
            path = os.path.join(lib_dir, macro + ".lib")
            if not os.path.exists(path):
                sys.exit("tech_setup: missing macro view %s" % path)
            files.append(macro_view(path, macro, role, args.out))
        libs[role] = files

    # derive the dont-use list
    def matches(patterns, cell):
        return any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns)

    dont_use = sorted(c for c in cells if matches(stock_dont_use + EXTRA_DONT_USE, c) and not matches(ALLOWED, c))
    synth_dont_use = sorted(set(dont_use) | {c for c in cells if fnmatch.fnmatchcase(c, "SDFH*") or fnmatch.fnmatchcase(c, "ICG*")})
    allowed = sorted(c for c in cells if matches(ALLOWED, c))
    for cell in CTS_BUFFERS:
        if cell not in cells:
            sys.exit("tech_setup: clock buffer %s is not in the libraries" % cell)
    print("tech_setup: %d cells, %d barred in layout, %d barred in synthesis, %d allowed against the stock list"
          % (len(cells), len(dont_use), len(synth_dont_use), len(allowed)))

    # copy the tracks, without the pad layer
    tracks = []
    for line in read_text(os.path.join(platform, "openRoad/make_tracks.tcl")).splitlines():
        if line.startswith("make_tracks M"):
            tracks.append(line)
    if len(tracks) < 9:
        sys.exit("tech_setup: track definitions incomplete")

    # copy the per-layer RC, signal layers and vias
    rc = []
    for line in read_text(os.path.join(platform, "setRC.tcl")).splitlines():
        if line.startswith("set_layer_rc") or line.startswith("set_wire_rc"):
            rc.append(line)
    if not any("-layer M7" in line for line in rc):
        sys.exit("tech_setup: RC table lacks M7")

    # raise the calibrated capacitances
    calibration = dict(CAP_CALIBRATION)
    if args.clock_gate_bits > 0:
        calibration.update(GATED_CAP_CALIBRATION)
    for layer, factor in calibration.items():
        if factor < 1.0:
            sys.exit("tech_setup: calibration of %s would ease the estimate" % layer)
        for index, line in enumerate(rc):
            match = re.match(r"(set_layer_rc -layer %s -resistance \S+ -capacitance )(\S+)$" % layer, line)
            if match:
                rc[index] = "%s%.5E" % (match.group(1), float(match.group(2)) * factor)
                break
        else:
            sys.exit("tech_setup: no capacitance of %s to calibrate" % layer)
        print("tech_setup: %s capacitance raised by %.2f" % (layer, factor))

    # add the supply layers' resistance from the extraction rules, which the table leaves out
    rules = read_text(os.path.join(platform, "rcx_patterns.rules"))
    for number in (8, 9):
        match = re.search(r"^Metal %d RESOVER 0\nDIST count \d+ width [\d.]+\n\S+ \S+ \S+ ([\d.eE+-]+)" % number, rules, re.M)
        if not match:
            sys.exit("tech_setup: no resistance for M%d in the extraction rules" % number)
        rc.append("set_layer_rc -layer M%d -resistance %s" % (number, match.group(1)))

    # write the set-up
    header = "# Generated by scripts/tech_setup.py from %s; do not edit.\n" % platform
    with open(os.path.join(args.out, "tracks.tcl"), "w") as handle:
        handle.write(header + "\n".join(tracks) + "\n")
    with open(os.path.join(args.out, "layer_rc.tcl"), "w") as handle:
        handle.write(header + "\n".join(rc) + "\n")
    with open(os.path.join(args.out, "setup.tcl"), "w") as handle:
        handle.write(header)
        handle.write("set tech_lef %s\n" % os.path.join(platform, "lef/asap7_tech_1x_201209.lef"))
        cell_lefs = [os.path.join(platform, "lef/asap7sc7p5t_28_%s_1x_220121a.lef" % VT_TAGS[vt]) for vt in SYNTH_VTS]
        macro_lefs = [os.path.join(platform, "lef/%s.lef" % m) for m in args.macros]
        handle.write("set cell_lefs {%s}\n" % " ".join(cell_lefs))
        handle.write("set macro_lefs {%s}\n" % " ".join(macro_lefs))
        for role, files in libs.items():
            handle.write("set %s_libs {%s}\n" % (role, " ".join(files)))
        handle.write("set dont_use {%s}\n" % " ".join(dont_use))
        handle.write("set synth_dont_use {%s}\n" % " ".join(synth_dont_use))
        handle.write("set cts_buffers {%s}\n" % " ".join(CTS_BUFFERS))
        handle.write("set gds_files {%s}\n" % " ".join(os.path.join(platform, "gds/asap7sc7p5t_28_%s_220121a.gds" % VT_TAGS[vt]) for vt in SYNTH_VTS))
        handle.write("set site asap7sc7p5t\n")
        handle.write("set tap_cell TAPCELL_ASAP7_75t_R\n")
        handle.write("set tie_high {TIEHIx1_ASAP7_75t_R H}\n")
        handle.write("set tie_low {TIELOx1_ASAP7_75t_R L}\n")
        # each flavour's rows take only its own fillers
        fillers = ["%s_ASAP7_75t_%s" % (name, VT_TAGS[vt]) for vt in SYNTH_VTS
                   for name in ("FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")]
        handle.write("set fill_cells {%s}\n" % " ".join(fillers))
        handle.write("set min_routing_layer M2\nset max_routing_layer M7\n")
    with open(os.path.join(args.out, "setup.mk"), "w") as handle:
        handle.write(header)
        for role, files in libs.items():
            handle.write("%s_LIBS = %s\n" % (role.upper(), " ".join(files)))
        handle.write("SYNTH_DONT_USE = %s\n" % " ".join(synth_dont_use))
    with open(os.path.join(args.out, "allowed.txt"), "w") as handle:
        handle.write(header + "\n".join(allowed) + "\n")

    # write the cell lists one cell a line
    lists = {
        "dont_use.txt": ("cells barred in layout", dont_use),
        "synth_dont_use.txt": ("cells barred in synthesis, which also keeps out scan flops and clock gates", synth_dont_use),
        "cts_buffers.txt": ("buffers of the clock-tree builder", CTS_BUFFERS),
    }
    for vt in SYNTH_VTS:
        lists["vt_%s.txt" % vt.lower()] = ("%s cells, one of the flavours loaded" % vt, sorted(vt_cells[vt]))
    barred_vts = [vt for vt in VT_TAGS if vt not in SYNTH_VTS]
    for name, (title, names) in lists.items():
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write(header)
            handle.write("# %s\n" % title)
            if name.startswith("vt_"):
                handle.write("# Only the %s libraries are loaded, so no %s cell can be used.\n"
                             % (" and ".join(SYNTH_VTS), " or ".join(barred_vts)))
            handle.write("\n".join(names) + "\n")
    print("tech_setup: cell lists %s" % " ".join(sorted(lists)))
    print("tech_setup: wrote %s" % args.out)


if __name__ == "__main__":
    main()
