#!/usr/bin/env python3
# ----------------------------------------------------------------------
# def_splice.py   Routed nets of a late change into its layout
# ----------------------------------------------------------------------
"""Replace the listed nets of a DEF's NETS section with the same nets of a
second DEF, where they were routed in a session of their own. Every other
line of the first DEF is kept as it is."""

import argparse
import sys


def net_blocks(lines, path):
    """Index of the NETS section's first and last line, and each net's
    lines by name."""
    start = end = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            start = index
        elif line.startswith("END NETS"):
            end = index
            break
    if start is None or end is None:
        raise SystemExit("%s: no NETS section" % path)
    blocks = {}
    order = []
    name = None
    for index in range(start + 1, end):
        stripped = lines[index].strip()
        if name is None:
            if not stripped:
                continue
            if not stripped.startswith("- "):
                raise SystemExit("%s:%d: unparsed line in NETS: %s" % (path, index + 1, stripped[:80]))
            name = stripped.split()[1]
            blocks[name] = []
            order.append(name)
        blocks[name].append(lines[index])
        if stripped.endswith(";"):
            name = None
    if name is not None:
        raise SystemExit("%s: net %s does not end" % (path, name))
    return start, end, blocks, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="DEF that keeps every other net")
    parser.add_argument("--routed", required=True, help="DEF in which the listed nets were routed")
    parser.add_argument("--nets", required=True, help="file of net names, one a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    names = [line.strip() for line in open(arguments.nets) if line.strip()]
    layout = open(arguments.layout).read().splitlines(keepends=True)
    routed = open(arguments.routed).read().splitlines(keepends=True)
    start, end, blocks, order = net_blocks(layout, arguments.layout)
    _, _, routed_blocks, _ = net_blocks(routed, arguments.routed)

    unrouted = []
    for name in names:
        if name not in blocks or name not in routed_blocks:
            raise SystemExit("net %s is missing from %s" % (name, arguments.layout if name not in blocks
                                                            else arguments.routed))
        text = "".join(routed_blocks[name])
        pins = text.split("+")[0].count("(")
        if pins >= 2 and "ROUTED" not in text:
            unrouted.append(name)
        blocks[name] = routed_blocks[name]
    if unrouted:
        raise SystemExit("%d nets were not routed, first %s" % (len(unrouted), unrouted[0]))

    with open(arguments.out, "w") as handle:
        handle.writelines(layout[:start + 1])
        for name in order:
            handle.writelines(blocks[name])
        handle.writelines(layout[end:])
    print("spliced %d routed nets into %s" % (len(names), arguments.out))


if __name__ == "__main__":
    sys.exit(main())
