#!/usr/bin/env python3
"""TopMetal2 spacing beside wide lines (the kit's rule TM2.bR), on one GDS.

usage: topmetal2_rules.py GDS|BOXES.txt TOPCELL [MARKERS.txt]

The rule, as the kit's deck states it: the minimum space of TopMetal2 lines, where at least one
line is wider than 5.0 um and their parallel run is more than 50.0 um, is 5.0 um. The deck
measures it as a separation between TopMetal2 and TopMetal2's wide parts. KLayout leaves out of
a two-layer separation the edges that lie on shapes of the other layer, so two wide lines side by
side give no marker there, only a narrow line beside a wide one. This check measures the space
of TopMetal2 (drawn, inductor areas taken out, as in the deck) to itself over a projection of
more than 50.0 um, and keeps each pair in which at least one edge lies on a wide part (the
drawn shapes closed by half of 5.0 um each way, as in the deck).

A .txt input is a list of TopMetal2 boxes, one "x0 y0 x1 y1" in um per line, such as
scripts/supply_topmetal2.tcl writes from a database's supply grid; TOPCELL names it.

Prints each marker as the centre of its edge pair and writes them to MARKERS.txt if given.
Exit 0 with no marker, 1 with any, 2 when the input, its top cell or its TopMetal2 can't be read.
"""
import pathlib
import sys

import klayout.db as db

TOPMETAL2, INDUCTOR = (134, 0), (27, 0)
SPACE, WIDE, RUN = 5.0, 5.0, 50.0   # um: the kit's TM2_bR, TM2_bR_w and TM2_bR_cr


def cannot(message):
    print(f"FAIL: {message}")
    sys.exit(2)


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: topmetal2_rules.py GDS|BOXES.txt TOPCELL [MARKERS.txt]")
    gds, name = pathlib.Path(sys.argv[1]), sys.argv[2]
    if not gds.is_file():
        cannot(f"{gds} is missing")
    layout = db.Layout()
    if gds.suffix == ".txt":
        layout.dbu = 0.001
        boxes = layout.create_cell(name).shapes(layout.layer(*TOPMETAL2))
        for number, line in enumerate(gds.read_text().splitlines(), 1):
            try:
                x0, y0, x1, y1 = (float(field) for field in line.split())
            except ValueError:
                cannot(f"{gds}:{number} is not a box: {line!r}")
            boxes.insert(db.DBox(x0, y0, x1, y1))
    else:
        try:
            layout.read(str(gds))
        except RuntimeError as error:
            cannot(f"cannot read {gds}: {error}")
    top = layout.cell(name)
    if top is None:
        cannot(f"{gds} has no cell {name}")
    dbu = layout.dbu

    def region(pair):
        index = layout.find_layer(*pair)
        return db.Region() if index is None else db.Region(top.begin_shapes_rec(index))

    metal = (region(TOPMETAL2) - region(INDUCTOR)).merged()
    if metal.is_empty():
        cannot(f"{name} has no TopMetal2")
    half = round(WIDE / 2 / dbu)
    wide = metal.sized(-half).sized(half)
    # one database unit around the wide parts, so that an edge lying on one counts as touching it
    near_wide = wide.sized(1)
    pairs = metal.space_check(round(SPACE / dbu), False, db.Metrics.Euclidian, None, round(RUN / dbu) + 1, None)
    markers = []
    for pair in pairs.each():
        if near_wide.interacting(db.Edges([pair.first])).is_empty() and \
           near_wide.interacting(db.Edges([pair.second])).is_empty():
            continue
        box = pair.bbox()
        markers.append((box.center().x * dbu, box.center().y * dbu, pair.distance() * dbu))

    print(f"{gds.name} ({name}): TopMetal2, {metal.count()} merged shapes, {wide.count()} wide parts; "
          f"{pairs.count()} spaces under {SPACE:g} um over a run of more than {RUN:g} um")
    lines = [f"TM2.bR at ({x:.2f}, {y:.2f}) space {space:.3f} um" for x, y, space in sorted(markers)]
    for line in lines:
        print(f"  FAIL {line}")
    if len(sys.argv) == 4:
        pathlib.Path(sys.argv[3]).write_text("".join(line + "\n" for line in lines))
    if markers:
        print(f"FAIL: {len(markers)} markers of TM2.bR (space under {SPACE:g} um beside a line wider than "
              f"{WIDE:g} um over a run of more than {RUN:g} um)")
        sys.exit(1)
    print("PASS: no marker of TM2.bR")


if __name__ == "__main__":
    main()
