#!/usr/bin/env python3
"""Hand-off folder of a block: its views and the flow's own set-up, lists and reports."""

import argparse
import hashlib
import os
import re
import shutil
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# views and their writers, by name after the top
VIEWS = {
    ".gds": "scripts/merge_gds.py",
    ".lef": "flow/views.tcl",
    ".v": "flow/views.tcl",
    "_power.v": "flow/views.tcl",
    "_func.sdc": "flow/views.tcl",
    "_shift.sdc": "flow/views.tcl",
    "_slow.lib": "flow/views.tcl",
    "_fast.lib": "flow/views.tcl",
    "_slow.spef": "flow/extract.tcl",
    "_fast.spef": "flow/extract.tcl",
}

# the flow's own reports
REPORTS = {
    "flow/correlation.txt": "scripts/check_correlation.py",
    "flow/correlation_endpoints.csv": "scripts/check_correlation.py",
    "flow/stage_margins.txt": "scripts/stage_drops.py",
}

# The first line of a text file names its writer.
HEADER = re.compile(r"^(?:#|//|/\*)\s*(?:Written|Generated) by (\S+?)[\s;]")


def say(message):
    print("handoff: " + message, flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="the hand-off folder")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the generated technology set-up")
    args = parser.parse_args()
    problems = []

    # copy the technology set-up and the cell lists
    expected = {args.top + suffix: writer for suffix, writer in VIEWS.items()}
    expected.update(REPORTS)
    tech_out = os.path.join(args.dir, "flow", "tech")
    shutil.rmtree(tech_out, ignore_errors=True)
    os.makedirs(tech_out)
    copied = 0
    for name in sorted(os.listdir(args.tech)):
        path = os.path.join(args.tech, name)
        if os.path.isfile(path):
            shutil.copy2(path, tech_out)
            expected["flow/tech/" + name] = "scripts/tech_setup.py"
            copied += 1
    if copied == 0:
        problems.append("no technology set-up in %s" % args.tech)
    say("copied %d files of the technology set-up from %s" % (copied, args.tech))

    # check every file against its writer
    rows = []
    for name, writer in sorted(expected.items()):
        path = os.path.join(args.dir, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            problems.append("%s is missing or empty" % name)
            continue
        with open(path, "rb") as handle:
            data = handle.read()
        if name.endswith(".gds"):
            if data[:4] != b"\x00\x06\x00\x02":
                problems.append("%s does not begin with a GDS header record" % name)
        else:
            first = data.split(b"\n", 1)[0].decode("utf-8", "replace")
            match = HEADER.match(first)
            if not match:
                problems.append("%s does not name its writer on its first line: %s" % (name, first[:80]))
            elif match.group(1) != writer:
                problems.append("%s names %s as its writer, expected %s" % (name, match.group(1), writer))
        if name.endswith(".sdc"):
            text = data.decode("utf-8", "replace")
            if re.search(r"^\s*source\b", text, re.M) or "/opt/" in text:
                problems.append("%s sources or names a file of the installation" % name)
        rows.append((name, len(data), hashlib.sha256(data).hexdigest(), writer))

    # nothing else may stand in the folder
    for folder, _, files in os.walk(args.dir):
        for file in files:
            name = os.path.relpath(os.path.join(folder, file), args.dir)
            if name not in expected and name != "manifest.txt":
                problems.append("%s is not part of the hand-off" % name)

    for problem in problems:
        say("ERROR " + problem)
    if problems:
        say("FAIL, %d problems" % len(problems))
        return 1

    # list the folder
    manifest = os.path.join(args.dir, "manifest.txt")
    with open(manifest, "w") as handle:
        handle.write("# Written by scripts/handoff.py\n")
        handle.write("# The GDS is binary, so its writer is named here only.\n")
        handle.write("%-40s %12s %-64s %s\n" % ("file", "bytes", "sha256", "writer"))
        for name, size, digest, writer in rows:
            handle.write("%-40s %12d %-64s %s\n" % (name, size, digest, writer))
    for name, size, _, writer in rows:
        say("%-40s %12d  %s" % (name, size, writer))
    say("PASS, %d files checked, listed in %s" % (len(rows), manifest))
    return 0


if __name__ == "__main__":
    sys.exit(main())
