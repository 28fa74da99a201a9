#!/usr/bin/env python3
"""GDS merge of the routed block"""

import argparse
import collections
import os
import re
import sys
import time

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
START = time.time()

# via placed after a point of a route
VIA_USE = re.compile(
    r"\)\s+(?:MASK\s+\d+\s+)?([A-Za-z_][^\s()+;]*)"
    r"(?:\s+(?:N|S|E|W|FN|FS|FE|FW)\b)?(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?")
NOT_VIAS = {"NEW", "RECT", "VIRTUAL", "MASK"}


def say(text):
    print("merge_gds %6.1f s: %s" % (time.time() - START, text), flush=True)


def fail(problems):
    for problem in problems:
        print("merge_gds: ERROR " + problem, flush=True)
    sys.exit("merge_gds: FAILED with %d problem(s)" % len(problems))


def tcl_lists(path):
    values = {}
    for line in open(path):
        match = re.match(r"set\s+(\w+)\s+(?:\{(.*)\}|(\S+))\s*$", line)
        if match:
            values[match.group(1)] = (match.group(2) if match.group(2) is not None else match.group(3)).split()
    return values


def lef_macros(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^MACRO\s+(\S+)\s*$", open(path).read(), re.M))
    return names


def scan_def(path):
    design = None
    masters = collections.Counter()
    vias = collections.Counter()
    signal_vias = 0
    section = None
    statement = ""
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section is None and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif section == "COMPONENTS":
                statement += line
                if line.rstrip().endswith(";"):
                    masters[statement.split()[2]] += 1
                    statement = ""
            elif section in ("NETS", "SPECIALNETS"):
                for match in VIA_USE.finditer(line):
                    name = match.group(1)
                    if name in NOT_VIAS:
                        continue
                    count = int(match.group(2)) * int(match.group(3)) if match.group(2) else 1
                    vias[name] += count
                    if section == "NETS":
                        signal_vias += count
    return design, masters, vias, signal_vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default=os.path.join(ROOT, "build/flow/final.def"))
    parser.add_argument("--tech", default=os.path.join(ROOT, "build/tech/setup.tcl"))
    parser.add_argument("--layers", default=os.path.join(PLATFORM, "KLayout/asap7.lyt"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build/flow/final.gds"))
    args = parser.parse_args()

    # collect the inputs
    setup = tcl_lists(args.tech)
    lefs = setup["tech_lef"] + setup["cell_lefs"] + setup["macro_lefs"]
    gds_files = setup["gds_files"]
    missing = [path for path in [args.def_file, args.layers] + lefs + gds_files if not os.path.isfile(path)]
    if missing:
        fail(["missing input " + path for path in missing])
    abstracts = lef_macros(setup["macro_lefs"])
    say("DEF %s, %d LEF files, %d cell GDS files, macro abstracts %s"
        % (args.def_file, len(lefs), len(gds_files), " ".join(sorted(abstracts))))

    # count what the DEF places
    design, masters, vias, signal_vias = scan_def(args.def_file)
    if design is None:
        fail(["no DESIGN statement in " + args.def_file])
    say("DEF %s: %d instances of %d cells, %d via placements (%d on signal nets) of %d vias"
        % (design, sum(masters.values()), len(masters), sum(vias.values()), signal_vias, len(vias)))

    # Give the reader every LEF by its absolute path. The platform's layer file names its LEFs
    # relative to the DEF's folder, and a via whose LEF is not found is dropped with only a warning.
    technology = db.Technology()
    technology.load(args.layers)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in lefs]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layout_files = [os.path.abspath(path) for path in gds_files]

    # read the DEF with the cells' layouts
    layout = db.Layout()
    layout.read(args.def_file, options)
    top_names = [cell.name for cell in layout.top_cells()]
    if top_names != [design]:
        fail(["top cells %s, expected only %s" % (top_names, design)])
    top = layout.cell(design)
    placed = collections.Counter()
    for instance in top.each_inst():
        placed[instance.cell.name] += instance.size()
    say("read %d cells into %s (%d instances)" % (layout.cells(), design, sum(placed.values())))

    # resolve every placed cell and count its copies
    problems = []
    for master, count in sorted(masters.items()):
        cell = layout.cell(master)
        if cell is None:
            problems.append("cell %s of the DEF was not read" % master)
            continue
        if placed[master] != count:
            problems.append("cell %s: %d instances in the DEF, %d in the layout" % (master, count, placed[master]))
        if master in abstracts:
            # A fakeram instance points to an empty structure of the macro's name. The platform
            # ships no layout for these macros, so the GDS keeps only each copy's name, origin
            # and orientation, and layout checks take the macro as a black box by its LEF.
            cell.ghost_cell = False
            if not cell.is_empty():
                problems.append("macro %s has shapes although it is declared an abstract" % master)
        elif cell.is_ghost_cell() or cell.is_empty():
            problems.append("cell %s has no layout in %s" % (master, " ".join(gds_files)))
    say("resolved %d cell masters, %d of them macro abstracts"
        % (len(masters), len(set(masters) & abstracts)))

    # check every via of the DEF and how often it is placed
    prefix = config.via_cellname_prefix
    for name, count in sorted(vias.items()):
        cell = layout.cell(prefix + name)
        if cell is None or cell.is_empty():
            problems.append("via %s is missing from the layout" % name)
        elif placed[cell.name] != count:
            problems.append("via %s: %d placements in the DEF, %d in the layout" % (name, count, placed[cell.name]))
    expected = set(masters) | {prefix + name for name in vias}
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name not in expected:
            problems.append("cell %s is in the layout but not in the DEF" % cell.name)
    if problems:
        fail(problems)
    say("found all %d via placements of %d vias" % (sum(vias.values()), len(vias)))

    # write the merged layout
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    layout.write(args.out)
    box = top.dbbox()
    say("wrote %s: %.1f MB, %d cells, %.3f x %.3f um"
        % (args.out, os.path.getsize(args.out) / 1e6, layout.cells(), box.width(), box.height()))


if __name__ == "__main__":
    main()
