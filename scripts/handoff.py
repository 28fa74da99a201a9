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


def relocate(name, text, tech_abs):
    """Make a set-up file name the files of its own folder relative to where it lies."""
    lines = text.split("\n")
    first = "# Written by scripts/handoff.py as the set-up below, with the paths into its own folder made relative"
    if name.endswith(".tcl"):
        out = [first, lines[0],
               "set tech_setup_dir [file dirname [file normalize [info script]]]"]
        for line in lines[1:]:
            match = re.match(r"^(\s*set\s+\S+\s+)\{(.*)\}\s*$", line)
            if tech_abs + "/" in line and match:
                line = "%s[subst -nocommands -nobackslashes {%s}]" % (
                    match.group(1), match.group(2).replace(tech_abs + "/", "${tech_setup_dir}/"))
            elif tech_abs + "/" in line:
                line = line.replace(tech_abs + "/", "${tech_setup_dir}/")
            out.append(line)
    else:
        out = [first, lines[0],
               "TECH_SETUP_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))"]
        for line in lines[1:]:
            out.append(line.replace(tech_abs + "/", "$(TECH_SETUP_DIR)/"))
    return "\n".join(out)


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
    tech_abs = os.path.abspath(args.tech)
    for name in sorted(os.listdir(args.tech)):
        path = os.path.join(args.tech, name)
        if os.path.isfile(path):
            with open(path) as handle:
                text = handle.read()
            writer = "scripts/tech_setup.py"
            if tech_abs + "/" in text:
                text = relocate(name, text, tech_abs)
                writer = "scripts/handoff.py"
            with open(os.path.join(tech_out, name), "w") as handle:
                handle.write(text)
            expected["flow/tech/" + name] = writer
            copied += 1
        elif os.path.isdir(path):
            # the memories' corner libraries, which the set-up names
            os.makedirs(os.path.join(tech_out, name))
            for lib in sorted(os.listdir(path)):
                with open(os.path.join(path, lib)) as handle:
                    text = handle.read()
                relative = "%s/%s" % (name, lib)
                with open(os.path.join(tech_out, name, lib), "w") as handle:
                    handle.write("/* Written by scripts/handoff.py as a copy of %s, which scripts/tech_setup.py "
                                 "writes */\n%s" % (relative, text))
                expected["flow/tech/" + relative] = "scripts/handoff.py"
                copied += 1
    if copied == 0:
        problems.append("no technology set-up in %s" % args.tech)
    say("copied %d files of the technology set-up from %s" % (copied, args.tech))

    # the copied set-up must name nothing in the build folder that wrote it
    build_abs = os.path.dirname(tech_abs)
    for folder, _, files in os.walk(tech_out):
        for file in files:
            with open(os.path.join(folder, file), errors="replace") as handle:
                if build_abs + "/" in handle.read():
                    problems.append("flow/tech/%s names a path in the build folder %s"
                                    % (os.path.relpath(os.path.join(folder, file), tech_out), build_abs))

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
