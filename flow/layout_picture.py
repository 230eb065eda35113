# Placement picture: logic light, flops dark, macros grey
# Usage: openroad -python flow/layout_picture.py DATABASE PICTURE.png
import struct
import sys
import zlib

import odb

SCALE = 2.5  # pixels per um

LOGIC = (120, 170, 220)
FLOP = (20, 60, 120)
MACRO = (130, 130, 130)


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", header))
        picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        picture.write(chunk(b"IEND", b""))


database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int((die.xMax() - die.xMin()) / dbu * SCALE) + 1
height = int((die.yMax() - die.yMin()) / dbu * SCALE) + 1
pixels = [[255, 255, 255] * width for _ in range(height)]


def paint(box, rgb):
    x0 = int((box.xMin() - die.xMin()) / dbu * SCALE)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) / dbu * SCALE))
    y0 = int((box.yMin() - die.yMin()) / dbu * SCALE)
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) / dbu * SCALE))
    for y in range(max(0, y0), min(height, y1)):
        row = pixels[height - 1 - y]
        for x in range(max(0, x0), min(width, x1)):
            row[3 * x:3 * x + 3] = rgb


for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        paint(inst.getBBox(), MACRO)
    elif master.getType() == "CORE" and not master.getName().startswith(("TAP", "FILL", "DECAP")):
        paint(inst.getBBox(), FLOP if master.isSequential() else LOGIC)

write_png(sys.argv[2], width, height, pixels)
print(f"{sys.argv[2]}: {width} x {height} pixels")
