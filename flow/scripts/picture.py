import re
import struct
import sys
import zlib

import numpy as np

# Placed cells and macros of a DEF as a small PNG: cells shaded by the share
# of each pixel they cover (flops blue, other cells grey), macros orange with
# their outlines, partitions light blue.
def_path, png_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
lef_paths = sys.argv[4:]

sizes = {}
blocks = set()
for path in lef_paths:
    text = open(path).read()
    for name, body in re.findall(r"\nMACRO\s+(\S+)(.*?)\nEND\s+\1", text, re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if size:
            sizes[name] = (float(size.group(1)), float(size.group(2)))
        if re.search(r"CLASS\s+BLOCK", body):
            blocks.add(name)

text = open(def_path).read()
dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / dbu for value in re.findall(r"-?\d+", re.search(r"DIEAREA(.*?);", text).group(1))]
xs, ys = die[0::2], die[1::2]
scale = width / (max(xs) - min(xs))
height = int(round((max(ys) - min(ys)) * scale))
cover = np.zeros((height, width, 3))
outlines = []

components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
pattern = r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)"
for name, master, x, y, orient in re.findall(pattern, components):
    if master not in sizes:
        continue
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    x0, y0 = float(x) / dbu * scale, float(y) / dbu * scale
    x1, y1 = x0 + w * scale, y0 + h * scale
    if master in blocks:
        color = (0.55, 0.75, 0.95) if master.startswith("sfe_") else (1.0, 0.6, 0.1)
        outlines.append((x0, y0, x1, y1))
    elif master.startswith("TAP"):
        continue
    elif master.startswith(("SDF", "DFF", "ASYNC")):
        color = (0.15, 0.3, 0.9)
    else:
        color = (0.35, 0.35, 0.35)
    for row in range(int(y0), min(height, int(y1) + 1)):
        share_y = min(y1, row + 1) - max(y0, row)
        for column in range(int(x0), min(width, int(x1) + 1)):
            share = share_y * (min(x1, column + 1) - max(x0, column))
            if share > 0:
                cover[row, column] += (1.0 - np.array(color)) * share

image = 1.0 - np.minimum(cover, 1.0)
for x0, y0, x1, y1 in outlines:
    for x in (int(x0), min(width - 1, int(x1))):
        image[int(y0):min(height, int(y1) + 1), x] = 0
    for y in (int(y0), min(height - 1, int(y1))):
        image[y, int(x0):min(width, int(x1) + 1)] = 0
corners = list(zip(xs, ys))
if len(corners) == 2:
    (x0, y0), (x1, y1) = corners
    corners = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
for (xa, ya), (xb, yb) in zip(corners, corners[1:] + corners[:1]):
    steps = int(max(abs(xb - xa), abs(yb - ya)) * scale) + 1
    for step in range(steps + 1):
        x = min(width - 1, int(((xa + (xb - xa) * step / steps) - min(xs)) * scale))
        y = min(height - 1, int(((ya + (yb - ya) * step / steps) - min(ys)) * scale))
        image[y, x] = 0
pixels = (image[::-1] * 255).astype(np.uint8)

rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
with open(png_path, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    png.write(chunk(b"IEND", b""))
