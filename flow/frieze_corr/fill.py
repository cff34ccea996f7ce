import pya

# klayout -zz -r fill.py -rd input=IN.gds -rd output=OUT.gds -rd top=CELL
# net and instance names from the DEF are dropped: a wire that carries one does not merge with the
# pads of its vias, so the array's metal falls apart into pieces where it is judged as a black box
reading = pya.LoadLayoutOptions()
reading.properties_enabled = False
layout = pya.Layout()
layout.read(input, reading)
top = layout.cell(top)
if top is None:
    raise RuntimeError(f"fill.py: no top cell in {input}")
um = 1.0 / layout.dbu


def layer(number, datatype):
    return layout.layer(number, datatype)


def flat(numbers, where):
    found = pya.Region()
    for number, datatype in numbers:
        found.insert(pya.RecursiveShapeIterator(layout, top, layer(number, datatype), where))
    return found.merged()


def fill_cell(name, shapes):
    cell = layout.create_cell(name)
    for (number, datatype), box in shapes:
        cell.shapes(layer(number, datatype)).insert(pya.DBox(*box))
    return cell


# four passes, each on a grid shifted by half a pitch; a free origin would leave the squares off the
# 5 nm grid
def place(cell, pitch, region):
    fill_box = pya.DBox(0, 0, *pitch).to_itype(layout.dbu)
    for x, y in ((0, 0), (0.5, 0), (0, 0.5), (0.5, 0.5)):
        rest, unfilled = pya.Region(), pya.Region()
        origin = pya.DPoint(x * pitch[0], y * pitch[1]).to_itype(layout.dbu)
        top.fill_region(region, cell.cell_index(), fill_box, origin, rest, pya.Vector(), unfilled)
        region = rest + unfilled
    return region


def report(cell):
    placed = sum(instance.child_inst().cell_inst.size() for instance in cell.each_parent_inst())
    print(f"fill.py: {placed} x {cell.name}")


# inside the seal ring
seal = flat([(39, 0)], top.bbox())
if seal.is_empty():
    raise RuntimeError(f"fill.py: no seal ring (EdgeSeal 39/0) in {top.name}")
inside = seal.holes().sized(-2.0 * um)

# cell outlines, seal ring and vias excepted
skipped = {cell.cell_index() for cell in layout.each_cell()
           if cell.name.startswith("VIA_") or not cell.bbox_per_layer(layer(39, 0)).empty()}
outlines = pya.Region()
for instance in top.each_inst():
    if instance.cell_index not in skipped:
        outlines.insert(instance.bbox())
free = inside - outlines.sized(1.2 * um)
print(f"fill.py: {free.area() / um / um / 1e6:.3f} mm2 outside the cells")

# activ with a poly bar across it, 0.2 um of end cap each side, outside the cells only
front = [(1, 0), (1, 23), (5, 0), (5, 23), (6, 0), (14, 0), (7, 21), (28, 0), (31, 0), (26, 0), (46, 21)]
activ = fill_cell("frieze_corr_fill_activ", [((1, 22), (0.6, 0.25, 5.2, 5.05)), ((5, 22), (0.4, 1.15, 5.4, 4.15))])
place(activ, (5.8, 5.3), free - flat(front, free).sized(1.2 * um))
report(activ)


class Parts(pya.TileOutputReceiver):
    def __init__(self):
        self.regions = []

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.regions.append(obj.dup())


# room for metal in tiles of 100 um; over the whole die the routing channels join into polygons
# that fill_region needs over ten minutes for
def metal_room(number):
    tiles = pya.TilingProcessor()
    tiles.dbu = layout.dbu
    tiles.threads = 4
    tiles.tile_size(100.0, 100.0)
    tiles.tile_border(2.0, 2.0)
    tiles.input("inside", inside)
    keep = [(number, 0), (number, 2), (number, 23), (number, 24), (160, 0), (26, 0)]
    for at, (kept, datatype) in enumerate(keep):
        tiles.input(f"keep{at}", pya.RecursiveShapeIterator(layout, top, layer(kept, datatype)))
    parts = Parts()
    tiles.output("room", parts)
    tiles.queue(f"_output(room, (inside & _tile) - (keep0 + keep1 + keep2 + keep3 + keep4).sized({round(0.21 * um)})"
                f" - keep5.sized({round(0.79 * um)}))")
    tiles.execute(f"metal {number}")
    return parts.regions


# metal over the whole die: squares of 3.6 um, then of 1 um between the wires; Metal2 takes squares
# of 4.6 um, since its windows over the array stay near their 25% minimum otherwise, and the others
# would pass the 60% global maximum with them
for number, side in ((8, 3.6), (10, 4.6), (30, 3.6), (50, 3.6), (67, 3.6)):
    inset = (5.2 - side) / 2
    big = fill_cell(f"frieze_corr_fill_metal{number}", [((number, 22), (inset, inset, inset + side, inset + side))])
    small = fill_cell(f"frieze_corr_fill_metal{number}_small", [((number, 22), (0.21, 0.21, 1.21, 1.21))])
    for room in metal_room(number):
        place(small, (1.42, 1.42), place(big, (5.2, 5.2), room))
    report(big)
    report(small)

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
