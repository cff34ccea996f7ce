"""Writes the GDS cases of tests/test_topmetal2_rules.py: two TopMetal2 lines side by side.

The lines are WIDTH um wide (one figure for both, or a pair, lower line first) and RUN um long,
with SPACE um between them. The kit's TM2.bR asks 5.0 um beside a line wider than 5.0 um over a
parallel run of more than 50 um.
"""
import klayout.db as db

TOPMETAL2 = (134, 0)


def write(path, space, width=10.0, run=100.0, top="lines", layer=TOPMETAL2):
    lower, upper = width if isinstance(width, tuple) else (width, width)
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(top)
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(0.0, 0.0, run, lower))
    cell.shapes(index).insert(db.DBox(0.0, lower + space, run, lower + space + upper))
    layout.write(str(path))
    return path
