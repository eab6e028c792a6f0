# ==============================================================================
# density_picture.py : placement density map of a placed level
# ==============================================================================
# Run under "openroad -python". Cells are binned on a grid and drawn as grey
# levels (white empty, black full), macros in blue, and cells of the units
# named on the command line in colour, so that the placement can be read
# against the data flow.

import argparse
import struct
import zlib

import numpy
import odb

COLOURS = [(230, 60, 40), (40, 160, 60), (240, 170, 0), (150, 60, 200), (0, 150, 200), (200, 90, 140)]


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("png")
parser.add_argument("--bin", type=float, default=20.0, help="bin size in um")
parser.add_argument("--unit", action="append", default=[], help="instance name prefix drawn in colour")
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
bin_size = arguments.bin * dbu
columns = int(die.dx() / bin_size) + 1
rows = int(die.dy() / bin_size) + 1

# Cell area and unit area per bin
area = numpy.zeros((rows, columns))
units = numpy.zeros((len(arguments.unit), rows, columns))
macros = numpy.zeros((rows, columns), dtype=bool)
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock():
        macros[int(box.yMin() / bin_size):int(box.yMax() / bin_size) + 1,
               int(box.xMin() / bin_size):int(box.xMax() / bin_size) + 1] = True
        continue
    if master.getName().startswith("sg13g2_fill"):
        continue
    row = int((box.yMin() + box.yMax()) / 2 / bin_size)
    column = int((box.xMin() + box.xMax()) / 2 / bin_size)
    cell_area = master.getWidth() * master.getHeight()
    area[row, column] += cell_area
    name = inst.getName()
    for index, prefix in enumerate(arguments.unit):
        if name.startswith(prefix):
            units[index, row, column] += cell_area

# Grey for density, colour where a named unit holds most of a bin
density = numpy.clip(area / (bin_size * bin_size), 0.0, 1.0)
grey = (255 * (1.0 - density)).astype(numpy.uint8)
pixels = numpy.stack([grey, grey, grey], axis=-1)
pixels[macros] = (120, 150, 220)
for index in range(len(arguments.unit)):
    share = numpy.divide(units[index], area, out=numpy.zeros_like(area), where=area > 0)
    pixels[share > 0.5] = COLOURS[index % len(COLOURS)]

# North up, and each bin drawn as 3 x 3 pixels
pixels = numpy.repeat(numpy.repeat(pixels[::-1], 3, axis=0), 3, axis=1)
write_png(arguments.png, numpy.ascontiguousarray(pixels))
for index, prefix in enumerate(arguments.unit):
    print(f"{prefix}: colour {COLOURS[index % len(COLOURS)]}, {units[index].sum() / dbu / dbu:.0f} um2")
print(f"density_picture.py: {columns} x {rows} bins of {arguments.bin} um, mean density {density.mean():.3f}")

