#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spare_list.py   Spare cell list and figures of a layout
# ----------------------------------------------------------------------
"""Read a layout's DEF and write its spare cells as a reStructuredText
table (cluster, instance, master, place), with the figures that the specification gives
for them: counts, area, leakage, the distance from the farthest standard
cell to a cluster, and the decap share of the free row area."""

import argparse
import gzip
import math
import re
import sys

SPARE = re.compile(r"^spare_(.+)_(tie|g\d+|f\d+)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DECAP = re.compile(r"^DECAP")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_leakage(paths):
    """Cell leakage in nW, from each Liberty's cell_leakage_power or the
    mean of its leakage_power groups."""
    leakage = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        unit = re.search(r'leakage_power_unit\s*:\s*"?1?([pnum])W', text)
        if not unit:
            raise SystemExit("%s: no leakage_power_unit" % path)
        scale = {"p": 1e-3, "n": 1.0, "u": 1e3, "m": 1e6}[unit.group(1)]
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = cell.group(1)
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            total = re.search(r"cell_leakage_power\s*:\s*([0-9.eE+-]+)", body)
            if total:
                leakage[name] = float(total.group(1)) * scale
                continue
            values = [float(value) for value in
                      re.findall(r"leakage_power\s*\(\s*\)\s*\{[^}]*?value\s*:\s*\"?([0-9.eE+-]+)", body)]
            if values:
                leakage[name] = sum(values) / len(values) * scale
    return leakage


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise SystemExit("%s: no UNITS" % path)
    scale = float(units.group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit("%s: no COMPONENTS section" % path)
    components = []
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", statement)
        if not place:
            raise SystemExit("%s: component %s is not placed" % (path, words[1]))
        components.append((words[1], words[2], int(place.group(2)) / scale, int(place.group(3)) / scale))
    rows = 0.0
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        rows += int(row.group(3)) * int(row.group(4)) * int(row.group(5)) / scale
    return components, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of the power corner")
    parser.add_argument("--decap-cells", required=True, help="decap leakage and capacitance table")
    parser.add_argument("--table", required=True, help="reStructuredText table of the spare cells")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    sizes = read_lef_sizes(arguments.lef)
    decap_cells = {}
    for line in open(arguments.decap_cells):
        fields = line.strip().split(",")
        if line.startswith("#") or fields[0] == "cell" or len(fields) != 7:
            continue
        if fields[1] == "TT":
            decap_cells[fields[0]] = (float(fields[4]), float(fields[5]))
    if not decap_cells:
        raise SystemExit("%s holds no decap cell at TT" % arguments.decap_cells)
    leakage = read_leakage(arguments.liberty)
    components, row_length = read_def(arguments.layout)

    spares = []
    clusters = {}
    for name, master, x, y in components:
        match = SPARE.match(name)
        if not match:
            continue
        if master not in sizes:
            raise SystemExit("no LEF size of %s" % master)
        if master not in leakage:
            raise SystemExit("no leakage of %s in the Liberty files" % master)
        group = match.group(1)
        width, height = sizes[master]
        centre = (x + width / 2, y + height / 2)
        spares.append((group, name, master, x, y))
        clusters.setdefault(group, []).append(centre)
    if not spares:
        raise SystemExit("%s holds no spare cells" % arguments.layout)

    centres = {group: (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
               for group, points in clusters.items() if re.match(r"c\d+_\d+$", group)}
    farthest = (0.0, "")
    cell_area = 0.0
    decap_area = 0.0
    decap_count = 0
    decap_leakage = 0.0
    decap_capacitance = 0.0
    for name, master, x, y in components:
        if master not in sizes:
            continue
        width, height = sizes[master]
        if DECAP.match(master):
            if master not in decap_cells:
                raise SystemExit("no leakage of %s in %s" % (master, arguments.decap_cells))
            decap_area += width * height
            decap_count += 1
            decap_leakage += decap_cells[master][0]
            decap_capacitance += decap_cells[master][1]
            continue
        if PHYSICAL.match(master) or height > 1.0:
            continue
        cell_area += width * height
        if SPARE.match(name):
            continue
        cx, cy = x + width / 2, y + height / 2
        distance = min(math.hypot(cx - px, cy - py) for px, py in centres.values())
        if distance > farthest[0]:
            farthest = (distance, name)

    row_height = 0.27
    free_area = row_length * row_height - cell_area - decap_area
    kinds = {"gates": [], "flops": [], "ties": []}
    for spare in spares:
        kind = "ties" if spare[1].endswith("_tie") else "flops" if re.search(r"_f\d+$", spare[1]) else "gates"
        kinds[kind].append(spare)

    with open(arguments.table, "w") as handle:
        handle.write(".. Written by scripts/spare_list.py from %s; do not edit.\n\n"
                     % arguments.layout.split("/")[-1])
        handle.write(".. csv-table:: Spare cells\n")
        handle.write("   :header: Cluster, Instance, Master, x (um), y (um)\n\n")
        for group, name, master, x, y in sorted(spares):
            handle.write("   %s, %s, %s, %.3f, %.3f\n" % (group, name, master, x, y))

    lines = ["layout           %s" % arguments.layout,
             "clusters         %d, and banks %s" % (len(centres),
                                                     " ".join(sorted(set(clusters) - set(centres))))]
    for kind in ("gates", "flops", "ties"):
        area = sum(sizes[s[2]][0] * sizes[s[2]][1] for s in kinds[kind])
        power = sum(leakage[s[2]] for s in kinds[kind])
        lines.append("%-16s %d cells, %.1f um2, %.1f nW leakage" % (kind, len(kinds[kind]), area, power))
    lines.append("farthest cell    %.1f um from a cluster (%s)" % farthest)
    lines.append("decap            %d cells, %.1f um2, %.1f%% of the free row area before fill"
                 % (decap_count, decap_area, 100.0 * decap_area / (free_area + decap_area)))
    lines.append("decap at TT      %.1f nW leakage, %.1f pF" % (decap_leakage, decap_capacitance / 1000.0))
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
