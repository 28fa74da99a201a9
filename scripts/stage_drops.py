#!/usr/bin/env python3
"""Slack drops from each stage to the extracted layout, for the stage-margin table of doc/flow.rst.

Reads the STAGE_endpoints.csv files that the layout stages write and final_extracted_endpoints.csv
from flow/extract.tcl. For each stage and check it prints the number of endpoints that were near
critical at the stage (setup slack under 150 ps, hold slack under 40 ps), the largest drop of
slack from the stage to the extracted layout over those endpoints, and the drop at the 99.9th
percentile over all endpoints timed in both. A drop is stage slack minus extracted slack. The
script reports; it judges nothing (scripts/check_stage_margins.py does). It stops with an error on
a missing file, an unparsed row or a stage with no endpoint in common with the extracted layout.
"""

import argparse
import csv
import os
import sys

NEAR_PS = {"setup": 150.0, "hold": 40.0}
COLUMNS = {"setup": "setup_ps_slow", "hold": "hold_ps_fast"}
STAGES = (("place", ("setup",)), ("cts", ("setup", "hold")), ("grt", ("setup", "hold")))


def load(path):
    """Endpoint slacks of one file; an empty field is an endpoint that the check does not time."""
    slacks = {}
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
    if not slacks:
        sys.exit(f"stage_drops: {path}: no endpoints")
    return slacks


def percentile(values, share):
    ordered = sorted(values)
    return ordered[int(share * (len(ordered) - 1))]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reports", required=True, help="a layout run's reports folder")
    args = parser.parse_args()
    final = load(os.path.join(args.reports, "final_extracted_endpoints.csv"))
    print(f"{'stage':6} {'check':6} {'margin-table columns: near-critical ends, largest drop, drop at 99.9%'}")
    for stage, checks in STAGES:
        slacks = load(os.path.join(args.reports, f"{stage}_endpoints.csv"))
        for check in checks:
            drops = []
            near = []
            for name, values in slacks.items():
                before = values[check]
                after = final.get(name, {}).get(check)
                if before is None or after is None:
                    continue
                drops.append(before - after)
                if before < NEAR_PS[check]:
                    near.append(before - after)
            if not drops or not near:
                sys.exit(f"stage_drops: {stage} {check}: no endpoint timed at the stage and after extraction")
            print(f"{stage:6} {check:6} {len(near):>8,} {max(near):>8.1f} ps {percentile(drops, 0.999):>8.1f} ps")


if __name__ == "__main__":
    main()
