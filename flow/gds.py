# GDS merge of a routed layout

import os
import re
import shutil
import sys
import tempfile

import pya

allow_empty = globals().get("allow_empty", "")

# Give each macro of the LEFs an origin. Without one, the DEF reader places a
# mirrored macro one macro height or width off its place.
folder = tempfile.mkdtemp(prefix="gds_lef_")
lef_files = []
for path in lefs.split():
    with open(path) as file:
        text = file.read()
    fixed = re.sub(
        r"^(MACRO (\S+)\s*\n)(.*?^END \2\b)",
        lambda macro: macro.group(0) if re.search(r"^\s*ORIGIN\b", macro.group(3), re.M)
        else macro.group(1) + "  ORIGIN 0 0 ;\n" + macro.group(3),
        text, flags=re.M | re.S)
    if fixed != text:
        path = os.path.join(folder, os.path.basename(path))
        with open(path, "w") as file:
            file.write(fixed)
        print(f"gds: gave the macros of {os.path.basename(path)} an origin")
    lef_files.append(path)

# Read the DEF with the platform's layer map. The LEFs are given by absolute
# path, because the .lyt's own path counts from the folder of the DEF, and a
# miss there only warns and drops the vias.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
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

# Empty the LEF abstracts of those cells, and of the macros that may have no
# layout, and merge the layouts by name. Each cell takes its layout from the
# first file that draws it, as a block's file carries its own copies of the
# kit's cells.
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name in drawn:
        cell.clear()
        cell.ghost_cell = True
    elif allow_empty and re.fullmatch(allow_empty, cell.name):
        cell.clear()
        print(f"gds: {cell.name} stays empty")
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in cells.split():
    layout.read(path, merge)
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
shutil.rmtree(folder)
print(f"gds: wrote {out}, {merged.cells()} cells")
