# Numbat-BF top layout picture

import struct
import sys
import zlib

import numpy
import odb

SCALE = 2.0
COLOURS = [
    ("u_feeder", (240, 150, 40)),
    ("u_bank", (240, 150, 40)),
    ("u_wbuf", (250, 215, 60)),
    ("u_sequencer", (90, 200, 90)),
    ("u_distrib", (70, 200, 220)),
    ("u_ctrl", (230, 70, 70)),
    ("u_input", (210, 100, 220)),
    ("u_sqrt", (210, 100, 220)),
]
OTHER = (235, 235, 235)


def write_png(path, image):
    height, width, _ = image.shape
    rows = numpy.zeros((height, width * 3 + 1), dtype=numpy.uint8)
    rows[:, 1:] = image[::-1].reshape(height, width * 3)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        out.write(chunk(b"IEND", b""))


def main():
    database, picture = sys.argv[1], sys.argv[2]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = block.getDefUnits()
    die = block.getDieArea()
    width = int(die.dx() / dbu / SCALE) + 1
    height = int(die.dy() / dbu / SCALE) + 1
    image = numpy.full((height, width, 3), 25, dtype=numpy.uint8)

    def paint(box, colour, grow=0):
        x0 = max(0, int((box.xMin() - grow) / dbu / SCALE))
        y0 = max(0, int((box.yMin() - grow) / dbu / SCALE))
        x1 = min(width, max(x0 + 1, int(round((box.xMax() + grow) / dbu / SCALE))))
        y1 = min(height, max(y0 + 1, int(round((box.yMax() + grow) / dbu / SCALE))))
        image[y0:y1, x0:x1] = colour

    # core and rows
    paint(block.getCoreArea(), (60, 60, 60))
    for row in block.getRows():
        paint(row.getBBox(), (85, 85, 85))

    # macros over their halos
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        halo = inst.getHalo()
        if halo is not None:
            paint(inst.getBBox(), (45, 45, 70), grow=halo.xMin())
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        if master.getName() == "nbf_tile":
            paint(inst.getBBox(), (120, 120, 140))
        else:
            paint(inst.getBBox(), (70, 90, 170))

    # cells by block
    counts = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or not inst.isPlaced():
            continue
        name = inst.getName().replace("\\", "")
        colour = OTHER
        for prefix, candidate in COLOURS:
            if name.startswith(prefix):
                colour = candidate
                counts[prefix] = counts.get(prefix, 0) + 1
                break
        paint(inst.getBBox(), colour)

    # signal pins
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for box in pin.getBoxes():
                paint(box, (255, 60, 60), grow=int(2 * dbu))

    write_png(picture, image)
    print(f"picture: {width} x {height} pixels, {picture}")
    for prefix, count in sorted(counts.items()):
        print(f"picture: {count:6d} cells of {prefix}")


if __name__ == "__main__":
    main()
