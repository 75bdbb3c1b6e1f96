# ----------------------------------------------------------------------
# gds.py
# GDS of the routed DEF with the kit's cell layouts
# ----------------------------------------------------------------------

# Run by KLayout: klayout -zz -r flow/gds.py -rd def_file=... -rd gds_file=... \
#     -rd tech=... -rd lefs="..." -rd cells="..." -rd empty="..."

import sys

import pya


def fail(message):
    print("gds: FAIL, " + message)
    sys.exit(1)


# ---------------------------------------------------------------------- routed design

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top is None:
    fail("the DEF gave no single top cell")

# ---------------------------------------------------------------------- cell layouts

# The LEF abstracts of the cells are replaced by the kit's layouts.
# The macros have no layout in the kit, so they stay empty cells,
# which the checks treat as black boxes.
kit_cells = set()
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        kit_cells.add(cell.name)

# Every master of the DEF's components needs a layout from the kit,
# or leave to stay empty.
masters = set()
with open(def_file) as text:
    inside = False
    for line in text:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            masters.add(line.split()[2])

allowed_empty = set(empty.split())
missing = sorted(masters - kit_cells - allowed_empty)
if missing:
    fail("no layout for " + " ".join(missing[:20]))

used = set()
for index in top.each_child_cell():
    used.add(layout.cell(index).name)

for name in used:
    if name in kit_cells or name in allowed_empty:
        layout.cell(name).clear()

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in cells.split():
    layout.read(path, merge)

# Kit cells that the design does not use were read as extra top cells.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

without_layout = sorted(name for name in used
                        if name not in allowed_empty and layout.cell(name).bbox().empty())
if without_layout:
    fail("cells without layout: " + " ".join(without_layout[:20]))

layout.write(gds_file)
print("gds: wrote %s, top cell %s, %d cells, macros left empty: %s"
      % (gds_file, top.name, layout.cells(), " ".join(sorted(used & allowed_empty))))
