#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_compare.py   Size of a late change on spare cells
# ----------------------------------------------------------------------
"""Compare a change's final DEF with its start DEF.

A change in metal only adds, removes, moves and resizes no cell, so
sign-off's cells_added and cells_moved read zero and measure nothing.
This script counts the spares whose connections changed, by master,
against the gate, flop and instance limits, and holds every placement,
the macros and the power grid's special wiring.
"""

import argparse
import fnmatch
import math
import re
import sys

FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
TIE = re.compile(r"^TIE")
SPARE = re.compile(r"^spare_")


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
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not place:
            raise SystemExit("%s: component %s is not placed" % (path, name))
        components[name] = (master, place.groups()[1:])
    grid = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not grid:
        raise SystemExit("%s: no SPECIALNETS section" % path)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        raise SystemExit("%s: no NETS section" % path)
    pins = {}
    for block in re.split(r"^\s*- ", nets.group(1), flags=re.M)[1:]:
        name = block.split(None, 1)[0]
        header = block.split("+", 1)[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header):
            if SPARE.match(inst):
                pins.setdefault(inst, {})[pin] = name
    return components, grid.group(1), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--macros", nargs="+", required=True, help="macro masters")
    parser.add_argument("--max-gates", type=int, default=149)
    parser.add_argument("--max-flops", type=int, default=3)
    parser.add_argument("--max-instances", type=int, default=300)
    parser.add_argument("--registers", nargs="+", default=[],
                        help="name patterns of the cone's registers, for the spares' distance to them")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    start, start_grid, start_pins = read_def(arguments.start)
    final, final_grid, final_pins = read_def(arguments.final)

    added = sorted(name for name in final if name not in start)
    removed = sorted(name for name in start if name not in final)
    moved = sorted(name for name in start if name in final and start[name][1] != final[name][1])
    resized = sorted(name for name in start if name in final and start[name][0] != final[name][0])
    spares = sorted(name for name in start if SPARE.match(name))
    changed = [name for name in spares if start_pins.get(name, {}) != final_pins.get(name, {})]
    by_master = {}
    for name in changed:
        by_master.setdefault(start[name][0], []).append(name)
    flops = [name for name in changed if FLOP.match(start[name][0])]
    ties = [name for name in changed if TIE.match(start[name][0])]
    gates = [name for name in changed if name not in flops and name not in ties]
    instances = len(changed) + len(added) + len(moved)
    macros = [name for name in start if start[name][0] in arguments.macros]
    grid_same = start_grid == final_grid

    failures = []
    if not spares:
        failures.append("the start layout has no spare cells")
    for kind, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
        if names:
            failures.append("%d cells %s, first %s" % (len(names), kind, names[0]))
    if ties:
        failures.append("%d tie cells changed, first %s" % (len(ties), ties[0]))
    if len(gates) > arguments.max_gates:
        failures.append("%d spare gates taken, more than %d" % (len(gates), arguments.max_gates))
    if len(flops) > arguments.max_flops:
        failures.append("%d spare flops taken, more than %d" % (len(flops), arguments.max_flops))
    if instances > arguments.max_instances:
        failures.append("%d instances changed, more than %d" % (instances, arguments.max_instances))
    if not macros:
        failures.append("no macro of %s in the start layout" % " ".join(arguments.macros))
    if not grid_same:
        failures.append("the power grid's special wiring differs")

    registers = [final[name][1][:2] for name in final
                 if any(fnmatch.fnmatchcase(name.replace("\\", ""), pattern) for pattern in arguments.registers)]
    if arguments.registers and not registers:
        failures.append("no register matches %s" % " ".join(arguments.registers))
    distances = []
    for name in changed:
        x, y = (int(value) for value in final[name][1][:2])
        distances.append(min(math.hypot(x - int(rx), y - int(ry)) for rx, ry in registers) / 1000.0
                         if registers else 0.0)

    lines = [
        "start            %s" % arguments.start,
        "final            %s" % arguments.final,
        "spares           %d in the start layout" % len(spares),
        "gates taken      %d (limit %d)" % (len(gates), arguments.max_gates),
        "flops taken      %d (limit %d)" % (len(flops), arguments.max_flops),
        "instances        %d (limit %d)" % (instances, arguments.max_instances),
        "cells added      %d" % len(added),
        "cells removed    %d" % len(removed),
        "cells moved      %d" % len(moved),
        "cells resized    %d" % len(resized),
        "macros           %d, none moved" % len(macros) if not moved else "macros           %d" % len(macros),
        "power grid       %s" % ("unchanged" if grid_same else "changed"),
    ]
    if registers and distances:
        lines.append("to registers     %.1f um at most, %.1f um on average, from %d registers"
                     % (max(distances), sum(distances) / len(distances), len(registers)))
    for master in sorted(by_master):
        lines.append("taken  %-22s %d" % (master, len(by_master[master])))
    lines.append("result           %s" % ("FAIL: " + "; ".join(failures) if failures else "PASS"))
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
