#!/usr/bin/env python3
"""Layout check of a block against its floorplan, scan and SLVT targets."""

import argparse
import fnmatch
import math
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}
ALLOWED_ORIENTATIONS = {"R0", "MY", "MX", "R180"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")

# the specification's SLVT limit, in percent of cells
SLVT_LIMIT_PCT = 28.0


def tcl_settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"set\s+(\w+)\s+(\S+|\{[^}]*\})\s*$", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}")
    return values


def pin_side(name, sides):
    words = sides.split()
    for pattern, side in zip(words[::2], words[1::2]):
        if fnmatch.fnmatchcase(name, pattern):
            return side
    return None


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die_text = re.search(r"DIEAREA(.*?);", text, re.S).group(1)
    die = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die_text)]
    components = []
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components.append((name, master, int(x) / units, int(y) / units, orient))
        elif re.search(r"-\s+\S+\s+\S+", entry):
            components.append((entry.split()[1], entry.split()[2], None, None, None))
    pins = []
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        layer = re.search(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not layer or not place:
            pins.append((name.group(1), None, None, None))
            continue
        lx, ly, ux, uy = (int(v) / units for v in layer.groups()[1:])
        x, y = int(place.group(2)) / units, int(place.group(3)) / units
        pins.append((name.group(1).replace("\\", ""), layer.group(1), (x + lx, y + ly, x + ux, y + uy)))
    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    wire_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", nets.group(1))) if nets else set()
    return die, components, pins, wire_layers


def netlist_area(path, sizes, fail):
    """Cell and macro area of a Verilog netlist, with each flop sized as its scan twin."""
    if not os.path.exists(path):
        fail("missing netlist %s" % path)
        return 0.0
    area = 0.0
    instances = 0
    for line in open(path):
        match = re.match(r"\s*(\w+)\s+(\S+)\s*\($", line)
        if not match or match.group(1) == "module":
            continue
        master = match.group(1)
        flop = re.match(r"DFFHQNx([123])_ASAP7_75t_(R|L)$", master)
        if flop:
            master = "SDFHx%s_ASAP7_75t_%s" % flop.groups()
        if master not in sizes:
            fail("master %s of %s has no LEF in the set-up" % (master, path))
            continue
        area += sizes[master][0] * sizes[master][1]
        instances += 1
    if instances == 0:
        fail("no instance in %s" % path)
    print("check_placed: %d instances in %s" % (instances, path))
    return area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sized", default=os.path.join(ROOT, "build/flow/scan_swap.def"))
    parser.add_argument("--placed", default=os.path.join(ROOT, "build/flow/scan_stitch.def"))
    parser.add_argument("--chains", default=os.path.join(ROOT, "build/flow/scan_chains.txt"))
    parser.add_argument("--tech", default=os.path.join(ROOT, "build/tech"))
    parser.add_argument("--settings", required=True, help="the block's settings.tcl")
    parser.add_argument("--sdc", nargs="+", required=True, help="the block's constraints, one file a mode")
    parser.add_argument("--final", action="store_true", help="the DEF of --placed is the routed layout")
    parser.add_argument("--frozen-netlist", help="the netlist without inserted clock gates, which the band holds "
                        "when the layout's netlist has them")
    args = parser.parse_args()
    failures = []
    figures = []

    def fail(message):
        print("check_placed: FAIL " + message)
        failures.append(message)

    print("check_placed: settings " + args.settings)
    settings = tcl_settings(args.settings)
    for name, value in settings.items():
        if value.startswith("$") and value[1:] in settings:
            settings[name] = settings[value[1:]]

    # A block without notch shares is a rectangle, checked as an L whose notch is empty.
    notched = "notch_width_share" in settings
    if not notched:
        for name in ("notch_width_share", "notch_height_share", "row_end_halo", "corner_keepout"):
            settings.setdefault(name, "0")
    tech = {}
    for line in open(os.path.join(args.tech, "setup.tcl")):
        match = re.match(r"set\s+(\w+)\s+(.*)$", line.strip())
        if match:
            tech[match.group(1)] = match.group(2).strip("{}").split()
    sizes = lef_sizes(tech["cell_lefs"] + tech["macro_lefs"])
    macro_masters = set(lef_sizes(tech["macro_lefs"]))
    margin = float(settings["core_margin"])
    halo = float(settings["row_end_halo"])
    channel = float(settings["macro_channel"])
    keepout = float(settings["corner_keepout"])

    # outline
    print("check_placed: reading " + args.placed)
    die, components, pins, wire_layers = read_def(args.placed)
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    if notched and (len(die) != 6 or len(xs) != 3 or len(ys) != 3):
        fail("die is not an L of six corners: %s" % die)
        return finish(failures, figures)
    if not notched and (len(xs) != 2 or len(ys) != 2):
        fail("die is not a rectangle: %s" % die)
        return finish(failures, figures)
    die_width, die_height = xs[-1], ys[-1]
    corner_x, corner_y = (xs[1], ys[1]) if notched else (die_width, die_height)
    if (corner_x, die_height) not in die or (die_width, corner_y) not in die:
        fail("the notch is not at the upper right")
    ratio = die_width / die_height
    if abs(ratio - float(settings["aspect_ratio"])) > 0.01:
        fail("bounding box is %.3f:1" % ratio)
    if abs((die_width - corner_x) / die_width - float(settings["notch_width_share"])) > 0.01 or \
       abs((die_height - corner_y) / die_height - float(settings["notch_height_share"])) > 0.01:
        fail("notch is %.1f by %.1f um" % (die_width - corner_x, die_height - corner_y))
    if "die_size" in settings:
        frozen_width, frozen_height = (float(value) for value in settings["die_size"].split())
        frozen_x, frozen_y = (float(value) for value in settings["inside_corner"].split())
        if max(abs(die_width - frozen_width), abs(die_height - frozen_height),
               abs(corner_x - frozen_x), abs(corner_y - frozen_y)) > 0.0005:
            fail("outline %.3f x %.3f um with the inside corner at (%.3f, %.3f) is not the frozen one"
                 % (die_width, die_height, corner_x, corner_y))
    core = (margin, margin, die_width - margin, die_height - margin, corner_x - margin, corner_y - margin)
    core_lx, core_ly, core_ux, core_uy, core_cx, core_cy = core
    core_area = (core_ux - core_lx) * (core_cy - core_ly) + (core_cx - core_lx) * (core_uy - core_cy)
    print("check_placed: die %.2f x %.2f um, inside corner (%.2f, %.2f), L core %.0f um2"
          % (die_width, die_height, corner_x, corner_y, core_area))

    # utilization of the scan netlist on the L
    _, sized_components, _, _ = read_def(args.sized)
    area = 0.0
    for name, master, *_ in sized_components:
        if master.startswith(PHYSICAL_ONLY):
            continue
        if master not in sizes:
            fail("master %s of the scan netlist has no LEF in the set-up" % master)
            continue
        area += sizes[master][0] * sizes[master][1]
    utilization = 100.0 * area / core_area
    target = 100.0 * float(settings["utilization"])
    tolerance = float(settings["utilization_tolerance"])
    print("check_placed: utilization of the scan netlist %.2f%% (target %.0f%%)" % (utilization, target))
    if args.frozen_netlist:
        # The gated netlist need only fit under the band, which holds the netlist that froze the outline.
        if utilization / target - 1.0 > tolerance:
            fail("utilization %.2f%% of the gated netlist is over the %.0f%% band" % (utilization, target))
        frozen_area = netlist_area(args.frozen_netlist, sizes, fail)
        frozen_utilization = 100.0 * frozen_area / core_area
        print("check_placed: utilization of the netlist without inserted gates %.2f%%, sized for scan, from %s"
              % (frozen_utilization, args.frozen_netlist))
        if abs(frozen_utilization / target - 1.0) > tolerance:
            fail("utilization %.2f%% of the netlist without inserted gates is more than %.1f%% off %.0f%%"
                 % (frozen_utilization, 100.0 * tolerance, target))
        figures.append("utilization %.2f%% of the netlist without inserted gates" % frozen_utilization)
    elif abs(utilization / target - 1.0) > tolerance:
        fail("utilization %.2f%% is more than %.1f%% off %.0f%%" % (utilization, 100.0 * tolerance, target))

    # cells, SLVT share and utilization of this layout
    area = 0.0
    cells = 0
    slvt = 0
    unknown = set()
    for name, master, *_ in components:
        if master.startswith(PHYSICAL_ONLY):
            continue
        if master not in macro_masters:
            cells += 1
            slvt += master.endswith("_SL")
        if master not in sizes:
            unknown.add(master)
            continue
        area += sizes[master][0] * sizes[master][1]
    for master in sorted(unknown):
        fail("master %s has no LEF in the set-up" % master)

    # no cell of the set-up's dont-use list
    dont_use_path = os.path.join(args.tech, "dont_use.txt")
    if not os.path.exists(dont_use_path):
        fail("missing %s" % dont_use_path)
    else:
        dont_use = {line.strip() for line in open(dont_use_path) if line.strip() and not line.startswith("#")}
        barred = {}
        for name, master, *_ in components:
            if master in dont_use:
                barred[master] = barred.get(master, 0) + 1
        for master, count in sorted(barred.items()):
            fail("%d cells of %s, which the set-up's dont-use list bars" % (count, master))
        print("check_placed: %d cells of the %d on the dont-use list" % (sum(barred.values()), len(dont_use)))
    if cells == 0:
        fail("no standard cell in %s" % args.placed)
        return finish(failures, figures)
    slvt_share = 100.0 * slvt / cells
    layout_utilization = 100.0 * area / core_area
    print("check_placed: %d cells, %d of them SLVT (%.2f%%, limit %.0f%%)" % (cells, slvt, slvt_share, SLVT_LIMIT_PCT))
    print("check_placed: utilization of this %s layout %.2f%% of the L core"
          % ("routed" if args.final else "placed", layout_utilization))
    if slvt_share > SLVT_LIMIT_PCT:
        fail("SLVT share %.2f%% is over %.0f%%" % (slvt_share, SLVT_LIMIT_PCT))
    figures.append("utilization %.2f%% at the start and %.2f%% %s, SLVT %.2f%% of %d cells"
                   % (utilization, layout_utilization, "routed" if args.final else "placed", slvt_share, cells))

    # macros, every one of the scan netlist placed
    sized_macros = sum(1 for _, master, *_ in sized_components if master in macro_masters)
    macros = []
    for name, master, x, y, orient in components:
        if master not in macro_masters:
            continue
        if x is None:
            fail("macro %s is not placed" % name)
            continue
        width, height = sizes[master]
        orientation = ORIENTATIONS.get(orient, orient)
        macros.append((name, x, y, x + width, y + height, orientation))
    if len(macros) != sized_macros:
        fail("%d macros placed, not the %d of the scan netlist" % (len(macros), sized_macros))
    arm_height = core_uy - core_cy
    for name, lx, ly, ux, uy, orientation in macros:
        if orientation not in ALLOWED_ORIENTATIONS:
            fail("%s is turned %s" % (name, orientation))
        if lx < core_lx - 1e-3 or ly < core_ly - 1e-3 or ux > core_ux + 1e-3 or uy > core_uy + 1e-3:
            fail("%s leaves the core" % name)
        if ux + halo > core_cx and uy + halo > core_cy:
            fail("%s and its halo reach into the notch" % name)
        if uy - ly > arm_height and ly >= core_cy:
            fail("%s is taller than the arm and stands in it" % name)
        dx = max(core_cx - ux, 0.0, lx - core_cx)
        dy = max(core_cy - uy, 0.0, ly - core_cy)
        if math.hypot(dx, dy) < keepout:
            fail("%s is within %.0f um of the inside corner" % (name, keepout))
    for first in macros:
        for second in macros:
            if first is second or second[1] < first[1]:
                continue
            overlap_y = min(first[4], second[4]) - max(first[2], second[2])
            if overlap_y <= 0:
                continue
            gap = second[1] - first[3]
            if gap < -1e-3:
                fail("%s overlaps %s" % (first[0], second[0]))
                continue
            pins_right = first[5] in ("MY", "R180")
            pins_left = second[5] in ("R0", "MX")
            if (pins_right or pins_left) and gap < channel - 1e-3 and gap < 1.0:
                if pins_right or pins_left:
                    fail("%s and %s leave a %.2f um channel at a pin side" % (first[0], second[0], gap))
            elif (pins_right or pins_left) and 1.0 <= gap < channel - 1e-3:
                fail("%s and %s leave a %.2f um channel at a pin side" % (first[0], second[0], gap))
    print("check_placed: %d macros checked" % len(macros))

    # pins
    top_layer = tech["max_routing_layer"][0]
    for name, layer, box in [(p[0], p[1], p[2] if len(p) > 2 else None) for p in pins]:
        if layer is None:
            fail("pin %s is not placed" % name)
            continue
        if LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_layer):
            fail("pin %s is on %s, above %s" % (name, layer, top_layer))
        lx, ly, ux, uy = box
        side = pin_side(name, settings["pin_sides"])
        if side == "notch" and notched:
            good = abs(uy - corner_y) < 1e-3 and lx >= corner_x + float(settings["notch_pin_distance"]) - 1e-3
        elif side == "bottom":
            good = ly < 1e-3
        elif side == "left":
            good = lx < 1e-3
        elif side == "right":
            good = abs(ux - die_width) < 1e-3
        elif side == "top":
            good = abs(uy - die_height) < 1e-3
        else:
            fail("pin %s has no side in pin_sides" % name)
            continue
        if not good:
            fail("pin %s is off its side at (%.2f, %.2f)" % (name, lx, ly))
    print("check_placed: %d pins checked" % len(pins))

    # routing layers
    if args.final and not wire_layers:
        fail("%s holds no routed wire" % args.placed)
    if tech["min_routing_layer"][0] != "M2" or top_layer != "M7":
        fail("routing layers are %s to %s, not M2 to M7" % (tech["min_routing_layer"][0], top_layer))
    for layer in wire_layers:
        if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index("M7"):
            fail("a signal wire runs on %s" % layer)

    # scan chains
    flops = {name.replace("\\", "") for name, master, *_ in components if master.startswith("SDFH")}
    chained = []
    numbers = []
    for line in open(args.chains):
        words = line.split()
        if not words:
            continue
        numbers.append(int(words[0]))
        names = [w.replace("\\", "") for w in words[1:]]
        if not names:
            fail("chain %s is empty" % words[0])
            continue
        last = names[-1]
        if any(fnmatch.fnmatchcase(last, pattern) for pattern in settings["sync_first_stages"].split()):
            fail("chain %s ends on the synchronizer stage %s" % (words[0], last))
        chained += names
    chain_count = sum(int(count) for count in settings["scan_chains"].split()[1::2])
    if sorted(numbers) != list(range(chain_count)):
        fail("chains are %s, not 0 to %d" % (numbers, chain_count - 1))
    if len(chained) != len(set(chained)):
        fail("a flop stands in two chains")
    if set(chained) != flops:
        fail("%d scan flops are in no chain, %d chain entries are no scan flop"
             % (len(flops - set(chained)), len(set(chained) - flops)))
    print("check_placed: %d chains over %d scan flops checked" % (len(numbers), len(chained)))

    # constraints and supplies, in a fresh timing session
    timing_checks(args, tech, fail)
    return finish(failures, figures)


def openroad_session(lines):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write("\n".join(lines + ["puts \"session done\""]) + "\n")
        path = handle.name
    result = subprocess.run(["openroad", "-no_splash", "-exit", path], capture_output=True, text=True)
    os.unlink(path)
    output = result.stdout + result.stderr
    return result.returncode == 0 and "session done" in output, output


def timing_checks(args, tech, fail):
    design = ["read_lef %s" % tech["tech_lef"][0]]
    design += ["read_lef %s" % lef for lef in tech["cell_lefs"] + tech["macro_lefs"]]
    design += ["read_liberty %s" % lib for lib in tech["slow_libs"]]
    design += ["read_def %s" % args.placed]

    # Each mode in its own session. An endpoint fails only if no mode times it, because case
    # analysis rightly leaves the scan inputs untimed in the functional mode.
    unconstrained = None
    for sdc in args.sdc:
        print("check_placed: constraints %s" % os.path.relpath(sdc, ROOT))
        ok, output = openroad_session(design + [
            "read_sdc %s" % sdc,
            # OpenSTA passes no edge through a clock gate whose SE is held at 1, which would leave
            # every register behind it untimed in shift. Free SE here, as sign-off times them.
            "set gates [get_cells * -filter \"ref_name =~ ICG*\"]",
            "if {[llength $gates] > 0} { set_case_analysis 0 [get_pins -of_objects $gates -filter \"name == SE\"] }",
            "check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks",
        ])
        if not ok:
            fail("the timing session for %s stopped: %s" % (sdc, output[-400:]))
            continue
        pins = set()
        listing = False
        for line in output.splitlines():
            if re.search(r"(not found|no match|matches nothing)", line, re.I):
                fail("a constraint in %s matches nothing: %s" % (os.path.basename(sdc), line.strip()))
            if re.search(r"unconstrained endpoint", line, re.I):
                listing = True
                continue
            if listing and line.startswith(" "):
                pins.add(line.strip())
            else:
                listing = False
            if re.search(r"(no clock|multiple clock|combinational loop)", line, re.I):
                fail("%s: %s" % (os.path.basename(sdc), line.strip()))
        print("check_placed: %d endpoints untimed in this mode" % len(pins))
        unconstrained = pins if unconstrained is None else unconstrained & pins
    for pin in sorted(unconstrained or []):
        fail("endpoint %s is timed in no mode" % pin)

    # supplies
    print("check_placed: supply connections")
    ok, output = openroad_session(design + [
        "foreach inst [[ord::get_db_block] getInsts] {",
        "  foreach iterm [$inst getITerms] {",
        "    set type [[$iterm getMTerm] getSigType]",
        "    if {($type eq \"POWER\" || $type eq \"GROUND\") && [$iterm getNet] eq \"NULL\"} {",
        "      puts \"unconnected supply: [$inst getName] [[$iterm getMTerm] getName]\"",
        "    }",
        "  }",
        "}",
        "foreach net {VDD VSS} { check_power_grid -net $net }",
    ])
    if not ok:
        fail("the supply session stopped: %s" % output[-400:])
    for line in output.splitlines():
        if line.startswith("unconnected supply") or re.search(r"\[(ERROR|WARNING) PSM", line):
            fail(line.strip())


def finish(failures, figures):
    if failures:
        print("check_placed: FAIL, %d failures%s" % (len(failures), "".join(", " + figure for figure in figures)))
        return 1
    print("check_placed: PASS, " + ", ".join(figures))
    return 0


if __name__ == "__main__":
    sys.exit(main())
