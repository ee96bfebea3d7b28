# ==============================================================================
# layout_png.py
# Placement picture of a database for the records
# ==============================================================================
"""Usage: openroad -python -exit scripts/layout_png.py DATABASE.odb PICTURE.png

Macros are grey, standard cells are shaded by local density, block pins red."""

import struct
import sys
import zlib

import odb

database_path = sys.argv[1]
picture_path = sys.argv[2]

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()
units = block.getDbUnitsPerMicron()

# Canvas of at most 900 pixels across
scale = 900.0 / die.dx()
width = 900
height = max(int(die.dy() * scale), 1)
density = [[0.0] * width for _ in range(height)]
pixel_area = (1.0 / scale) ** 2

# Density is averaged over squares of BIN pixels
BIN = 6


def to_pixel(x, y):
    column = min(max(int((x - die.xMin()) * scale), 0), width - 1)
    row = min(max(height - 1 - int((y - die.yMin()) * scale), 0), height - 1)
    return column, row


# Cell area per pixel
macros = []
for instance in block.getInsts():
    master = instance.getMaster()
    box = instance.getBBox()
    if master.isBlock():
        macros.append(box)
        continue
    if master.isFiller():
        continue
    column, row = to_pixel((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    density[row - row % BIN][column - column % BIN] += box.getDX() * box.getDY() / (pixel_area * BIN * BIN)

# Colours
image = [[(255, 255, 255)] * width for _ in range(height)]
for row in range(height):
    for column in range(width):
        fill = min(density[row - row % BIN][column - column % BIN], 1.0)
        if fill > 0:
            shade = int(235 - 175 * fill)
            image[row][column] = (shade, shade, 255)
for box in macros:
    left, top = to_pixel(box.xMin(), box.yMax())
    right, bottom = to_pixel(box.xMax(), box.yMin())
    for row in range(top, bottom + 1):
        for column in range(left, right + 1):
            edge = row in (top, bottom) or column in (left, right)
            image[row][column] = (60, 60, 60) if edge else (170, 170, 170)
for terminal in block.getBTerms():
    for pin in terminal.getBPins():
        box = pin.getBBox()
        column, row = to_pixel((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
        image[row][column] = (220, 30, 30)

# PNG writer
raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in image)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(picture_path, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"wrote {picture_path}: {len(macros)} macros, die {die.dx() / units:.1f} x {die.dy() / units:.1f} um")
