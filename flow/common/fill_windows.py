import sys

import klayout.db as db

# python3 fill_windows.py GDS: global density and the lowest and highest 800 um window of each layer,
# on windows stepped by 400 um as the kit's density deck steps them
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
die = top.dbbox()
step = 400.0
layers = {"Activ": [(1, 0), (1, 20), (1, 22)], "GatPoly": [(5, 0), (5, 22)], "Metal1": [(8, 0), (8, 22)],
          "Metal2": [(10, 0), (10, 22)], "Metal3": [(30, 0), (30, 22)], "Metal4": [(50, 0), (50, 22)],
          "Metal5": [(67, 0), (67, 22)]}


class Areas(db.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.areas[ix, iy] = obj * dbu * dbu


for name, numbers in layers.items():
    tiles = db.TilingProcessor()
    tiles.dbu = layout.dbu
    tiles.threads = 4
    tiles.tile_size(step, step)
    tiles.tile_origin(die.left, die.bottom)
    tiles.frame = die
    found = [layout.find_layer(*number) for number in numbers]
    inputs = [f"in{at}" for at, index in enumerate(found) if index is not None]
    if not inputs:
        sys.exit(f"fill_windows.py: no {name} in {sys.argv[1]}")
    for at, index in enumerate(found):
        if index is not None:
            tiles.input(f"in{at}", layout, top.cell_index(), index)
    areas = Areas()
    tiles.output("area", areas)
    tiles.queue(f"_output(area, (({' + '.join(inputs)}) & _tile).merged.area)")
    tiles.execute(name)

    columns, rows = int(die.width() // step), int(die.height() // step)
    windows = []
    for x in range(columns - 1):
        for y in range(rows - 1):
            area = sum(areas.areas.get((x + dx, y + dy), 0.0) for dx in (0, 1) for dy in (0, 1))
            windows.append((100 * area / (2 * step) ** 2, die.left + x * step, die.bottom + y * step))
    low, high = min(windows), max(windows)
    print(f"{name:8s} global {100 * sum(areas.areas.values()) / die.area():5.2f}%"
          f"  lowest window {low[0]:5.1f}% at ({low[1]:.0f}, {low[2]:.0f})"
          f"  highest {high[0]:5.1f}% at ({high[1]:.0f}, {high[2]:.0f})")
