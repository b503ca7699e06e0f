#!/usr/bin/env python3
"""Picture of the top's first global route: the gcell edges over their
adjusted capacity, over the tiles, RAMs and the keep-out of the placed DEF."""

import argparse
import re
import struct
import sys
import zlib

import klayout.db as db
import numpy

BACKGROUND = (255, 255, 255)
DIE = (236, 238, 241)
TILE = ((210, 225, 244), (44, 92, 150))
RAM = ((120, 196, 110), (24, 100, 40))
PLANE = ((242, 150, 52), (140, 70, 0))
KEEPOUT = ((214, 40, 40), (120, 0, 0))
TEXT = (20, 20, 20)
# Tracks over the adjusted capacity of a gcell edge: 1-2, 3-5, 6 and more
OVER = [(1, (255, 214, 0)), (3, (245, 120, 0)), (6, (160, 0, 120))]

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout_def", required=True, help="placed DEF of the top")
parser.add_argument("--report", required=True, help="congestion report of the first global route")
parser.add_argument("--lefs", required=True, help="LEFs of the macros, separated by spaces")
parser.add_argument("--title", required=True)
parser.add_argument("--width", type=int, default=1000)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"picture: {message}")


# Macro sizes from their LEFs
sizes = {}
for path in args.lefs.split():
    with open(path) as file:
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", file.read(), re.M | re.S):
            sizes[name] = (float(width), float(height))

# Die, units, macros and the placement blockage from the DEF
with open(args.layout_def) as file:
    text = file.read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
if not units or not die:
    fail(f"{args.layout_def} has no UNITS or DIEAREA")
units = int(units.group(1))
die = [int(value) / units for value in die.groups()]
macros = []
for name, master, x, y, orient in re.findall(
        r"^\s*- (\S+) (\S+)[^;]*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
    if master in sizes:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((name, master, int(x) / units, int(y) / units, width, height))
if not macros:
    fail(f"{args.layout_def} places none of the macros of {args.lefs}")
blockages = [[int(value) / units for value in box] for box in re.findall(
    r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.S)]

# Overflowing gcell edges: capacity, usage and box of each
edges = []
with open(args.report) as file:
    for block in file.read().split("violation type:")[1:]:
        found = re.search(r"capacity:(\d+) usage:(\d+)", block)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
        if not found or not box:
            fail(f"{args.report} has a violation without capacity, usage or box: {block[:120]!r}")
        capacity, usage = (int(value) for value in found.groups())
        if usage > capacity:
            edges.append((usage - capacity, [float(value) for value in box.groups()]))
if not edges:
    fail(f"{args.report} lists no gcell edge over its capacity")
total = sum(over for over, box in edges)
print(f"picture: {len(edges)} gcell edges over capacity by {total} tracks")

# Pixel grid with a strip for the title and legend
scale = (args.width - 20) / (die[2] - die[0])
legend = 84
size_x = args.width
size_y = int(round((die[3] - die[1]) * scale)) + 20 + legend
picture = numpy.empty((size_y, size_x, 3))
picture[:] = BACKGROUND


def rect(x0, y0, x1, y1, colour):
    """Fill a box given in um, at least a pixel wide."""
    px0 = int(10 + (x0 - die[0]) * scale)
    px1 = max(px0 + 1, int(round(10 + (x1 - die[0]) * scale)))
    py1 = size_y - legend - int(10 + (y0 - die[1]) * scale)
    py0 = min(py1 - 1, size_y - legend - int(round(10 + (y1 - die[1]) * scale)))
    picture[max(py0, 0):max(py1, 0), max(px0, 0):px1] = colour


def block(x0, y0, x1, y1, style):
    fill, border = style
    rect(x0, y0, x1, y1, border)
    edge = 1.5 / scale
    rect(x0 + edge, y0 + edge, x1 - edge, y1 - edge, fill)


def label(string, height, x, y):
    """Write text in pixels at pixel x, y (left, middle), in capitals."""
    font = db.TextGenerator.default_generator()
    glyphs = font.text(string.upper(), 1, height / font.dheight())
    box = glyphs.bbox()
    covered = glyphs.moved(-box.left, -box.bottom).rasterize(
        db.Point(0, 0), db.Vector(1, 1), box.width() + 1, box.height() + 1)
    mask = numpy.array(covered)[::-1] > 0.4
    top = int(y - mask.shape[0] / 2)
    picture[top:top + mask.shape[0], x:x + mask.shape[1]][mask[:size_y - top, :size_x - x]] = TEXT
    return x + mask.shape[1]


rect(*die, DIE)
for name, master, x, y, width, height in macros:
    style = TILE if master == "zru_tile" else PLANE if "128" in master else RAM
    block(x, y, x + width, y + height, style)
for box in blockages:
    block(*box, KEEPOUT)
for over, box in sorted(edges):
    colour = [colour for least, colour in OVER if over >= least][-1]
    rect(*box, colour)

# Title and legend
y = size_y - legend + 18
x = label(args.title, 13, 10, y)
y += 24
x = 10
for least, colour in OVER:
    following = [value for value, other in OVER if value > least]
    picture[y - 6:y + 6, x:x + 12] = colour
    span = f"{least}-{following[0] - 1}" if following else f"{least} or more"
    x = label(f"{span} tracks over", 11, x + 18, y) + 24
y += 22
x = 10
for caption, style in (("tile", TILE), ("raw RAM", RAM), ("plane RAM", PLANE), ("keep-out", KEEPOUT)):
    picture[y - 6:y + 6, x:x + 12] = style[1]
    picture[y - 4:y + 4, x + 2:x + 10] = style[0]
    x = label(caption, 11, x + 18, y) + 24
bar = int(round(50 * scale))
picture[y - 1:y + 1, x:x + bar] = TEXT
label("50 um", 11, x + bar + 8, y)

# Write the PNG
pixels = numpy.clip(numpy.rint(picture), 0, 255).astype(numpy.uint8)
data = b"".join(b"\x00" + line.tobytes() for line in pixels)


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))


with open(args.out, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n")
    file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", size_x, size_y, 8, 2, 0, 0, 0)))
    file.write(chunk(b"IDAT", zlib.compress(data, 9)))
    file.write(chunk(b"IEND", b""))
print(f"picture: wrote {args.out}, {size_x} x {size_y} pixels")
