# Generator of the metal gap cases: writes gaps_bad.gds and gaps_good.gds into OUTDIR
# $PYTHON_EXE tests/cases/drc_gaps_case.py OUTDIR
import os
import sys

import klayout.db as db

GDS_LAYERS = {
    "M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70,
    "V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65,
}
VERTICAL = {"M1", "M3", "M5", "M7"}


class Case:
    def __init__(self, name):
        self.layout = db.Layout()
        self.layout.dbu = 0.00025
        self.top = self.layout.create_cell(name)
        self.column = 0

    # Coordinates are in nm, along and across the layer's routing direction. Each
    # group of shapes sits in its own 2 um column.
    def box(self, layer, along_start, across_start, along_end, across_end, cell=None):
        if layer in VERTICAL:
            left, bottom, right, top = across_start, along_start, across_end, along_end
        else:
            left, bottom, right, top = along_start, across_start, along_end, across_end
        if cell is None:
            cell = self.top
            left += 2000 * self.column
            right += 2000 * self.column
        scale = 0.001 / self.layout.dbu
        index = self.layout.layer(GDS_LAYERS[layer], 0)
        cell.shapes(index).insert(db.Box(*[round(value * scale) for value in (left, bottom, right, top)]))

    def place(self, cell, x, y):
        scale = 0.001 / self.layout.dbu
        position = db.Trans(round((2000 * self.column + x) * scale), round(y * scale))
        self.top.insert(db.CellInstArray(cell.cell_index(), position))

    def next_group(self):
        self.column += 1

    def write(self, path):
        self.layout.write(path)


def side_by_side(case, layer, width, gap):
    case.box(layer, 0, 0, 400, width)
    case.box(layer, 0, width + gap, 400, 2 * width + gap)
    case.next_group()


def tip_to_tip(case, layer, width, gap):
    case.box(layer, 0, 0, 300, width)
    case.box(layer, 300 + gap, 0, 600 + gap, width)
    case.next_group()


def corner_to_corner(case, layer, width, along, across):
    case.box(layer, 0, 0, 300, width)
    case.box(layer, 300 + along, width + across, 600 + along, 2 * width + across)
    case.next_group()


def end_to_side(case, layer, gap):
    # 18 nm wire end facing the long side of a stub across the routing direction
    case.box(layer, 0, 100, 300, 118)
    case.box(layer, 300 + gap, 0, 318 + gap, 218)
    case.next_group()


def placed_pair(case, layer, gap):
    # a wire pair in a cell placed twice, and a wire of the top beside one copy
    cell = case.layout.create_cell(case.top.name + "_pair")
    case.box(layer, 0, 0, 400, 18, cell)
    case.box(layer, 0, 18 + gap, 400, 36 + gap, cell)
    case.place(cell, 0, 0)
    case.place(cell, 0, 500)
    case.box(layer, 0, 36 + 2 * gap, 400, 54 + 2 * gap)
    case.next_group()


def cut_pair(case, layer, width, length, gap):
    case.box(layer, 0, 0, width, length)
    case.box(layer, width + gap, 0, 2 * width + gap, length)
    case.next_group()


def diagonal_cuts(case, layer, size, dx, dy):
    case.box(layer, 0, 0, size, size)
    case.box(layer, size + dx, size + dy, 2 * size + dx, 2 * size + dy)
    case.next_group()


# The good case holds each gap at its floor exactly, or corners just above it, so
# the flow's deck may still refuse some of its corners.
def build(name, bad):
    case = Case(name)

    # M1 to M3
    side_by_side(case, "M1", 18, 14 if bad else 18)
    end_to_side(case, "M1", 16 if bad else 18)
    end_to_side(case, "M2", 14 if bad else 18)
    side_by_side(case, "M2", 18, 12 if bad else 18)
    tip_to_tip(case, "M2", 18, 17 if bad else 40)
    placed_pair(case, "M2", 14 if bad else 18)
    corner_to_corner(case, "M3", 18, 10 if bad else 13, 10 if bad else 13)
    tip_to_tip(case, "M3", 18, 16 if bad else 18)

    # M4 and M5
    corner_to_corner(case, "M4", 24, 14 if bad else 17, 14 if bad else 17)
    side_by_side(case, "M4", 24, 20 if bad else 24)
    tip_to_tip(case, "M4", 24, 30 if bad else 40)
    side_by_side(case, "M5", 24, 20 if bad else 24)
    tip_to_tip(case, "M5", 24, 32 if bad else 40)

    # M6 and M7
    side_by_side(case, "M6", 32, 28 if bad else 32)
    tip_to_tip(case, "M6", 32, 36 if bad else 40)
    corner_to_corner(case, "M7", 32, 20 if bad else 23, 20 if bad else 23)
    tip_to_tip(case, "M7", 32, 38 if bad else 40)

    # vias
    cut_pair(case, "V1", 18, 18, 14 if bad else 18)
    cut_pair(case, "V2", 18, 18, 15 if bad else 18)
    cut_pair(case, "V3", 18, 24, 16 if bad else 18)
    cut_pair(case, "V4", 24, 24, 30 if bad else 33)
    diagonal_cuts(case, "V5", 24, 22 if bad else 24, 22 if bad else 24)
    cut_pair(case, "V6", 32, 32, 40 if bad else 45)
    diagonal_cuts(case, "V6", 32, 30 if bad else 32, 30 if bad else 32)

    return case


if len(sys.argv) != 2:
    sys.exit("usage: drc_gaps_case.py OUTDIR")
outdir = sys.argv[1]
os.makedirs(outdir, exist_ok=True)
build("gaps_bad", True).write(os.path.join(outdir, "gaps_bad.gds"))
build("gaps_good", False).write(os.path.join(outdir, "gaps_good.gds"))
