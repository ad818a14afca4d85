# Numbat-BF top clock trunk picture

import os
import sys

import numpy
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture import write_png  # noqa: E402

SCALE = 2.0
TRUNK = (255, 70, 70)
BRANCH = (255, 170, 40)
TAP = (80, 220, 240)
MEMORY_TAP = (240, 90, 240)
GATE = (110, 220, 110)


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

    def pixel(x, y):
        return (min(width - 1, max(0, int(x / dbu / SCALE))), min(height - 1, max(0, int(y / dbu / SCALE))))

    def paint(box, colour):
        x0, y0 = pixel(box.xMin(), box.yMin())
        x1, y1 = pixel(box.xMax(), box.yMax())
        image[y0:y1 + 1, x0:x1 + 1] = colour

    def mark(inst, colour, size):
        x, y = pixel(*centre(inst))
        image[max(0, y - size):y + size + 1, max(0, x - size):x + size + 1] = colour

    def line(start, end, colour, thick):
        (x0, y0), (x1, y1) = pixel(*start), pixel(*end)
        steps = max(abs(x1 - x0), abs(y1 - y0), 1)
        for step in range(steps + 1):
            x = round(x0 + (x1 - x0) * step / steps)
            y = round(y0 + (y1 - y0) * step / steps)
            image[max(0, y - thick):y + thick + 1, max(0, x - thick):x + thick + 1] = colour

    def centre(inst):
        box = inst.getBBox()
        return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)

    # core and macros
    paint(block.getCoreArea(), (55, 55, 55))
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            paint(inst.getBBox(), (110, 110, 130) if master.getName() == "nbf_tile" else (60, 75, 140))

    # classify the distribution's cells by name
    def kind(inst):
        name = inst.getName()
        if name == "clock_root" or name.startswith("clock_trunk_"):
            return "trunk"
        if name.startswith("clock_branch_"):
            return "branch"
        if name.startswith("clock_tap_") and name[len("clock_tap_"):].isdigit():
            return "tap"
        return None

    # draw each trunk and branch net from its driver to its loads
    counts = {"trunk": 0, "branch": 0, "tap": 0, "memory": 0, "gate": 0}
    for inst in block.getInsts():
        role = kind(inst)
        if role not in ("trunk", "branch"):
            continue
        counts[role] += 1
        output = inst.findITerm("X").getNet()
        for load in output.getITerms():
            if load.getInst() == inst or not load.isInputSignal():
                continue
            line(centre(inst), centre(load.getInst()), TRUNK if role == "trunk" else BRANCH, 1 if role == "trunk" else 0)

    # mark the gates, the taps and the stages on top
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("sg13g2_slgcp"):
            mark(inst, GATE, 1)
            counts["gate"] += 1
    for inst in block.getInsts():
        if kind(inst) != "tap":
            continue
        loads = [load.getInst() for load in inst.findITerm("X").getNet().getITerms() if load.isInputSignal()]
        if any(load.getMaster().isBlock() for load in loads):
            mark(inst, MEMORY_TAP, 3)
            counts["memory"] += 1
        else:
            mark(inst, TAP, 2)
            counts["tap"] += 1
    for inst in block.getInsts():
        if kind(inst) == "branch":
            mark(inst, BRANCH, 3)
        elif kind(inst) == "trunk":
            mark(inst, TRUNK, 4)

    write_png(picture, image)
    print(f"clock picture: {width} x {height} pixels, {picture}")
    for role, count in counts.items():
        print(f"clock picture: {count:5d} {role}")


main()
