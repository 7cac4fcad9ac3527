# ----------------------------------------------------------------------
# gds.py   Final DEF merged with the cell layouts into GDS
# ----------------------------------------------------------------------

import os
import re
import sys

import klayout.db as db

def_path = os.environ["LAYOUT_DEF"]
gds_path = os.environ["LAYOUT_GDS"]
lef_paths = [os.path.abspath(path) for path in os.environ["LAYOUT_LEFS"].split()]
cell_gds = os.environ["CELL_GDS"].split()

# The kit ships no layout for these, so they stay as their LEF pins and
# are black boxes to the layout checks.
black_boxes = re.compile(r"^fakeram")

# ----------------------------------------------------------------------
# Design from DEF
# ----------------------------------------------------------------------

# The technology's LEF paths count from the DEF's folder, so every LEF is
# named here by its full path.
technology = db.Technology()
technology.load(os.environ["LAYOUT_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()
print(f"gds: read {def_path}, top cell {top.name}")

# ----------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------

library = db.Layout()
for path in cell_gds:
    library.read(path)
print(f"gds: {library.cells()} cell layouts from {len(cell_gds)} files")

# Cells of the LEF libraries, as against the vias that the DEF defines
masters = set()
for path in lef_paths:
    with open(path) as lef:
        masters.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))

used = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name in masters:
        used[name] = used.get(name, 0) + 1

missing = []
for name in sorted(used):
    cell = layout.cell(name)
    source = library.cell_by_name(name) if library.has_cell(name) else None
    if source is None:
        if black_boxes.match(name):
            print(f"gds: {name} has no layout and stays a black box ({used[name]} instances)")
        else:
            missing.append(name)
        continue
    cell.clear()
    cell.copy_tree(library.cell(source))

if missing:
    sys.exit(f"gds: no layout for {', '.join(missing)}")

# no time stamps, so that the same database streams to the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_path, save_options)
print(f"gds: wrote {gds_path} with {sum(used.values())} instances of {len(used)} cells")
