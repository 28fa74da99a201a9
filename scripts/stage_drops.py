#!/usr/bin/env python3
"""Slack drops from each stage to the extracted layout, and the stage-margin table.

Reads the STAGE_endpoints.csv files that the layout stages write and final_extracted_endpoints.csv
from flow/extract.tcl. For each stage and check it prints the number of endpoints that were near
critical at the stage (setup slack under 150 ps, hold slack under 40 ps), the largest drop of
slack from the stage to the extracted layout over those endpoints, and the drop at the 99.9th
percentile over all endpoints timed in both. A drop is stage slack minus extracted slack. Where
the files have a class column, the same figures follow for each endpoint class. The script
reports; it judges nothing (scripts/check_stage_margins.py does). It stops with an error on a
missing file, an unparsed row or a stage with no endpoint in common with the extracted layout.

With --settings and --out it also writes the margin table: every stage margin of the block's
settings with the run that justifies it (margin_runs) and the drops measured here, over all
endpoints for a stage's margin and over the class's endpoints for a class margin
(SIDE_margin_STAGE_CLASS). A margin without a run, or a run without a margin, stops it with an
error.
"""

import argparse
import csv
import os
import re
import sys

NEAR_PS = {"setup": 150.0, "hold": 40.0}
COLUMNS = {"setup": "setup_ps_slow", "hold": "hold_ps_fast"}
STAGES = (("place", ("setup",)), ("cts", ("setup", "hold")), ("grt", ("setup", "hold")))
CLASSES = ("register", "gating", "memory", "port", "internal")


def load(path):
    """Endpoint slacks and classes of one file; an empty field is an endpoint that the check does
    not time, and a file without a class column gives no class."""
    slacks = {}
    classes = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames is None or any(c not in reader.fieldnames for c in ("endpoint", *COLUMNS.values())):
            sys.exit(f"stage_drops: {path}: header {reader.fieldnames} lacks endpoint or slack columns")
        for number, row in enumerate(reader, start=2):
            values = {}
            for check, column in COLUMNS.items():
                text = (row.get(column) or "").strip()
                if text == "":
                    values[check] = None
                    continue
                try:
                    values[check] = float(text)
                except ValueError:
                    sys.exit(f"stage_drops: {path}:{number}: unparsed slack {text!r}")
            slacks[row["endpoint"]] = values
            if "class" in row:
                if row["class"] not in CLASSES:
                    sys.exit(f"stage_drops: {path}:{number}: unknown class {row['class']!r}")
                classes[row["endpoint"]] = row["class"]
    if not slacks:
        sys.exit(f"stage_drops: {path}: no endpoints")
    return slacks, classes


def percentile(values, share):
    ordered = sorted(values)
    return ordered[int(share * (len(ordered) - 1))]


def margin_settings(path):
    """Stage margins of a settings file, and the runs that justify them."""
    if not os.path.exists(path):
        sys.exit(f"stage_drops: missing {path}")
    text = open(path).read()
    margins = {name: value for name, value in re.findall(r"^set\s+((?:setup|hold)_margin_\w+)\s+(\S+)\s*$", text, re.M)}
    match = re.search(r"^set\s+margin_runs\s+\{([^{}]*)\}", text, re.M)
    if not match:
        sys.exit(f"stage_drops: {path} has no margin_runs")
    words = match.group(1).split()
    if len(words) % 2:
        sys.exit(f"stage_drops: margin_runs of {path} is not a list of margin and run pairs")
    runs = dict(zip(words[::2], words[1::2]))
    stages = [stage for stage, _ in STAGES]
    for name in margins:
        words = name.split("_margin_")[1].split("_")
        if len(words) > 2 or (len(words) == 2 and (words[0] not in stages or words[1] not in CLASSES[1:])):
            sys.exit(f"stage_drops: {path}: {name} names no stage of {stages} and class of {list(CLASSES[1:])}")
    unjustified = sorted(set(margins) - set(runs))
    unknown = sorted(set(runs) - set(margins))
    if unjustified or unknown:
        sys.exit(f"stage_drops: {path}: margins without a run {unjustified}, runs of no margin {unknown}")
    return margins, runs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reports", required=True, help="a layout run's reports folder")
    parser.add_argument("--settings", help="the block's settings.tcl, for the margin table")
    parser.add_argument("--out", help="write the margin table to this file")
    args = parser.parse_args()
    if bool(args.settings) != bool(args.out):
        sys.exit("stage_drops: give --settings and --out together")
    final, final_classes = load(os.path.join(args.reports, "final_extracted_endpoints.csv"))
    measured = {}
    print(f"{'stage':6} {'check':6} {'class':9} {'margin-table columns: near-critical ends, largest drop, drop at 99.9%'}")
    for stage, checks in STAGES:
        slacks, classes = load(os.path.join(args.reports, f"{stage}_endpoints.csv"))
        groups = [None] + [group for group in CLASSES if group in classes.values()]
        for check in checks:
            for group in groups:
                drops = []
                near = []
                for name, values in slacks.items():
                    if group is not None and classes[name] != group:
                        continue
                    before = values[check]
                    after = final.get(name, {}).get(check)
                    if before is None or after is None:
                        continue
                    drops.append(before - after)
                    if before < NEAR_PS[check]:
                        near.append(before - after)
                label = group or "all"
                if group is None and (not drops or not near):
                    sys.exit(f"stage_drops: {stage} {check}: no endpoint timed at the stage and after extraction")
                if not drops or not near:
                    print(f"{stage:6} {check:6} {label:9} {len(near):>8,} {'-':>8}    {'-':>8}")
                    measured[(stage, check, group)] = (len(near), None, None)
                    continue
                print(f"{stage:6} {check:6} {label:9} {len(near):>8,} {max(near):>8.1f} ps {percentile(drops, 0.999):>8.1f} ps")
                measured[(stage, check, group)] = (len(near), max(near), percentile(drops, 0.999))
    if args.out:
        write_table(args, measured)


def write_table(args, measured):
    margins, runs = margin_settings(args.settings)
    lines = [f"# Written by scripts/stage_drops.py from {args.reports} and {args.settings}",
             "# Drops are stage slack minus extracted slack in ps. Near-critical ends had setup slack under "
             f"{NEAR_PS['setup']:.0f} ps",
             f"# or hold slack under {NEAR_PS['hold']:.0f} ps at the stage. The routed margins repair on extracted "
             "wires, so no drop is measured for them.",
             "# A stage's margin holds for every class without a margin of its own, and its drops are over all endpoints.",
             f"{'margin':29} {'stage':6} {'check':6} {'class':9} {'ps':>6} {'run':10} {'near_ends':>9} {'largest':>8} {'at_99.9%':>8}"]
    order = ["place", "cts", "grt", "eco", "shift"]

    def parts(name):
        check, rest = name.split("_margin_")
        stage, _, group = rest.partition("_")
        return check, stage, group or None

    def position(name):
        check, stage, group = parts(name)
        return (order.index(stage) if stage in order else len(order), check != "setup", stage,
                CLASSES.index(group) if group else -1)

    for name in sorted(margins, key=position):
        check, stage, group = parts(name)
        row = f"{name:29} {stage:6} {check:6} {group or 'all':9} {margins[name]:>6} {runs[name]:10}"
        if (stage, check, group) in measured and measured[(stage, check, group)][1] is not None:
            near, largest, share = measured[(stage, check, group)]
            row += f" {near:>9,} {largest:>8.1f} {share:>8.1f}"
        elif (stage, check, group) in measured:
            row += f" {measured[(stage, check, group)][0]:>9,} {'-':>8} {'-':>8}"
        elif group is not None and (stage, check) in {(s, c) for s, c, _ in measured}:
            sys.exit(f"stage_drops: {name} is set, but the endpoint files of {stage} have no {group} endpoint")
        else:
            row += f" {'-':>9} {'-':>8} {'-':>8}"
        lines.append(row)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"stage_drops: wrote {args.out}")


if __name__ == "__main__":
    main()
