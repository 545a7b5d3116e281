# Layout picture of a database as PNG (openroad -python): DB PNG [WIDTH]
import struct
import sys
import zlib

import numpy
import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1000
per_pixel = (die.xMax() - die.xMin()) / width
height = int((die.yMax() - die.yMin()) / per_pixel) + 1
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

colours = {
    "core": (235, 235, 235),
    "cell": (120, 160, 220),
    "sequential": (60, 100, 190),
    "clock": (230, 150, 40),
    "macro": (70, 70, 70),
    "block": (150, 210, 150),
    "blockage": (250, 215, 215),
    "pin": (210, 30, 30),
}


def paint(box, colour, grow=0):
    left = int((box.xMin() - die.xMin()) / per_pixel) - grow
    right = int((box.xMax() - die.xMin()) / per_pixel) + grow
    low = int((box.yMin() - die.yMin()) / per_pixel) - grow
    high = int((box.yMax() - die.yMin()) / per_pixel) + grow
    left, low = max(left, 0), max(low, 0)
    right, high = min(max(right, left + 1), width), min(max(high, low + 1), height)
    image[height - high:height - low, left:right] = colours[colour]


# Core rows, blockages, cells, macros, pins
for row in block.getRows():
    paint(row.getBBox(), "core")
for blockage in block.getBlockages():
    paint(blockage.getBBox(), "blockage")
for instance in block.getInsts():
    master = instance.getMaster()
    if master.isBlock():
        paint(instance.getBBox(), "block" if master.getName().startswith("cre_") else "macro")
    elif master.isCore():
        name = master.getName()
        kind = "cell"
        if name.startswith(("DFF", "SDF", "ASYNC", "ICG")):
            kind = "sequential"
        if instance.isBlock() or "CLKBUF" in name or instance.getName().startswith("clkbuf"):
            kind = "clock"
        paint(instance.getBBox(), kind)
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        for box in pin.getBoxes():
            paint(box, "pin", grow=1)

# PNG
rows = b"".join(b"\x00" + image[y].tobytes() for y in range(height))


def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)


header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
with open(sys.argv[2], "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))
print(f"picture {sys.argv[2]}: {width} x {height} pixels, {per_pixel / scale:.3f} um a pixel")
