#!/usr/bin/env python3
"""Release 1.1 goals that the sign-off command does not measure."""

import argparse
import csv
import os
import sys

# release 1.1's goals
MAX_HOLD_BUFFERS = 6000
MIN_PORT_HOLD_PS = 20.0
MODES = ["func", "shift"]


class CheckError(Exception):
    pass


def say(message):
    print("check_goals: " + message, flush=True)


def read_rows(path, header):
    if not os.path.exists(path):
        raise CheckError("missing file %s" % path)
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        found = next(reader, None)
        if found != header:
            raise CheckError("%s has the header %s, expected %s" % (path, found, header))
        rows = list(reader)
    if not rows:
        raise CheckError("%s has no rows" % path)
    return rows


def hold_buffers(path):
    total = None
    for number, row in enumerate(read_rows(path, ["group", "name", "count"]), 2):
        if len(row) != 3:
            raise CheckError("unparsed line %d of %s: %s" % (number, path, row))
        if row[0] == "hold" and row[1] == "total":
            try:
                total = int(row[2])
            except ValueError:
                raise CheckError("unparsed line %d of %s: %s" % (number, path, row))
    if total is None:
        raise CheckError("%s has no total of hold buffers" % path)
    return total


def port_holds(paths):
    worst = {}
    for path in paths:
        for number, row in enumerate(read_rows(path, ["mode", "side", "port", "hold_ps_fast"]), 2):
            if len(row) != 4 or row[0] not in MODES or row[1] not in ("input", "output"):
                raise CheckError("unparsed line %d of %s: %s" % (number, path, row))
            try:
                slack = float(row[3])
            except ValueError:
                raise CheckError("unparsed line %d of %s: %s" % (number, path, row))
            key = (row[0], row[1])
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, row[2])
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--hold-buffers", required=True, help="CSV of scripts/count_buffers.py")
    parser.add_argument("--port-hold", required=True, nargs="+", help="CSV of flow/port_timing.tcl, one a mode")
    args = parser.parse_args()

    misses = []
    try:
        total = hold_buffers(args.hold_buffers)
        say("%d hold buffers from hold repair (at most %d)" % (total, MAX_HOLD_BUFFERS))
        if total > MAX_HOLD_BUFFERS:
            misses.append("%d hold buffers, more than %d" % (total, MAX_HOLD_BUFFERS))

        worst = port_holds(args.port_hold)
        for mode in MODES:
            for side in ("input", "output"):
                if (mode, side) not in worst:
                    raise CheckError("no %s port path timed in mode %s" % (side, mode))
                slack, port = worst[(mode, side)]
                say("worst hold at FF from %s ports in %s: %+.1f ps (%s), at least %+.1f ps"
                    % (side, mode, slack, port, MIN_PORT_HOLD_PS))
                if slack < MIN_PORT_HOLD_PS:
                    misses.append("%s port %s has %+.1f ps of hold in %s" % (side, port, slack, mode))
    except CheckError as error:
        say("ERROR " + str(error))
        return 1

    for miss in misses:
        say("miss: " + miss)
    say("FAIL" if misses else "PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
