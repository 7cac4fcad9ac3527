#!/usr/bin/env python3
# ----------------------------------------------------------------------
# slvt_by_stage.py   Threshold-voltage flavours added by each layout stage
# ----------------------------------------------------------------------

# Taps, fill and decaps are left out, as in the SLVT share check. A DEF
# whose component count disagrees with its header stops the count.

import re
import sys
from collections import Counter

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"^(.*)_ASAP7_75t_(SL|L|R)$")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)")
SHOWN = 8


def count(path):
    masters = Counter()
    declared = None
    seen = 0
    inside = False
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("COMPONENTS "):
                declared = int(line.split()[1])
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside or not line.startswith("-"):
                continue
            match = COMPONENT.match(line)
            if not match:
                raise SystemExit(f"{path}: unread component line: {line}")
            seen += 1
            master = match.group(2)
            flavour = FLAVOUR.match(master)
            if flavour is None or PHYSICAL.match(master):
                continue
            masters[master] += 1
    if declared is None or seen != declared:
        raise SystemExit(f"{path}: {seen} components read, {declared} declared")
    return masters


def flavour_total(masters, flavour):
    return sum(n for m, n in masters.items() if FLAVOUR.match(m).group(2) == flavour)


def main(paths):
    if len(paths) < 1:
        raise SystemExit("usage: slvt_by_stage.py STAGE.def [STAGE.def ...]")
    previous = None
    print(f"{'stage':<24} {'logic':>7} {'SLVT':>7} {'LVT':>7} {'SLVT %':>7} {'dSLVT':>7} {'dLVT':>7}")
    details = []
    for path in paths:
        masters = count(path)
        stage = path.rsplit("/", 1)[-1].removesuffix(".def")
        total = sum(masters.values())
        slvt = flavour_total(masters, "SL")
        lvt = flavour_total(masters, "L")
        if previous is None:
            print(f"{stage:<24} {total:>7} {slvt:>7} {lvt:>7} {100.0 * slvt / total:>6.1f}% {'':>7} {'':>7}")
        else:
            print(f"{stage:<24} {total:>7} {slvt:>7} {lvt:>7} {100.0 * slvt / total:>6.1f}% "
                  f"{slvt - flavour_total(previous, 'SL'):>+7} {lvt - flavour_total(previous, 'L'):>+7}")
            change = Counter(masters)
            change.subtract(previous)
            moved = sorted((m for m in change if change[m]), key=lambda m: -abs(change[m]))[:SHOWN]
            details.append((stage, [(m, change[m]) for m in moved]))
        previous = masters
    for stage, moved in details:
        print(f"\n{stage}: masters that changed most")
        for master, delta in moved:
            print(f"  {master:<32} {delta:>+7}")


if __name__ == "__main__":
    main(sys.argv[1:])
