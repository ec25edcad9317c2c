# Layout picture by unit
import sys
import struct
import zlib

import odb

PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200),
    (245, 130, 48), (145, 30, 180), (70, 240, 240), (240, 50, 230),
    (210, 245, 60), (250, 190, 212), (0, 128, 128), (220, 190, 255),
    (170, 110, 40), (255, 250, 200), (128, 0, 0), (170, 255, 195),
]
MACRO = (150, 150, 150)
BACKGROUND = (24, 24, 24)
OUTLINE = (255, 255, 255)


def unit_of(name):
    return name.split("/")[0] if "/" in name else "(top)"


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", header))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


database_path, picture_path = sys.argv[1], sys.argv[2]
size = int(sys.argv[3]) if len(sys.argv) > 3 else 480

# Read the database
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = size / max(die.dx(), die.dy())
width = max(1, int(die.dx() * scale))
height = max(1, int(die.dy() * scale))
pixels = [[c for _ in range(width) for c in BACKGROUND] for _ in range(height)]


def fill(box, color):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((box.yMin() - die.yMin()) * scale)
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) * scale))
    for y in range(max(0, y0), min(height, y1)):
        row = pixels[height - 1 - y]
        for x in range(max(0, x0), min(width, x1)):
            row[3 * x:3 * x + 3] = color


# Colour the cells by unit, largest units first
units = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        continue
    units.setdefault(unit_of(inst.getName()), []).append(inst)
order = sorted(units, key=lambda unit: -len(units[unit]))
colors = {unit: PALETTE[index % len(PALETTE)] for index, unit in enumerate(order)}
for unit in order:
    for inst in units[unit]:
        fill(inst.getBBox(), colors[unit])

# Draw the macros and hardened partitions
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        fill(inst.getBBox(), MACRO)

# Draw the outline
for x in range(width):
    pixels[0][3 * x:3 * x + 3] = OUTLINE
    pixels[height - 1][3 * x:3 * x + 3] = OUTLINE
for row in pixels:
    row[0:3] = OUTLINE
    row[3 * width - 3:3 * width] = OUTLINE

write_png(picture_path, width, height, pixels)
print(f"wrote {picture_path}: {width} x {height} pixels")
for unit in order[:len(PALETTE)]:
    print(f"  {colors[unit]}  {unit}: {len(units[unit])} cells")
