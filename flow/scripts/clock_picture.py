import re
import struct
import sys
import zlib

import numpy as np

# The clock structure of a routed DEF as a small PNG: macros and partitions
# outlined, the tree's buffers as grey dots, and the trunk's cells and
# wires in red, the scan clock's leg in orange.
def_path, png_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
lef_paths = sys.argv[4:]

sizes = {}
for path in lef_paths:
    text = open(path).read()
    for name, body in re.findall(r"\nMACRO\s+(\S+)(.*?)\nEND\s+\1", text, re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if size and re.search(r"CLASS\s+BLOCK", body):
            sizes[name] = (float(size.group(1)), float(size.group(2)))

text = open(def_path).read()
dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / dbu for value in re.findall(r"-?\d+", re.search(r"DIEAREA(.*?);", text).group(1))]
xs, ys = die[0::2], die[1::2]
scale = width / (max(xs) - min(xs))
height = int(round((max(ys) - min(ys)) * scale))
image = np.ones((height, width, 3))

def pixel(x, y):
    return min(height - 1, max(0, int(y * scale))), min(width - 1, max(0, int(x * scale)))

def line(xa, ya, xb, yb, color):
    steps = int(max(abs(xb - xa), abs(ya - yb)) * scale * 2) + 1
    for step in range(steps + 1):
        row, column = pixel(xa + (xb - xa) * step / steps, ya + (yb - ya) * step / steps)
        image[row, column] = color

def dot(x, y, color, radius):
    row, column = pixel(x, y)
    image[max(0, row - radius):row + radius + 1, max(0, column - radius):column + radius + 1] = color

# OUTLINES
corners = list(zip(xs, ys))
if len(corners) == 2:
    (x0, y0), (x1, y1) = corners
    corners = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
for (xa, ya), (xb, yb) in zip(corners, corners[1:] + corners[:1]):
    line(xa, ya, xb, yb, (0, 0, 0))

components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
pattern = r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)"
trunk_cells = {}
for name, master, x, y, orient in re.findall(pattern, components):
    x, y = float(x) / dbu, float(y) / dbu
    if master in sizes:
        w, h = sizes[master]
        for xa, ya, xb, yb in ((x, y, x + w, y), (x + w, y, x + w, y + h), (x + w, y + h, x, y + h), (x, y + h, x, y)):
            line(xa, ya, xb, yb, (0.4, 0.55, 0.8))
    elif name.startswith("clkbuf"):
        dot(x, y, (0.6, 0.6, 0.6), 0)
    elif name.startswith(("clock_trunk", "scan_clock_leg")):
        trunk_cells[name] = (x, y)

# TRUNK WIRES
nets = text[text.index("\nNETS"):text.index("END NETS")]
for net in nets.split("\n    - ")[1:]:
    drivers = re.findall(r"\( (\S+) Y \)", net.split("+", 1)[0])
    if not drivers or drivers[0] not in trunk_cells:
        continue
    color = (1.0, 0.55, 0.0) if drivers[0].startswith("scan_clock_leg") else (0.85, 0.0, 0.0)
    for segment in re.findall(r"(?:ROUTED|NEW) M\d+ (?:TAPER )?((?:\( [-\d*]+ [-\d*]+(?: [-\d]+)? \) ?)+)", net):
        points = []
        for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", segment):
            last = points[-1] if points else (0.0, 0.0)
            points.append((last[0] if x == "*" else float(x) / dbu, last[1] if y == "*" else float(y) / dbu))
        for (xa, ya), (xb, yb) in zip(points, points[1:]):
            line(xa, ya, xb, yb, color)
for name, (x, y) in trunk_cells.items():
    dot(x, y, (1.0, 0.55, 0.0) if name.startswith("scan_clock_leg") else (0.85, 0.0, 0.0), 2)

pixels = (image[::-1] * 255).astype(np.uint8)
rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

with open(png_path, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    png.write(chunk(b"IEND", b""))
