import sys

import odb
from openroad import Design, Tech

if len(sys.argv) != 2:
    sys.exit("usage: openroad -python -exit scripts/wires_over_srams.py DATABASE")

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
microns = block.getDbUnitsPerMicron()

# outlines less 5 um, so that wires into the edge pins do not count
margin = 5 * microns
srams = []
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("RM_IHPSG13"):
        box = inst.getBBox()
        srams.append((box.xMin() + margin, box.yMin() + margin, box.xMax() - margin, box.yMax() - margin,
                      inst.getName()))
if not srams:
    sys.exit(f"FAIL wires over SRAMs: no SRAM in {sys.argv[1]}")

# routed segments of signal and clock nets, clipped to each SRAM's outline
decoder_class = odb.dbWireDecoder
over = {}
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    decoder = decoder_class()
    decoder.begin(wire)
    layer = None
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == decoder_class.END_DECODE:
            break
        if opcode in (decoder_class.PATH, decoder_class.JUNCTION, decoder_class.SHORT, decoder_class.VWIRE):
            layer = decoder.getLayer().getName()
            previous = None
        elif opcode in (decoder_class.VIA, decoder_class.TECH_VIA):
            via = decoder.getVia() if opcode == decoder_class.VIA else decoder.getTechVia()
            layers = {via.getTopLayer().getName(), via.getBottomLayer().getName()}
            layer = (layers - {layer}).pop() if len(layers - {layer}) == 1 else layer
        elif opcode in (decoder_class.POINT, decoder_class.POINT_EXT):
            point = decoder.getPoint()[:2] if opcode == decoder_class.POINT else decoder.getPoint_ext()[:2]
            if previous is not None and (previous[0] == point[0] or previous[1] == point[1]):
                x0, x1 = sorted((previous[0], point[0]))
                y0, y1 = sorted((previous[1], point[1]))
                for left, bottom, right, top, name in srams:
                    if x1 < left or x0 > right or y1 < bottom or y0 > top:
                        continue
                    length = (min(x1, right) - max(x0, left)) + (min(y1, top) - max(y0, bottom))
                    if length > 0:
                        key = (net.getName(), name, layer)
                        over[key] = over.get(key, 0) + length
            previous = point

by_layer = {}
by_sram = {}
for (net, sram, layer), length in over.items():
    by_layer[layer] = by_layer.get(layer, 0) + length
    by_sram.setdefault(sram, set()).add(net)
print(f"scripts/wires_over_srams.py: signal wire over the {len(srams)} SRAMs of {sys.argv[1]}")
for layer, length in sorted(by_layer.items()):
    print(f"  {layer:10s} {length / microns:10.1f} um")
print(f"  nets       {len({net for net, _, _ in over}):10d}")
for sram, nets in sorted(by_sram.items()):
    length = sum(value for (_, name, _), value in over.items() if name == sram)
    print(f"  {sram}: {len(nets)} nets, {length / microns:.1f} um, e.g. {', '.join(sorted(nets)[:3])}")
for (net, sram, layer), length in sorted(over.items()):
    print(f"  {net:50s} {sram:45s} {layer:10s} {length / microns:7.1f} um")
