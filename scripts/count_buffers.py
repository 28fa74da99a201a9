#!/usr/bin/env python3
# Hold buffers by cause

import argparse
import csv
import fnmatch
import re
import sys
import time

CAUSES = ("port", "memory", "functional", "shift")
PASS_CELL = re.compile(r"(BUF|INV|CKINV|HB)")

INSERTED = (
    ("clock tree", "clkbuf"),
    ("setup repair", "rebuffer"),
    ("setup repair", "remap"),
    ("slew and capacitance repair", "load_slew"),
    ("scan enable tree", "scan_en_"),
    ("port buffers", "input"),
    ("port buffers", "output"),
)


class DefError(Exception):
    pass


class Progress:
    def __init__(self, every):
        self.every = every
        self.start = time.time()

    def line(self, number, section):
        if number % self.every == 0:
            say(f"  line {number:,} in {section}, {time.time() - self.start:.0f} s")


def say(text):
    print(text, flush=True)


# Yield the tokens of each statement of a section, up to its END line.
def statements(lines, first, section, progress):
    tokens = []
    number = first
    start = first
    for number, line in lines:
        progress.line(number, section)
        words = line.split()
        if not words:
            continue
        if not tokens:
            start = number
        if not tokens and words[0] == "END":
            if words[1:2] != [section]:
                raise DefError(f"line {number}: END {' '.join(words[1:])} closes {section}")
            return
        tokens.extend(words)
        if tokens[-1] == ";":
            if tokens[0] != "-":
                raise DefError(f"line {start}: statement in {section} does not begin with '-'")
            yield start, tokens
            tokens = []
    raise DefError(f"file ends inside {section} after line {number}")


def read_def(path, macros, every):
    components = {}
    ports = {}
    nets = {}
    progress = Progress(every)
    seen = set()

    with open(path, encoding="ascii", errors="replace") as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            progress.line(number, "other sections")
            words = line.split()
            if not words or words[0] not in ("COMPONENTS", "PINS", "NETS"):
                continue
            section = words[0]
            try:
                declared = int(words[1])
            except (IndexError, ValueError):
                raise DefError(f"line {number}: {section} has no count")
            say(f"reading {section} ({declared:,} declared) from line {number:,}")
            count = 0

            # read the components and their cells
            if section == "COMPONENTS":
                for where, tokens in statements(lines, number, section, progress):
                    if len(tokens) < 4:
                        raise DefError(f"line {where}: component without a cell")
                    components[tokens[1]] = tokens[2]
                    count += 1

            # read the ports and their directions
            elif section == "PINS":
                for where, tokens in statements(lines, number, section, progress):
                    direction = None
                    for index, token in enumerate(tokens[:-1]):
                        if token == "DIRECTION":
                            direction = tokens[index + 1]
                    ports[tokens[1]] = direction
                    count += 1

            # read each net's connections, up to its first '+'
            else:
                for where, tokens in statements(lines, number, section, progress):
                    connections = []
                    index = 2
                    while index < len(tokens) and tokens[index] == "(":
                        try:
                            close = tokens.index(")", index)
                        except ValueError:
                            raise DefError(f"line {where}: unclosed connection in net {tokens[1]}")
                        if close - index < 3 or (close - index > 3 and tokens[index + 3] != "+"):
                            raise DefError(f"line {where}: malformed connection in net {tokens[1]}")
                        instance, pin = tokens[index + 1], tokens[index + 2]
                        if instance == "PIN" and pin not in ports:
                            raise DefError(f"line {where}: net {tokens[1]} names no port {pin}")
                        if instance != "PIN" and instance not in components:
                            raise DefError(f"line {where}: net {tokens[1]} names no component {instance}")
                        connections.append((instance, pin))
                        index = close + 1
                    if index < len(tokens) and tokens[index] not in ("+", ";"):
                        raise DefError(f"line {where}: unexpected '{tokens[index]}' in net {tokens[1]}")
                    nets[tokens[1]] = connections
                    count += 1

            if count != declared:
                raise DefError(f"{section} declares {declared:,} statements and holds {count:,}")
            seen.add(section)

    if "COMPONENTS" not in seen:
        raise DefError("no COMPONENTS section")
    if "NETS" not in seen:
        raise DefError("no NETS section")
    say(f"read {len(components):,} components, {len(ports):,} ports and {len(nets):,} nets "
        f"in {time.time() - progress.start:.0f} s")

    macro_names = {name for name, cell in components.items()
                   if any(fnmatch.fnmatchcase(cell, pattern) for pattern in macros)}
    return components, ports, nets, macro_names


def classify(components, ports, nets, macro_names, prefix):
    hold = {name for name in components if name.startswith(prefix)}
    if not hold:
        raise DefError(f"no component is named {prefix}*")

    # map pins to nets
    pin_net = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance != "PIN":
                pin_net[(instance, pin)] = net
    for name in sorted(hold):
        if not components[name].startswith(("BUF", "HB")):
            raise DefError(f"{name} is a {components[name]}, not a buffer or delay cell")
        if (name, "A") not in pin_net or (name, "Y") not in pin_net:
            raise DefError(f"{name} has no net on A or Y")

    # Buffers and inverters pass the path on unchanged, so a chain is followed through them to the
    # pin that ends the path. Most hold buffers on a memory's inputs sit before the inverter at the
    # QN-only flop.
    def passes(instance):
        return (instance in hold or PASS_CELL.match(components.get(instance, ""))) \
            and (instance, "A") in pin_net and (instance, "Y") in pin_net

    def starts_at_input(name):
        visited = set()
        while name not in visited:
            visited.add(name)
            net = nets[pin_net[(name, "A")]]
            if any(instance == "PIN" and ports.get(pin) == "INPUT" for instance, pin in net):
                return True
            drivers = [instance for instance, pin in net if pin == "Y" and passes(instance)]
            if not drivers:
                return False
            name = drivers[0]
        raise DefError(f"buffers form a loop at {name}")

    ends = {}

    def path_ends(name, path):
        if name in ends:
            return ends[name]
        if name in path:
            raise DefError(f"buffers form a loop at {name}")
        path.add(name)
        found = set()
        for instance, pin in nets[pin_net[(name, "Y")]]:
            if instance == name:
                continue
            if instance == "PIN":
                found.add("port")
            elif instance in macro_names:
                found.add("memory")
            elif pin == "A" and passes(instance):
                found |= path_ends(instance, path)
            elif pin == "SI":
                found.add("shift")
            else:
                found.add("functional")
        path.discard(name)
        ends[name] = frozenset(found)
        return ends[name]

    causes = {cause: 0 for cause in CAUSES}
    mixed = {}
    for number, name in enumerate(sorted(hold), 1):
        found = set(path_ends(name, set()))
        if starts_at_input(name):
            found.add("port")
        if not found:
            raise DefError(f"{name} drives nothing")
        if len(found) > 1:
            key = " and ".join(cause for cause in CAUSES if cause in found)
            mixed[key] = mixed.get(key, 0) + 1

        # The first cause in CAUSES wins, so shift counts only buffers whose every end is an SI pin.
        cause = next(cause for cause in CAUSES if cause in found)
        causes[cause] += 1
        if number % 2000 == 0:
            say(f"  classified {number:,} of {len(hold):,} hold buffers")
    return causes, mixed, len(hold)


def inserted_cells(components):
    rows = []
    for group, prefix in INSERTED:
        kinds = {"buffers": 0, "inverters": 0, "other cells": 0}
        for name, cell in components.items():
            if "." in name or not name.startswith(prefix):
                continue
            if cell.startswith("BUF"):
                kinds["buffers"] += 1
            elif "INV" in cell.split("_")[0]:
                kinds["inverters"] += 1
            else:
                kinds["other cells"] += 1
        rows.append((group, prefix + "*", kinds))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Count the hold buffers of a routed DEF by the end of their chain.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--csv", metavar="FILE", help="write the counts to FILE")
    parser.add_argument("--prefix", default="hold", help="name prefix of the hold buffers (default hold)")
    parser.add_argument("--macro", action="append", metavar="PATTERN",
                        help="cell name pattern of the memory macros, repeatable (default fakeram*)")
    parser.add_argument("--every", type=int, default=500000, help="lines between progress reports")
    args = parser.parse_args()
    macros = args.macro or ["fakeram*"]

    try:
        say(f"reading {args.def_file}")
        components, ports, nets, macro_names = read_def(args.def_file, macros, args.every)
        say(f"{len(macro_names)} memory macros match {' '.join(macros)}")
        causes, mixed, total = classify(components, ports, nets, macro_names, args.prefix)
    except (OSError, DefError) as error:
        print(f"count_buffers: {error}", file=sys.stderr)
        return 1

    # print the causes
    rows = [("hold", cause, count) for cause, count in causes.items()]
    rows.append(("hold", "total", total))
    say("")
    say(f"{'hold buffers by cause':46s} {'count':>7s} {'share':>7s}")
    for _, cause, count in rows[:-1]:
        say(f"  {cause:44s} {count:7,d} {100.0 * count / total:6.1f}%")
    say(f"  {'total':44s} {total:7,d}")

    # print the mixed ends
    say("")
    say(f"{'ends of more than one cause':46s} {'count':>7s}")
    for key in sorted(mixed, key=lambda key: -mixed[key]):
        rows.append(("mixed ends", key, mixed[key]))
        say(f"  {key:44s} {mixed[key]:7,d}")
    say(f"  {'total':44s} {sum(mixed.values()):7,d}")

    # count the other inserted cells
    say("")
    say(f"{'other inserted cells':46s} {'count':>7s}  buffers, inverters, other")
    for group, pattern, kinds in inserted_cells(components):
        count = sum(kinds.values())
        rows.append((group, pattern, count))
        say(f"  {group + ' (' + pattern + ')':44s} {count:7,d}  "
            f"{kinds['buffers']:,}, {kinds['inverters']:,}, {kinds['other cells']:,}")

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["group", "name", "count"])
            writer.writerows(rows)
        say(f"wrote {args.csv}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
