import sys

import odb
from openroad import Design, Tech

if len(sys.argv) != 3:
    sys.exit("usage: openroad -python -exit scripts/signal_layers.py DATABASE TOP_LAYER")
database, top_layer = sys.argv[1:]

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
order = {layer.getName(): layer.getRoutingLevel() for layer in block.getTech().getLayers()}
if top_layer not in order:
    sys.exit(f"FAIL signal layers: no layer {top_layer}")

# routed wires of signal and clock nets; ports and macro pins are drawn by their cells
above = {}
routed = 0
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    routed += 1
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while decoder.next() != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None and order[layer.getName()] > order[top_layer]:
            above.setdefault(net.getName(), layer.getName())

if routed == 0:
    sys.exit(f"FAIL signal layers: no routed signal net in {database}")
if above:
    names = ", ".join(f"{net} on {layer}" for net, layer in sorted(above.items())[:5])
    sys.exit(f"FAIL signal layers: {len(above)} of {routed} routed nets above {top_layer}: {names}")
print(f"PASS signal layers: {routed} routed nets, none above {top_layer}")
