# GDS merge of a routed layout

import re
import sys

import pya

allow_empty = globals().get("allow_empty", "")

# Read the DEF with the platform's layer map. The LEFs are given by absolute
# path, because the .lyt's own path counts from the folder of the DEF, and a
# miss there only warns and drops the vias.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()
print(f"gds: read {layout_def}, top cell {top.name}")

# Find the cells that the kit's GDS files draw
drawn = set()
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())

# Empty the LEF abstracts of those cells and merge their layouts by name
for cell in layout.each_cell():
    if cell.name in drawn and cell.cell_index() != top.cell_index():
        cell.clear()
for path in cells.split():
    layout.read(path)
    print(f"gds: merged {path}")

# Fail on a placed cell that has no layout
missing = set()
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not (allow_empty and re.fullmatch(allow_empty, cell.name)):
        missing.add(cell.name)
if missing:
    print(f"gds: {len(missing)} placed cells have no layout, first {sorted(missing)[:5]}")
    sys.exit(1)

# Write the design's own tree, without the unused cells of the libraries
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top.name)
merged_top.copy_tree(top)
merged.write(out)
print(f"gds: wrote {out}, {merged.cells()} cells")
