#!/usr/bin/env python3
"""Stage margins of a block against routed timing."""

import argparse
import csv
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STAGES = ["place", "cts", "grt"]


class CheckError(Exception):
    pass


def say(message):
    print("check_stage_margins: " + message, flush=True)


def count(number):
    return "%d endpoint%s" % (number, "" if number == 1 else "s")


def margins(path):
    if not os.path.exists(path):
        raise CheckError("missing file %s" % path)
    values = {}
    for line in open(path):
        match = re.match(r"set\s+((setup|hold)_margin_\w+)\s+(\S+)\s*$", line)
        if match:
            values[match.group(1)] = float(match.group(3))
    return values


def read_slacks(path):
    if not os.path.exists(path):
        raise CheckError("missing file %s" % path)
    slacks = {"setup": {}, "hold": {}}
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["endpoint", "setup_ps_slow", "hold_ps_fast"]:
            raise CheckError("%s has the header %s" % (path, header))
        for number, row in enumerate(reader, 2):
            if len(row) != 3 or not row[0]:
                raise CheckError("unparsed line %d of %s: %s" % (number, path, row))
            for side, value in zip(("setup", "hold"), row[1:]):
                if value == "":
                    continue
                try:
                    slacks[side][row[0]] = float(value)
                except ValueError:
                    raise CheckError("unparsed line %d of %s: %s" % (number, path, row))
    if not slacks["setup"]:
        raise CheckError("%s has no setup slack" % path)
    return slacks


def main():
    reports = os.path.join(ROOT, "build/flow/reports")
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", default=reports, help="folder of the stages' STAGE_endpoints.csv")
    parser.add_argument("--routed", default=os.path.join(reports, "final_extracted_endpoints.csv"))
    parser.add_argument("--settings", required=True, help="the block's settings.tcl")
    args = parser.parse_args()

    failures = []
    try:
        limits = margins(args.settings)
        say("reading routed slacks " + args.routed)
        routed = read_slacks(args.routed)
        say("routed: %d setup and %d hold endpoints, worst setup %.2f ps, worst hold %s ps"
            % (len(routed["setup"]), len(routed["hold"]), min(routed["setup"].values()),
               "%.2f" % min(routed["hold"].values()) if routed["hold"] else "none"))
        judged = 0
        for stage in STAGES:
            path = os.path.join(args.reports, stage + "_endpoints.csv")
            say("reading %s" % path)
            slacks = read_slacks(path)
            for side in ("setup", "hold"):
                key = "%s_margin_%s" % (side, stage)
                if key not in limits:
                    say("%s %s: no margin in the settings, not judged" % (stage, side))
                    continue
                margin = limits[key]
                kept = [name for name, slack in slacks[side].items() if slack >= margin]
                if not kept:
                    raise CheckError("no endpoint meets the %s margin of %.0f ps at %s" % (side, margin, stage))
                lost = [name for name in kept if name not in routed[side]]
                failing = sorted((routed[side][name], name) for name in kept if name in routed[side] and routed[side][name] < 0)
                judged += len(kept)
                say("%s %s: %d of %d endpoints meet %.0f ps, %d of them fail routed, %d not timed routed"
                    % (stage, side, len(kept), len(slacks[side]), margin, len(failing), len(lost)))
                for slack, name in failing[:10]:
                    say("  %s %.2f ps at %s, %.2f ps routed" % (name, slacks[side][name], stage, slack))
                for name in sorted(lost)[:10]:
                    say("  %s %.2f ps at %s, not timed routed" % (name, slacks[side][name], stage))
                if failing:
                    failures.append("%s at %s: %s, worst %.2f ps" % (side, stage, count(len(failing)), failing[0][0]))
                if lost:
                    failures.append("%s at %s: %s not timed routed" % (side, stage, count(len(lost))))
    except CheckError as problem:
        say("FAIL, cannot check: %s" % problem)
        return 1

    if failures:
        say("FAIL, endpoints that met their stage margin fail routed: " + "; ".join(failures))
        return 1
    say("PASS, %d endpoint checks that met their stage margin all meet routed timing" % judged)
    return 0


if __name__ == "__main__":
    sys.exit(main())
