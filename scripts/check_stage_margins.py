#!/usr/bin/env python3
"""Stage margins of a block against routed timing, by endpoint class."""

import argparse
import csv
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STAGES = ["place", "cts", "grt"]
CLASSES = ["register", "gating", "memory", "port", "internal"]
HEADER = ["endpoint", "class", "setup_ps_slow", "hold_ps_fast"]


class CheckError(Exception):
    pass


def say(message):
    print("check_stage_margins: " + message, flush=True)


def count(number):
    return "%d endpoint%s" % (number, "" if number == 1 else "s")


def settings(path):
    """Stage margins and the runs that justify them. A class margin is SIDE_margin_STAGE_CLASS, and
    the register margin SIDE_margin_STAGE stands for every class without one of its own."""
    if not os.path.exists(path):
        raise CheckError("missing file %s" % path)
    text = open(path).read()
    margins = {}
    for name, value in re.findall(r"^set\s+((?:setup|hold)_margin_\w+)\s+(\S+)\s*$", text, re.M):
        try:
            margins[name] = float(value)
        except ValueError:
            raise CheckError("%s of %s is not a number: %s" % (name, path, value))
    for name in margins:
        words = name.split("_margin_")[1].split("_")
        if len(words) == 2 and (words[0] not in STAGES or words[1] not in CLASSES[1:]):
            raise CheckError("%s of %s names no judged stage (%s) and class (%s)"
                             % (name, path, " ".join(STAGES), " ".join(CLASSES[1:])))
        if len(words) > 2:
            raise CheckError("unknown margin %s in %s" % (name, path))

    match = re.search(r"^set\s+margin_runs\s+\{([^{}]*)\}", text, re.M)
    if not match:
        raise CheckError("%s has no margin_runs" % path)
    words = match.group(1).split()
    if len(words) % 2:
        raise CheckError("margin_runs of %s is not a list of margin and run pairs" % path)
    runs = dict(zip(words[::2], words[1::2]))
    unjustified = sorted(set(margins) - set(runs))
    unknown = sorted(set(runs) - set(margins))
    if unjustified:
        raise CheckError("margins without a run in margin_runs: %s" % ", ".join(unjustified))
    if unknown:
        raise CheckError("margin_runs names margins that are not set: %s" % ", ".join(unknown))
    return margins, runs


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
                             "run its stage again" % path)
        if header != HEADER:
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


def by_class(classes):
    counts = {}
    for name in classes.values():
        counts[name] = counts.get(name, 0) + 1
    return ", ".join("%s %d" % (name, counts[name]) for name in CLASSES if name in counts)


def main():
    reports = os.path.join(ROOT, "build/flow/reports")
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", default=reports, help="folder of the stages' STAGE_endpoints.csv")
    parser.add_argument("--routed", default=os.path.join(reports, "final_extracted_endpoints.csv"))
    parser.add_argument("--settings", required=True, help="the block's settings.tcl")
    args = parser.parse_args()

    failures = []
    rows = []
    try:
        margins, runs = settings(args.settings)
        say("margins of %s: %s" % (args.settings, ", ".join(
            "%s %g ps (%s)" % (name, margins[name], runs[name]) for name in sorted(margins))))
        say("reading routed slacks " + args.routed)
        routed, routed_classes = read_slacks(args.routed)
        say("routed: %d setup and %d hold endpoints, worst setup %.2f ps, worst hold %s ps, by class %s"
            % (len(routed["setup"]), len(routed["hold"]), min(routed["setup"].values()),
               "%.2f" % min(routed["hold"].values()) if routed["hold"] else "none", by_class(routed_classes)))
        judged = 0
        for stage in STAGES:
            path = os.path.join(args.reports, stage + "_endpoints.csv")
            say("reading %s" % path)
            slacks, classes = read_slacks(path)
            changed = sorted(name for name in classes if name in routed_classes and routed_classes[name] != classes[name])
            if changed:
                raise CheckError("%s changed class from %s to routed, such as %s (%s, then %s)"
                                 % (count(len(changed)), stage, changed[0], classes[changed[0]],
                                    routed_classes[changed[0]]))
            for side in ("setup", "hold"):
                base = "%s_margin_%s" % (side, stage)
                if base not in margins:
                    say("%s %s: no margin in the settings, not judged" % (stage, side))
                    continue
                met_any = 0
                for group in CLASSES:
                    names = [name for name in slacks[side] if classes[name] == group]
                    if not names:
                        continue
                    key = "%s_%s" % (base, group)
                    margin = margins.get(key, margins[base])
                    kept = [name for name in names if slacks[side][name] >= margin]
                    lost = sorted(name for name in kept if name not in routed[side])
                    failing = sorted((routed[side][name], name) for name in kept
                                     if name in routed[side] and routed[side][name] < 0)
                    drops = [slacks[side][name] - routed[side][name] for name in kept if name in routed[side]]
                    met_any += len(kept)
                    judged += len(kept)
                    say("%s %s %s: %d of %d endpoints meet %g ps%s, %d of them fail routed, %d not timed routed"
                        % (stage, side, group, len(kept), len(names), margin,
                           " (%s)" % key if key in margins else "", len(failing), len(lost)))
                    for slack, name in failing[:10]:
                        say("  %s %.2f ps at %s, %.2f ps routed" % (name, slacks[side][name], stage, slack))
                    for name in lost[:10]:
                        say("  %s %.2f ps at %s, not timed routed" % (name, slacks[side][name], stage))
                    if failing:
                        failures.append("%s %s at %s: %s, worst %.2f ps"
                                        % (group, side, stage, count(len(failing)), failing[0][0]))
                    if lost:
                        failures.append("%s %s at %s: %s not timed routed" % (group, side, stage, count(len(lost))))
                    rows.append((group, stage, side, margin, len(kept), len(failing), len(lost),
                                 max(drops) if drops else None))
                if not met_any:
                    raise CheckError("no endpoint meets the %s margin at %s" % (side, stage))
    except CheckError as problem:
        say("FAIL, cannot check: %s" % problem)
        return 1

    say("%-9s %-6s %-6s %9s %9s %14s %8s %14s" % ("class", "stage", "check", "margin", "met",
                                                  "fail_routed", "lost", "worst_drop"))
    for group, stage, side, margin, kept, failing, lost, drop in sorted(
            rows, key=lambda row: (CLASSES.index(row[0]), STAGES.index(row[1]), row[2] != "setup")):
        say("%-9s %-6s %-6s %6g ps %9d %14d %8d %14s" % (group, stage, side, margin, kept, failing, lost,
                                                        "-" if drop is None else "%.1f ps" % drop))

    if failures:
        say("FAIL, endpoints that met their stage margin fail routed: " + "; ".join(failures))
        return 1
    say("PASS, %d endpoint checks that met their stage margin all meet routed timing, in every class" % judged)
    return 0


if __name__ == "__main__":
    sys.exit(main())
