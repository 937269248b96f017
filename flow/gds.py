"""Stream the final DEF to GDS with the layouts of its cells and blocks, cells kept as instances."""

import os
import re

import klayout.db as db

names = globals()
design = names["design"]
# the reader looks for relative LEF paths from the DEF's folder
lefs = [os.path.abspath(path) for path in names["lefs"].split()]
layouts = names["layouts"].split()
allow_empty = re.compile(names.get("allow_empty") or "^$")

# the platform's layer map and LEF/DEF settings, with every LEF named from here, so that no via
# or cell is looked for relative to the DEF's folder
technology = db.Technology()
technology.load(names["layers"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(names["def"], options)
top = layout.cell(design)
if top is None:
    raise RuntimeError(f"the DEF has no cell {design}")

# the masters of the DEF's components, each still drawn from its LEF; the reader's own via
# cells are left as they are
used = set()
with open(names["def"]) as handle:
    inside = False
    for line in handle:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            used.add(line.split()[2])

# a master that no LEF describes would get an empty stand-in, placed without its size, so that
# a mirrored block lands beside its place
described = set()
for path in lefs:
    with open(path) as handle:
        described |= set(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.M))
unsized = sorted(used - described)
if unsized:
    raise RuntimeError(f"no LEF view for {len(unsized)} masters: {', '.join(unsized[:10])}")

# each layout replaces the LEF view of the cells it holds; a block's file brings its own cells too
reading = db.LoadLayoutOptions()
reading.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
drawn = set()
for path in layouts:
    source = db.Layout()
    source.read(path)
    held = {cell.name for cell in source.each_cell()}
    layout.read(path, reading)
    drawn |= held & used
    print(f"{path}: {len(held & used)} cells of the design")

# cells with no layout, which must be those that are allowed to stay empty
missing = sorted(name for name in used - drawn if not allow_empty.match(name))
if missing:
    raise RuntimeError(f"no layout for {len(missing)} cells: {', '.join(missing[:10])}")
for name in sorted(used - drawn):
    layout.cell(name).clear()
    print(f"{name}: no layout, left empty")

# cells of the kit's files that the design does not place
for cell in list(layout.top_cells()):
    if cell.name != design:
        layout.delete_cell_rec(cell.cell_index())

layout.write(names["out"])
print(f"wrote {names['out']}: {len(list(top.each_inst()))} instances in {design}, {len(used)} cells")
