#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_design.py   Design description of a patched copy
# ----------------------------------------------------------------------
"""Print the copy's design.json with every file path taken into the copy,
so that sign-off, run from the project's root, reads the patched sources."""

import json
import os
import sys

source, root = sys.argv[1], sys.argv[2]
design = json.load(open(source))


def moved(path):
    full = os.path.join(root, path)
    if not os.path.exists(full):
        raise SystemExit("%s: no such file in the copy" % full)
    return full


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design.get("inc", [])]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"].get("inc", [])]
for key in ("spec", "model"):
    if key in design:
        design[key] = moved(design[key])
design["flow"]["config"] = moved(design["flow"]["config"])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
