"""Layouts for the check of rules/short_edge_spacing.drc (make rules-check).

bad.gds (top cell BAD) holds gaps under 18 nm that the flow's deck drops
because one or both edges are short, and one legal gap:
  M3: the 18 nm end of a stub 12 nm from the side of a long wire
  M2: two wire ends 10 nm apart on one track
  M1: two long wires 30 nm apart (legal)
cells.gds (top cell CELLS) holds one instance of each cell of the kit's
SLVT and LVT libraries, 10 um apart, in which no marker is expected.

usage: python3 tests/rules/cases.py OUTDIR
"""
import os
import sys

import klayout.db as db

PLATFORM = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7/gds"


def bad(path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("BAD")
    m1, m2, m3 = (layout.layer(n, 0) for n in (19, 20, 30))
    top.shapes(m3).insert(db.Box(0, 0, 18, 1000))
    top.shapes(m3).insert(db.Box(30, 500, 300, 518))
    top.shapes(m2).insert(db.Box(0, 2000, 500, 2018))
    top.shapes(m2).insert(db.Box(510, 2000, 1000, 2018))
    top.shapes(m1).insert(db.Box(0, 3000, 18, 4000))
    top.shapes(m1).insert(db.Box(48, 3000, 66, 4000))
    layout.write(path)


def cells(path):
    layout = db.Layout()
    for name in ("asap7sc7p5t_28_SL_220121a.gds", "asap7sc7p5t_28_L_220121a.gds"):
        layout.read(os.path.join(PLATFORM, name))
    top = layout.create_cell("CELLS")
    x = 0
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.parent_cells() > 0:
            continue
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Point(x, 0))))
        x += int(round(10 / layout.dbu))
    if x == 0:
        sys.exit("cases: no cells read from " + PLATFORM)
    layout.write(path)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    bad(os.path.join(sys.argv[1], "bad.gds"))
    cells(os.path.join(sys.argv[1], "cells.gds"))
