#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_compare.py   Size of a late change, macros and power grid
# ----------------------------------------------------------------------
"""Compare a change's final DEF with its start DEF.

Sign-off's frozen check counts cells added and moved, and holds ports,
pins, outline, clock tree and placement. This script adds what it has no
figure for: the gates and flops that the change adds, macros that moved,
and any difference in the power grid's special wiring.
"""

import argparse
import re
import sys

FILL = re.compile(r"^(FILLER|TAPCELL)")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")


def read_def(path):
    text = open(path).read()
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit("%s: no COMPONENTS section" % path)
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        components[name] = (master, place.groups() if place else None)
    grid = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not grid:
        raise SystemExit("%s: no SPECIALNETS section" % path)
    return components, grid.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--macros", nargs="+", required=True, help="macro masters")
    parser.add_argument("--max-gates", type=int, default=149)
    parser.add_argument("--max-flops", type=int, default=3)
    parser.add_argument("--max-instances", type=int, default=300)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    start, start_grid = read_def(arguments.start)
    final, final_grid = read_def(arguments.final)

    added = [name for name in final if name not in start]
    removed = [name for name in start if name not in final]
    moved = [name for name in start if name in final and start[name] != final[name]
             and not FILL.match(start[name][0])]
    gates = [name for name in added if not FILL.match(final[name][0]) and not FLOP.match(final[name][0])]
    flops = [name for name in added if FLOP.match(final[name][0])]
    fill_added = [name for name in added if FILL.match(final[name][0])]
    fill_removed = [name for name in removed if FILL.match(start[name][0])]
    logic_removed = [name for name in removed if not FILL.match(start[name][0])]
    macros = [name for name in start if start[name][0] in arguments.macros]
    macros_moved = [name for name in macros if start[name] != final.get(name)]
    grid_same = start_grid == final_grid

    failures = []
    if len(gates) > arguments.max_gates:
        failures.append("%d gates added, more than %d" % (len(gates), arguments.max_gates))
    if len(flops) > arguments.max_flops:
        failures.append("%d flops added, more than %d" % (len(flops), arguments.max_flops))
    if len(gates) + len(flops) + len(moved) > arguments.max_instances:
        failures.append("%d instances added or moved, more than %d"
                        % (len(gates) + len(flops) + len(moved), arguments.max_instances))
    if logic_removed:
        failures.append("%d logic cells removed, first %s" % (len(logic_removed), logic_removed[0]))
    if not macros:
        failures.append("no macro of %s in the start layout" % " ".join(arguments.macros))
    if macros_moved:
        failures.append("%d macros moved, first %s" % (len(macros_moved), macros_moved[0]))
    if not grid_same:
        failures.append("the power grid's special wiring differs")

    lines = [
        "start            %s" % arguments.start,
        "final            %s" % arguments.final,
        "gates added      %d (limit %d)" % (len(gates), arguments.max_gates),
        "flops added      %d (limit %d)" % (len(flops), arguments.max_flops),
        "cells moved      %d" % len(moved),
        "added or moved   %d (limit %d)" % (len(gates) + len(flops) + len(moved), arguments.max_instances),
        "logic removed    %d" % len(logic_removed),
        "fill added       %d" % len(fill_added),
        "fill removed     %d" % len(fill_removed),
        "macros           %d, %d moved" % (len(macros), len(macros_moved)),
        "power grid       %s" % ("unchanged" if grid_same else "changed"),
        "result           %s" % ("FAIL: " + "; ".join(failures) if failures else "PASS"),
    ]
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
