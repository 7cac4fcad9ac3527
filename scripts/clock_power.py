#!/usr/bin/env python3
# ----------------------------------------------------------------------
# clock_power.py   Clock power by group and kind
# ----------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

KINDS = {
    "tree": "tree cells",
    "gate": "clock gates",
    "sram": "SRAM clock cells",
    "delay": "delay cells",
}
POWER_FIELDS = ("internal_w", "switching_w", "leakage_w", "total_w")
MAP_FIELDS = ("instance", "master", "kind", "group", "clock", "net")


def fail(message):
    sys.exit(f"clock power: {message}")


def read_table(path, fields):
    if not path.is_file():
        fail(f"missing file: {path}")
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        missing = [field for field in fields if field not in header]
        if missing:
            fail(f"{path}: header lacks {', '.join(missing)}")
        for number, line in enumerate(table, start=2):
            values = line.rstrip("\n").split("\t")
            if len(values) != len(header):
                fail(f"{path}, line {number}: {len(values)} fields where the header has {len(header)}")
            yield number, dict(zip(header, values))


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

def read_power(path):
    """Power of every instance in mW, with its master."""
    power = {}
    for number, row in read_table(path, ("instance", "cell") + POWER_FIELDS):
        try:
            values = [float(row[field]) * 1e3 for field in POWER_FIELDS]
        except ValueError:
            fail(f"{path}, line {number}: a power figure is not a number")
        power[row["instance"]] = (row["cell"], values)
    if not power:
        fail(f"{path} holds no instance")
    return power


def read_cells(path):
    cells = []
    for number, row in read_table(path, MAP_FIELDS):
        if row["kind"] not in KINDS or not row["group"] or not row["instance"]:
            fail(f"{path}, line {number}: kind '{row['kind']}' or group '{row['group']}' is not known")
        cells.append(row)
    if not cells:
        fail(f"{path} holds no clock cell")
    return cells


# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Clock power by group and kind from sign-off's power check")
    parser.add_argument("signoff", type=Path, help="sign-off output folder of one revision")
    parser.add_argument("--cells", type=Path, required=True, help="clock cell map of the clock group report")
    arguments = parser.parse_args()

    power = read_power(arguments.signoff / "power" / "instances.tsv")
    cells = read_cells(arguments.cells)

    # groups keep the map's order, which is that of the report
    sums = {}
    counts = {}
    kind_sums = {kind: [0.0] * 4 for kind in KINDS}
    absent = []
    for cell in cells:
        if cell["instance"] not in power:
            absent.append(cell["instance"])
            continue
        master, values = power[cell["instance"]]
        if master != cell["master"]:
            fail(f"{cell['instance']} is {master} in the power table but {cell['master']} in the map")
        key = (cell["group"], cell["kind"])
        sums.setdefault(key, [0.0] * 4)
        counts[key] = counts.get(key, 0) + 1
        for index, value in enumerate(values):
            sums[key][index] += value
            kind_sums[cell["kind"]][index] += value
    if absent:
        fail(f"{len(absent)} clock cells are not in the power table, for example {', '.join(absent[:5])}")

    groups = list(dict.fromkeys(cell["group"] for cell in cells))
    line = "{:<12} {:<17} {:>6} {:>10} {:>10} {:>10} {:>10}"
    number = "{:<12} {:<17} {:>6} {:>10.4f} {:>10.4f} {:>10.4f} {:>10.4f}"
    print(f"Clock power from {arguments.signoff / 'power' / 'instances.tsv'}, in mW")
    print("switching is the power of the net that the cell drives")
    print()
    print(line.format("group", "kind", "cells", "internal", "switching", "leakage", "total"))
    for group in groups:
        for kind in KINDS:
            if (group, kind) in sums:
                print(number.format(group, KINDS[kind], counts[(group, kind)], *sums[(group, kind)]))
    print()
    for kind, label in KINDS.items():
        cell_count = sum(count for (group, cell_kind), count in counts.items() if cell_kind == kind)
        print(number.format("all", label, cell_count, *kind_sums[kind]))
    totals = [sum(values[index] for values in kind_sums.values()) for index in range(4)]
    print(number.format("total", "", len(cells), *totals))


if __name__ == "__main__":
    main()
