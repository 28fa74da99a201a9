#!/usr/bin/env python3
"""Wire capacitance and slack correlation of a routed block."""

import argparse
import csv
import gzip
import os
import re
import statistics
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# the specification's correlation limits
CAP_LIMIT_PCT = 10.0
SLACK_LIMIT_PS = 25.0
SLACK_SHARE_PCT = 95.0
WORST_COUNT = 500

# The same share must hold within every endpoint class on the class's own 500 worst endpoints, or
# on all of them where it has fewer. A class with fewer than 50 such endpoints is reported and not
# judged, since a few endpoints give no share to judge by.
CLASSES = ["register", "gating", "memory", "port", "internal"]
CLASS_MIN_COUNT = 50

# A layer is judged only on enough wire: this share of all routed signal wire, on this many nets.
MIN_LAYER_SHARE_PCT = 1.0
MIN_LAYER_NETS = 100

# The layer parts of the extraction must add up to the full extraction within this.
SPLIT_LIMIT_PCT = 2.0

CAP_UNITS = {"ff": 1e-15, "pf": 1e-12, "f": 1.0, "nf": 1e-9}


class CheckError(Exception):
    pass


REPORT = []
WORST_ENDPOINTS = {}


def say(message):
    print("check_correlation: " + message, flush=True)
    REPORT.append(message)


def read_text(path):
    if not os.path.exists(path):
        raise CheckError("missing file %s" % path)
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def tech_values(path):
    values = {}
    for line in read_text(path).splitlines():
        match = re.match(r"set\s+(\w+)\s+(.*)$", line.strip())
        if match:
            values[match.group(1)] = match.group(2).strip("{}").split()
    return values


def layer_table(path, tech):
    """Capacitance of each layer in the flow's RC table, in fF/um."""
    text = read_text(tech["slow_libs"][0])
    match = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    if not match or match.group(2).lower() not in CAP_UNITS:
        raise CheckError("no capacitive_load_unit in %s" % tech["slow_libs"][0])
    scale = float(match.group(1)) * CAP_UNITS[match.group(2).lower()] / 1e-15
    table = {}
    for line in read_text(path).splitlines():
        if not line.startswith("set_layer_rc -layer"):
            continue
        match = re.match(r"set_layer_rc -layer (\S+) -resistance \S+ -capacitance (\S+)$", line.strip())
        if match:
            table[match.group(1)] = float(match.group(2)) * scale
        elif "-capacitance" in line:
            raise CheckError("unparsed line in %s: %s" % (path, line.strip()))
    if not table:
        raise CheckError("no layer capacitance in %s" % path)
    return table


def clean(name):
    return name.replace("\\", "")


def def_routes(path):
    """Routed length per layer (um) of every net in the NETS section."""
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"\nNETS (\d+) ;(.*?)\nEND NETS", text, re.S)
    if not units or not section:
        raise CheckError("%s has no units or no NETS section" % path)
    units = float(units.group(1))
    nets = {}
    for entry in section.group(2).split(";"):
        tokens = entry.split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise CheckError("unparsed net in %s: %s" % (path, " ".join(tokens[:8])))
        lengths = {}
        index = 0
        while index < len(tokens):
            if tokens[index] not in ("ROUTED", "FIXED", "COVER", "NEW"):
                index += 1
                continue
            layer = tokens[index + 1]
            index += 2
            last = None
            after_via = False
            while index < len(tokens) and tokens[index] not in ("NEW", "+"):
                token = tokens[index]
                if token == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    if len(values) not in (2, 3):
                        raise CheckError("unparsed point in net %s: %s" % (tokens[1], values))
                    if after_via:
                        raise CheckError("net %s goes on after a via within one statement" % tokens[1])
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    if last is not None:
                        lengths[layer] = lengths.get(layer, 0.0) + (abs(x - last[0]) + abs(y - last[1])) / units
                    last = (x, y)
                    index = close + 1
                elif token in ("RECT", "VIRTUAL"):
                    close = tokens.index(")", index)
                    if token == "VIRTUAL":
                        last = None
                    index = close + 1
                elif token in ("MASK", "STYLE", "TAPERRULE"):
                    index += 2
                elif token == "TAPER":
                    index += 1
                elif re.match(r"^[A-Za-z_]\w*$", token) and last is not None:
                    after_via = True
                    index += 1
                    if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                        index += 1
                else:
                    raise CheckError("unparsed route in net %s at %s" % (tokens[1], token))
        if lengths:
            nets[clean(tokens[1])] = lengths
    return nets


def spef_caps(path):
    """Total wire capacitance of every net in a SPEF file, in fF."""
    text = read_text(path)
    unit = re.search(r"^\*C_UNIT\s+([\d.]+)\s+(\w+)", text, re.M)
    if not unit or unit.group(2).lower() not in CAP_UNITS:
        raise CheckError("%s has no capacitance unit" % path)
    scale = float(unit.group(1)) * CAP_UNITS[unit.group(2).lower()] / 1e-15
    names = {}
    section = re.search(r"^\*NAME_MAP\n(.*?)\n\n", text, re.M | re.S)
    if section:
        for line in section.group(1).splitlines():
            words = line.split()
            if len(words) != 2:
                raise CheckError("unparsed name map line in %s: %s" % (path, line))
            names[words[0]] = words[1]
    caps = {}
    for key, value in re.findall(r"^\*D_NET\s+(\S+)\s+(\S+)", text, re.M):
        try:
            caps[clean(names.get(key, key))] = float(value) * scale
        except ValueError:
            raise CheckError("unparsed *D_NET %s %s in %s" % (key, value, path))
    if not caps:
        raise CheckError("%s has no *D_NET" % path)
    return caps


def read_layer_caps(path):
    if not os.path.exists(path):
        raise CheckError("missing file %s" % path)
    caps = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["layer", "extracted_ff"]:
            raise CheckError("%s has the header %s" % (path, header))
        for number, row in enumerate(reader, 2):
            try:
                caps[row[0]] = float(row[1])
            except (IndexError, ValueError):
                raise CheckError("unparsed line %d of %s: %s" % (number, path, row))
    if not caps:
        raise CheckError("%s lists no layer" % path)
    return caps


def check_capacitance(args, tech):
    table = layer_table(args.rc, tech)
    say("RC table %s: %s fF/um" % (args.rc, ", ".join("%s %.4f" % (layer, table[layer])
                                                       for layer in sorted(table, key=LAYER_ORDER.index))))
    say("reading routes of " + args.routed_def)
    routes = def_routes(args.routed_def)
    say("reading %s" % args.spef)
    totals = spef_caps(args.spef)
    say("reading %s" % args.layer_caps)
    parts = read_layer_caps(args.layer_caps)
    missing = [name for name in routes if name not in totals]
    say("%d routed nets, %d nets in the SPEF, %d routed nets not in it" % (len(routes), len(totals), len(missing)))
    if missing:
        raise CheckError("routed nets without extraction, such as %s" % ", ".join(missing[:5]))

    # Judge each layer on the extraction's own split. The SPEF gives a net's total only, and a
    # least-squares fit of fF/um per layer over the nets moved by up to 21 points with the weights
    # and the choice of nets, because a net's layers come together. The parts come from extractions
    # in which one layer alone had capacitance, and they must add up to the full extraction.
    full = sum(totals.values())
    split = sum(parts.values())
    say("layer parts add up to %.3f pF of the full %.3f pF (%+.2f%%)" % (split / 1000, full / 1000, 100.0 * (split / full - 1)))
    misses = []
    if abs(split / full - 1) > SPLIT_LIMIT_PCT / 100:
        misses.append("the layer parts are %+.2f%% off the full extraction" % (100.0 * (split / full - 1)))

    judged = [layer for layer in LAYER_ORDER
              if LAYER_ORDER.index(tech["min_routing_layer"][0]) <= LAYER_ORDER.index(layer)
              <= LAYER_ORDER.index(tech["max_routing_layer"][0])]
    lengths = {}
    nets = {}
    for wires in routes.values():
        for layer, length in wires.items():
            lengths[layer] = lengths.get(layer, 0.0) + length
            nets[layer] = nets.get(layer, 0) + 1
    all_wire = sum(lengths.values())
    estimate = sum(table.get(layer, 0.0) * length for layer, length in lengths.items())
    say("routed signal wire %.0f um, estimated %.3f pF against %.3f pF extracted (%+.1f%%)"
        % (all_wire, estimate / 1000, full / 1000, 100.0 * (estimate / full - 1)))

    say("%-5s %10s %7s %12s %10s %10s %8s" % ("layer", "length_um", "nets", "extracted_pF", "extr_fF/um", "table", "verdict"))
    worst = 0.0
    for layer in sorted(set(judged) | set(lengths) | set(parts), key=LAYER_ORDER.index):
        length = lengths.get(layer, 0.0)
        part = parts.get(layer)
        per_um = part / length if part is not None and length > 0 else float("nan")
        expected = table.get(layer)
        if layer not in judged:
            if length > 0:
                verdict = "outside"
                misses.append("%s carries %.1f um of signal wire outside the routing layers" % (layer, length))
            elif part is not None and part > SPLIT_LIMIT_PCT / 100 * full:
                verdict = "outside"
                misses.append("%s holds %.3f pF outside the routing layers" % (layer, part / 1000))
            else:
                verdict = "pin metal"
        elif part is None:
            verdict = "no part"
            misses.append("%s has no extracted part in %s" % (layer, args.layer_caps))
        elif length < MIN_LAYER_SHARE_PCT / 100 * all_wire or nets.get(layer, 0) < MIN_LAYER_NETS:
            verdict = "too thin"
            misses.append("%s has too little wire to judge (%.0f um on %d nets)" % (layer, length, nets.get(layer, 0)))
        elif expected is None:
            verdict = "no table"
            misses.append("%s has no capacitance in the RC table" % layer)
        else:
            deviation = 100.0 * (expected / per_um - 1)
            worst = max(worst, abs(deviation))
            verdict = "%+.1f%%" % deviation
            if abs(deviation) > CAP_LIMIT_PCT:
                misses.append("%s table %.4f is %+.1f%% off the extracted %.4f fF/um" % (layer, expected, deviation, per_um))
        say("%-5s %10.0f %7d %12.3f %10.4f %10s %8s"
            % (layer, length, nets.get(layer, 0), (part or 0.0) / 1000, per_um,
               "%.4f" % expected if expected is not None else "none", verdict))
    return misses, worst


def read_slacks(path):
    if not os.path.exists(path):
        raise CheckError("missing file %s" % path)
    slacks = {"setup": {}, "hold": {}}
    classes = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header == ["endpoint", "setup_ps_slow", "hold_ps_fast"]:
            raise CheckError("%s has no class column, so it was written before endpoint classes; "
                             "run flow/extract.tcl again" % path)
        if header != ["endpoint", "class", "setup_ps_slow", "hold_ps_fast"]:
            raise CheckError("%s has the header %s" % (path, header))
        for number, row in enumerate(reader, 2):
            if len(row) != 4 or not row[0] or row[1] not in CLASSES:
                raise CheckError("unparsed line %d of %s: %s" % (number, path, row))
            classes[row[0]] = row[1]
            for side, value in zip(("setup", "hold"), row[2:]):
                if value == "":
                    continue
                try:
                    slacks[side][row[0]] = float(value)
                except ValueError:
                    raise CheckError("unparsed line %d of %s: %s" % (number, path, row))
    if not slacks["setup"]:
        raise CheckError("%s has no setup slack" % path)
    return slacks, classes


def agreement(names, side, estimated, extracted):
    """Endpoints within the limit, those not estimated, and estimate minus extracted of the rest."""
    close = 0
    missing = 0
    gaps = []
    for name in names:
        if name not in estimated[side]:
            missing += 1
            continue
        gap = estimated[side][name] - extracted[side][name]
        gaps.append(gap)
        if abs(gap) <= SLACK_LIMIT_PS:
            close += 1
    return close, missing, gaps


def describe(names, close, gaps):
    """Share within the limit, mean and worst difference, and the side that the estimate errs to."""
    if not names:
        return "%5d %8s %8s %8s" % (0, "-", "-", "-"), "-"
    share = "%.1f%%" % (100.0 * close / len(names))
    if not gaps:
        return "%5d %8s %8s %8s" % (len(names), share, "-", "-"), "-"
    mean = statistics.mean(gaps)
    worst = max(gaps, key=abs)
    side = "optimistic" if mean > 0 else "pessimistic" if mean < 0 else "even"
    return "%5d %8s %+8.1f %+8.1f" % (len(names), share, mean, worst), side


def compare_slacks(side, estimated, extracted, classes, judged):
    worst = sorted(extracted[side], key=lambda name: extracted[side][name])[:WORST_COUNT]
    WORST_ENDPOINTS[side] = [(name, classes[name], estimated[side].get(name), extracted[side][name]) for name in worst]
    if len(worst) < WORST_COUNT:
        raise CheckError("only %d endpoints have %s slack" % (len(worst), side))
    close, missing, gaps = agreement(worst, side, estimated, extracted)
    share = 100.0 * close / WORST_COUNT
    if not gaps:
        raise CheckError("none of the %d worst %s endpoints is estimated" % (WORST_COUNT, side))
    say("%s: %d of the %d worst within %.0f ps (%.1f%%), extracted from %.1f to %.1f ps, estimate minus extracted "
        "mean %+.1f, median %+.1f, range %+.1f to %+.1f ps, %d not estimated"
        % (side, close, WORST_COUNT, SLACK_LIMIT_PS, share, extracted[side][worst[0]], extracted[side][worst[-1]],
           statistics.mean(gaps), statistics.median(gaps), min(gaps), max(gaps), missing))

    # Split by class: the class's part of the overall worst, then its own worst. Differences are
    # estimate minus extracted in ps, so a positive mean is an optimistic estimate.
    say("%s by class: %-8s %5s %8s %8s %8s | %5s %8s %8s %8s  %-11s %s"
        % (side, "class", "worst", "within", "mean", "worst", "own", "within", "mean", "worst", "estimate",
           "verdict"))
    misses = []
    for group in CLASSES:
        members = [name for name in extracted[side] if classes[name] == group]
        if not members:
            continue
        part = [name for name in worst if classes[name] == group]
        part_close, _, part_gaps = agreement(part, side, estimated, extracted)
        own = sorted(members, key=lambda name: extracted[side][name])[:WORST_COUNT]
        own_close, own_missing, own_gaps = agreement(own, side, estimated, extracted)
        own_share = 100.0 * own_close / len(own)
        part_text, _ = describe(part, part_close, part_gaps)
        own_text, leaning = describe(own, own_close, own_gaps)
        if not judged:
            verdict = "reported"
        elif len(own) < CLASS_MIN_COUNT:
            verdict = "too few"
        elif own_share < SLACK_SHARE_PCT:
            verdict = "missed"
            misses.append("%s %s slack within %.0f ps on %.1f%% of its %d worst endpoints"
                          % (group, side, SLACK_LIMIT_PS, own_share, len(own)))
        else:
            verdict = "met"
        say("%s by class: %-8s %s | %s  %-11s %s%s"
            % (side, group, part_text, own_text, leaning, verdict,
               ", %d not estimated" % own_missing if own_missing else ""))
    return share, misses


def check_slack(args):
    say("reading %s and %s" % (args.estimated, args.extracted))
    estimated, estimated_classes = read_slacks(args.estimated)
    extracted, classes = read_slacks(args.extracted)
    changed = sorted(name for name in classes if name in estimated_classes and estimated_classes[name] != classes[name])
    if changed:
        raise CheckError("%d endpoints have another class in %s, such as %s" % (len(changed), args.estimated, changed[0]))
    share, misses = compare_slacks("setup", estimated, extracted, classes, args.by_class)
    hold_share = None
    if extracted["hold"]:
        hold_share, _ = compare_slacks("hold", estimated, extracted, classes, False)
    else:
        say("hold: no hold slack in %s" % args.extracted)
    if share < SLACK_SHARE_PCT:
        misses.insert(0, "setup slack within %.0f ps on %.1f%% of the %d worst endpoints"
                      % (SLACK_LIMIT_PS, share, WORST_COUNT))
    return misses, share, hold_share


def main():
    reports = os.path.join(ROOT, "build/flow/reports")
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed-def", default=os.path.join(ROOT, "build/flow/final.def"))
    parser.add_argument("--spef", required=True, help="SPEF of the slow corner")
    parser.add_argument("--tech", default=os.path.join(ROOT, "build/tech"))
    parser.add_argument("--rc", help="RC table; default layer_rc.tcl of the set-up")
    parser.add_argument("--layer-caps", default=os.path.join(reports, "final_layer_caps.csv"))
    parser.add_argument("--estimated", default=os.path.join(reports, "final_estimated_endpoints.csv"))
    parser.add_argument("--extracted", default=os.path.join(reports, "final_extracted_endpoints.csv"))
    parser.add_argument("--only", choices=["capacitance", "slack"])
    parser.add_argument("--by-class", action="store_true",
                        help="also hold each endpoint class of %d or more to the slack target on its own worst "
                        "endpoints, release 1.1's goal; without it the classes are only reported" % CLASS_MIN_COUNT)
    parser.add_argument("--report", help="also write the report to this file")
    parser.add_argument("--endpoints", help="write the worst endpoints' slacks to this CSV file")
    args = parser.parse_args()
    args.rc = args.rc or os.path.join(args.tech, "layer_rc.tcl")

    misses = []
    figures = []
    try:
        tech = tech_values(os.path.join(args.tech, "setup.tcl"))
        if args.only != "slack":
            found, worst = check_capacitance(args, tech)
            misses += found
            figures.append("wire capacitance worst %.1f%% off (limit %.0f%%)" % (worst, CAP_LIMIT_PCT))
        if args.only != "capacitance":
            found, share, hold_share = check_slack(args)
            misses += found
            figures.append("setup slack within %.0f ps on %.1f%% of %d (limit %.0f%%%s)"
                           % (SLACK_LIMIT_PS, share, WORST_COUNT, SLACK_SHARE_PCT,
                              ", also in each class of %d or more" % CLASS_MIN_COUNT if args.by_class else
                              ", classes reported"))
            if hold_share is not None:
                figures.append("hold %.1f%% (reported, not judged)" % hold_share)
    except CheckError as problem:
        say("FAIL, cannot check: %s" % problem)
        write_report(args)
        return 1
    for miss in misses:
        say("miss: " + miss)
    verdict = "FAIL" if misses else "PASS"
    say("%s, %s" % (verdict, ", ".join(figures)))
    write_report(args)
    return 1 if misses else 0


def write_report(args):
    source = "from %s, %s and %s" % (args.spef, args.estimated, args.extracted)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("# Written by scripts/check_correlation.py %s\n" % source)
            handle.write("\n".join(REPORT) + "\n")
        print("check_correlation: wrote " + args.report)
    if args.endpoints:
        with open(args.endpoints, "w") as handle:
            handle.write("# Written by scripts/check_correlation.py %s\n" % source)
            handle.write("check,rank,endpoint,class,estimated_ps,extracted_ps,estimate_minus_extracted_ps\n")
            for side, rows in WORST_ENDPOINTS.items():
                for rank, (name, group, estimate, extracted) in enumerate(rows, 1):
                    gap = "" if estimate is None else "%.2f" % (estimate - extracted)
                    shown = "" if estimate is None else "%.2f" % estimate
                    handle.write('%s,%d,"%s",%s,%s,%.2f,%s\n'
                                 % (side, rank, name.replace('"', '""'), group, shown, extracted, gap))
        print("check_correlation: wrote " + args.endpoints)


if __name__ == "__main__":
    sys.exit(main())
