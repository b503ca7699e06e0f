#!/usr/bin/env python3
"""Floorplan picture of the routed top."""

import argparse
import re
import struct
import sys
import time
import zlib

import klayout.db as db
import klayout.tl as tl
import numpy

# Masters by role
TILE = "zru_tile"
PLANE_RAM = "fakeregfile_128x64"
RAW_RAM = "fakeregfile_64x64"
PHYSICAL_CELLS = ("FILLER*", "DECAP*", "TAPCELL*")
SPARE_PREFIX = "spare_"
PATCH_PREFIX = "eco_"
CHECK_PREFIXES = ("u_reuse_check.", "u_reuse_collect.", "reuse_flag")
ROUTING_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")

# Colours and opacities
BACKGROUND = (255, 255, 255)
DIE = ((236, 238, 241), 1.0)
HALO = ((250, 222, 140), 1.0)
CELLS = ((0, 96, 110), 1.0)
TILE_FILL = ((210, 225, 244), 1.0)
TILE_EDGE = ((44, 92, 150), 1.0)
PLANE_FILL = ((242, 150, 52), 1.0)
PLANE_EDGE = ((140, 70, 0), 1.0)
RAW_FILL = ((120, 196, 110), 1.0)
RAW_EDGE = ((24, 100, 40), 1.0)
KEEPOUT_FILL = ((214, 40, 40), 1.0)
KEEPOUT_EDGE = ((120, 0, 0), 1.0)
SPARE_FILL = ((255, 214, 0), 1.0)
SPARE_EDGE = ((120, 90, 0), 1.0)
PATCH_FILL = ((230, 30, 170), 1.0)
PATCH_EDGE = ((110, 0, 80), 1.0)
ROUTING = ((110, 60, 180), 0.3)
TEXT = ((20, 20, 20), 1.0)
LABEL = ((20, 40, 70), 1.0)

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout_def", required=True)
parser.add_argument("--lefs", required=True, help="technology, cell and macro LEFs, separated by spaces")
parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
parser.add_argument("--out", required=True)
args = parser.parse_args()
started = time.time()
lef_files = args.lefs.split()


def fail(message):
    sys.exit(f"picture: {message}")


# Read the outline and the rows from the DEF header
with open(args.layout_def) as file:
    header = []
    for line in file:
        if line.startswith("COMPONENTS"):
            break
        header.append(line)
header = "".join(header)
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", header, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", header, re.M)
rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", header, re.M)
if not units or not die or not rows:
    fail(f"{args.layout_def} has no UNITS, DIEAREA or ROW lines before its COMPONENTS")
units = int(units.group(1))

# Take the site sizes from the LEFs
sites = {}
for path in lef_files:
    with open(path) as file:
        for name, body in re.findall(r"^SITE (\S+)(.*?)^END \1", file.read(), re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            sites[name] = [round(float(value) * units) for value in size.groups()]

# Read the DEF with cell outlines, wires and blockages. LEF geometry is
# forced, because the kit's cells name a FOREIGN layout and would otherwise
# stay empty.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.paths_relative_to_cwd = True
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT"
config.produce_blockages = True
config.produce_routing = True
config.instance_property_name = 1
for kind in ("obstructions", "lef_pins", "pins", "special_routing", "via_geometry", "labels", "lef_labels",
             "fills", "regions"):
    setattr(config, f"produce_{kind}", False)
# Silence the reader, which notes every pin, label and supply layer that is
# left out. A master without a LEF would then pass unnoticed, so the outlines
# are checked below.
tl.Logger.set_verbosity(-1)
layout = db.Layout()
layout.read(args.layout_def, options)
top = layout.top_cell()
if round(1 / layout.dbu) != units:
    fail(f"the layout unit of {layout.dbu} um differs from the DEF's 1/{units} um")
print(f"picture: read {args.layout_def} in {time.time() - started:.0f} s")


def shapes(name):
    index = layout.find_layer(name)
    if index is None:
        fail(f"{args.layout_def} has no {name} shapes")
    return index


# Fail on a placed master that no LEF describes
outline = shapes("OUTLINE")
missing = [layout.cell(index).name for index in top.each_child_cell()
           if layout.cell(index).shapes(outline).is_empty() and not layout.cell(index).name.startswith("VIA_")]
if missing:
    fail(f"no LEF gives an outline of {len(missing)} masters, {' '.join(sorted(missing)[:5])}")

# Collect the tiles and RAMs with their names, and the spare and patch cells.
# A layout placed from scratch holds the check's registers too, so they
# count as patch only beside eco_* cells.
macros = {TILE: [], PLANE_RAM: [], RAW_RAM: []}
spares = db.Region()
clusters = set()
patch = db.Region()
check_registers = db.Region()
for inst in top.each_inst():
    name = inst.property(1) or ""
    if inst.cell.name in macros:
        macros[inst.cell.name].append((name, inst.bbox(outline)))
    elif name.startswith(SPARE_PREFIX):
        spares.insert(inst.bbox(outline))
        clusters.add(name.split("_")[1])
    elif name.startswith(PATCH_PREFIX):
        patch.insert(inst.bbox(outline))
    elif name.startswith(CHECK_PREFIXES):
        check_registers.insert(inst.bbox(outline))
if not patch.is_empty():
    patch += check_registers
for master, found in macros.items():
    if not found or any(box.empty() for name, box in found):
        fail(f"{args.layout_def} places no {master} with an outline")
    print(f"picture: {len(found)} x {master}")

# Standard cells, without fill, decaps and taps
cell_outlines = top.begin_shapes_rec(outline)
cell_outlines.min_depth = 1
cell_outlines.max_depth = 1
for pattern in list(macros) + list(PHYSICAL_CELLS):
    cell_outlines.unselect_cells(pattern)
cells = db.Region(cell_outlines)
print(f"picture: {cells.count()} standard cells, {spares.count()} spare cells in {len(clusters)} clusters, "
      f"{patch.count()} ECO patch cells")

# Keep-out: the placement blockage, and the layers blocked over it
keepout = db.Region(top.begin_shapes_rec(shapes("PLACEMENT"))).merged()
blocked = []
for index in layout.layer_indexes():
    name = layout.get_info(index).name
    if name.endswith(".BLK") and not (db.Region(top.begin_shapes_rec(index)) & keepout).is_empty():
        blocked.append(name.removesuffix(".BLK"))
blocked.sort(key=lambda name: int(name[1:]))
if keepout.is_empty() or not blocked:
    fail(f"{args.layout_def} has no placement blockage with routing blockages over it")
print(f"picture: keep-out {keepout.bbox().to_dtype(1 / units)} um blocks cells and {' '.join(blocked)}")

# Halos: the core that no row covers, outside the macros and the keep-out
row_area = db.Region()
for site, x, y, count_x, count_y, step_x, step_y in rows:
    width, height = sites[site]
    x, y, count_x, count_y, step_x, step_y = [int(value) for value in (x, y, count_x, count_y, step_x, step_y)]
    row_area.insert(db.Box(x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
macro_area = db.Region([box for found in macros.values() for name, box in found])
halos = db.Region(row_area.bbox()) - row_area - macro_area - keepout

# Top wires, a region for each layer
routing = [db.Region(top.begin_shapes_rec(shapes(name))) for name in ROUTING_LAYERS]
print(f"picture: {sum(region.count() for region in routing)} wires on {' '.join(ROUTING_LAYERS)}")

# Lay a pixel grid over the die, with a strip below it for the legend, which
# takes a third line for the spare and patch cells
die_box = db.Box(*[int(value) for value in die.groups()])
pixel = -(-die_box.width() // (args.width - 16))
margin = 8 * pixel
legend_lines = 2 if spares.is_empty() and patch.is_empty() else 3
legend_height = (6 + 28 * legend_lines) * pixel
origin = db.Point(die_box.left - margin, die_box.bottom - margin - legend_height)
size_x = args.width
size_y = -(-(die_box.height() + 2 * margin + legend_height) // pixel)
picture = numpy.empty((size_y, size_x, 3))
picture[:] = BACKGROUND


def coverage(region):
    covered = region.rasterize(origin, db.Vector(pixel, pixel), size_x, size_y)
    return numpy.clip(numpy.array(covered)[::-1] / (pixel * pixel), 0, 1)


def paint(covered, style):
    colour, opacity = style
    alpha = covered[..., None] * opacity
    picture[:] = picture * (1 - alpha) + numpy.array(colour) * alpha


def block(region, fill, border, width=2 * pixel):
    paint(coverage(region), fill)
    paint(coverage(region - region.sized(-width)), border)


# KLayout's built-in font has capitals only, so every name is drawn in capitals
def text(string, height, position, centred=False, upright=False):
    font = db.TextGenerator.default_generator()
    glyphs = font.text(string, layout.dbu, height * pixel * layout.dbu / font.dheight())
    if upright:
        glyphs.transform(db.Trans.R90)
    box = glyphs.bbox()
    return glyphs.moved(position.x - (box.center().x if centred else box.left), position.y - box.center().y)


# Paint the die, halos and cells, then the blocks over them
paint(coverage(db.Region(die_box)), DIE)
paint(coverage(halos), HALO)
paint(coverage(cells), CELLS)
block(db.Region([box for name, box in macros[TILE]]), TILE_FILL, TILE_EDGE)
block(db.Region([box for name, box in macros[PLANE_RAM]]), PLANE_FILL, PLANE_EDGE)
block(db.Region([box for name, box in macros[RAW_RAM]]), RAW_FILL, RAW_EDGE)
block(keepout, KEEPOUT_FILL, KEEPOUT_EDGE)

# Lay the wires over everything, faint. Wires overlap at their ends within a
# layer, so each layer's coverage is clipped to one before the layers are
# stacked.
clear = numpy.ones((size_y, size_x))
for region in routing:
    clear *= 1 - coverage(region)
paint(1 - clear, ROUTING)

# Mark the spare and patch cells over the wires. A cell is a pixel or less
# at this scale, so each is grown by two pixels a side to show as a dot.
block(patch.sized(2 * pixel), PATCH_FILL, PATCH_EDGE, pixel)
block(spares.sized(2 * pixel), SPARE_FILL, SPARE_EDGE, pixel)

# Name the tiles and RAMs
labels = db.Region()
for name, box in macros[TILE]:
    labels += text(name, 16, box.center(), centred=True)
for master, kind in ((PLANE_RAM, "plane"), (RAW_RAM, "raw")):
    for name, box in macros[master]:
        index = re.search(r"\d+", name).group(0)
        labels += text(f"{kind} {index}", 11, box.center(), centred=True, upright=True)
paint(coverage(labels), LABEL)

# Draw the legend in up to three lines below the die, with a scale bar. The
# wires' swatch is twice as opaque as the wires, so that it can be told apart.
legend = [
    [(TILE_FILL, TILE_EDGE, "zru_tile partition"),
     (PLANE_FILL, PLANE_EDGE, "plane-table RAM 128x64"),
     (RAW_FILL, RAW_EDGE, "raw depth RAM 64x64"),
     (CELLS, CELLS, "top standard cells")],
    [(KEEPOUT_FILL, KEEPOUT_EDGE, f"monitor keep-out, cells and {blocked[0]}-{blocked[-1]}"),
     (HALO, TEXT, "macro halo, no rows"),
     ((ROUTING[0], 2 * ROUTING[1]), TEXT, f"top wires {ROUTING_LAYERS[0]}-{ROUTING_LAYERS[-1]}")],
    [],
]
if not spares.is_empty():
    legend[2].append((SPARE_FILL, SPARE_EDGE, f"spare cells, {len(clusters)} clusters"))
if not patch.is_empty():
    legend[2].append((PATCH_FILL, PATCH_EDGE, "ECO patch cells"))
legend = [entries for entries in legend if entries]
swatch = 16 * pixel
captions = db.Region()
for number, entries in enumerate(legend):
    x = die_box.left
    y = die_box.bottom - margin - (16 + 28 * number) * pixel
    for fill, border, caption in entries:
        block(db.Region(db.Box(x, y - swatch // 2, x + swatch, y + swatch // 2)), fill, border, pixel)
        written = text(caption, 14, db.Point(x + swatch + 8 * pixel, y))
        captions += written
        x = written.bbox().right + 28 * pixel
scale = 50 * units
paint(coverage(db.Region(db.Box(x, y - pixel, x + scale, y + pixel))), TEXT)
captions += text("50 um", 14, db.Point(x + scale + 8 * pixel, y))
paint(coverage(captions), TEXT)

# Write the PNG. The README's doc/images/zru.png is generated by this script
# through make top-picture.
pixels = numpy.clip(numpy.rint(picture), 0, 255).astype(numpy.uint8)
data = b"".join(b"\x00" + line.tobytes() for line in pixels)


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))


with open(args.out, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n")
    file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", size_x, size_y, 8, 2, 0, 0, 0)))
    file.write(chunk(b"IDAT", zlib.compress(data, 9)))
    file.write(chunk(b"IEND", b""))
print(f"picture: wrote {args.out}, {size_x} x {size_y} pixels, in {time.time() - started:.0f} s")
