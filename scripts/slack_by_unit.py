#!/usr/bin/env python3
# ----------------------------------------------------------------------
# slack_by_unit.py   Worst setup slack by unit and path class
# ----------------------------------------------------------------------

# Reads the endpoint slacks that sign-off's timer writes (sta.tsv of one
# mode and corner) and prints the worst setup path of each unit and class.
# A file without slack rows, or a slack row that cannot be read, stops it.

import argparse
import re
import sys

UNIT = re.compile(r"^\\?(u_[a-z_]+|g_lane|g_pair)")
SRAM = re.compile(r"u_(sram|table)\b")


def unit_of(name):
    match = UNIT.match(name.replace("\\", ""))
    return match.group(1) if match else "top"


def kind_of(name, ports):
    if name in ports or "/" not in name:
        return "port"
    if SRAM.search(name.replace("\\", "")) and "$" not in name:
        return "SRAM"
    return "register"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tsv")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    ports = set()
    worst = {}
    rows = 0
    with open(args.tsv) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port" and len(fields) > 1:
                ports.add(fields[1])
            if fields[0] != "slack" or fields[1] != "max" or fields[2] != "setup":
                continue
            if len(fields) < 7:
                raise SystemExit(f"{args.tsv}: unread slack row: {line.strip()}")
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                raise SystemExit(f"{args.tsv}: unread slack value: {line.strip()}")
            end, start = fields[5], fields[6]
            rows += 1
            key = (unit_of(end), f"{kind_of(start, ports)} to {kind_of(end, ports)}")
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, start, end)
    if rows == 0:
        raise SystemExit(f"{args.tsv}: no setup slack rows")

    print(f"worst setup slack by unit and class{(' (' + args.label + ')') if args.label else ''}, "
          f"{rows} endpoints")
    print(f"{'unit':<14} {'class':<22} {'slack ps':>9}  path")
    for (unit, kind), (slack, start, end) in sorted(worst.items(), key=lambda item: item[1][0]):
        print(f"{unit:<14} {kind:<22} {slack:>9.1f}  {start} -> {end}")


if __name__ == "__main__":
    main()
