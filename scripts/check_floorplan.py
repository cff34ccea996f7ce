import re
import sys

import odb

HALO_UM = 10.0
DIE_UM = (3380.0, 2800.0)
CORE_UM = (2660.0, 2080.0)
ARRAY_BOX = (130.0, 340.0, 730.0, 1740.0)
READOUT_BOX = (770.0, 780.0, 1720.0, 1320.0)
CALIBRATION_X = (770.0, 1720.0)
CALIBRATION_Y = ((1360.0, 2080.0), (0.0, 780.0))
IMAGING_X = (1760.0, 2560.0)
UTILIZATION_PCT = 50.0
STANDARD_CELL = ("CORE", "CORE_ANTENNACELL")
NOT_COUNTED = re.compile(r"^sg13g2_(fill|decap)")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PLAIN_FLOP = re.compile(r"^sg13g2_df")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")

PADS = {
    "west": "fe_ctrl[0:2] IOVSS VSS rx_sample[0:7] rx_clk rx_sample[8:15] VDD IOVDD",
    "east": "VSS IOVSS ul_data[0:1] ul_clk ul_valid ul_data[2:3] dl_data[0:3] dl_clk dl_valid dl_data[4:7] IOVDD VDD",
    "north": "VDD VSS scan_in[0:1] IOVDD core_clk rst_n IOVSS scan_in[2:3] VSS VDD",
    "south": "VDD VSS scan_out[0:1] IOVDD scan_en test_mode IOVSS scan_out[2:3] VSS VDD",
}
SUPPLY_MASTERS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss",
                  "IOVDD": "sg13g2_IOPadIOVdd", "IOVSS": "sg13g2_IOPadIOVss"}
ARRAY_WEST_PINS = re.compile(r"^(sample_word|sample_valid)")
ARRAY_EAST_PINS = re.compile(r"^(dump_loaded|readout_start|count_valid|count_index|count_value|dump_flags|snapshot_)")

failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
    if not passed:
        failures.append(name)


def load(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        raise SystemExit(f"FAIL  read: cannot read {path}")
    return database, database.getChip().getBlock()


def expand(names):
    found = []
    for name in names.split():
        bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
        if bus:
            found += [f"{bus[1]}[{bit}]" for bit in range(int(bus[2]), int(bus[3]) + 1)]
        else:
            found.append(name)
    return found


def inside(box, region, slack=0.5):
    return (box[0] >= region[0] - slack and box[1] >= region[1] - slack
            and box[2] <= region[2] + slack and box[3] <= region[3] + slack)


def setting(config, key):
    match = re.search(rf"^export {key}\s*\??=\s*(\S+)", open(config).read(), re.M)
    return match[1] if match else None


top_path, array_path, top_config, array_config = sys.argv[1:5]
_, block = load(top_path)
unit = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def core_box(inst):
    box = inst.getBBox()
    return ((box.xMin() - core.xMin()) / unit, (box.yMin() - core.yMin()) / unit,
            (box.xMax() - core.xMin()) / unit, (box.yMax() - core.yMin()) / unit)


# outline
die_size = (die.dx() / unit, die.dy() / unit)
core_size = (core.dx() / unit, core.dy() / unit)
report("outline/die", die_size == DIE_UM, f"{die_size[0]:.2f} x {die_size[1]:.2f} um, planned {DIE_UM[0]:.0f} x {DIE_UM[1]:.0f}")
report("outline/core", abs(core_size[0] - CORE_UM[0]) <= 1.0 and abs(core_size[1] - CORE_UM[1]) <= 5.0,
       f"{core_size[0]:.2f} x {core_size[1]:.2f} um, planned {CORE_UM[0]:.0f} x {CORE_UM[1]:.0f}")

# macros in their regions
macros = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        macros.setdefault(inst.getMaster().getName(), []).append(inst)

arrays = macros.get("corr_array", [])
report("macros/corr_array", len(arrays) == 1 and inside(core_box(arrays[0]), ARRAY_BOX) and arrays[0].getOrient() == "R0",
       " ".join(f"{inst.getName()} {inst.getOrient()} {core_box(inst)}" for inst in arrays) or "missing")

accumulators = sorted(macros.get("RM_IHPSG13_2P_512x32_c2_bm_bist", []), key=lambda inst: core_box(inst)[1])
report("macros/accumulators", len(accumulators) == 2 and all(inside(core_box(inst), READOUT_BOX) for inst in accumulators)
       and [inst.getOrient() for inst in accumulators] == ["MX", "R0"],
       ", ".join(f"{inst.getName()} {inst.getOrient()} y {core_box(inst)[1]:.1f}" for inst in accumulators))

tables = macros.get("RM_IHPSG13_1P_256x32_c2_bm_bist", [])
placed = []
for inst in tables:
    box = core_box(inst)
    in_column = box[0] >= CALIBRATION_X[0] - 0.5 and box[2] <= CALIBRATION_X[1] + 0.5
    in_band = any(box[1] >= low - 0.5 and box[3] <= high + 0.5 for low, high in CALIBRATION_Y)
    wanted = "MX" if "visibility" in inst.getName() else "R0"
    placed.append(in_column and in_band and inst.getOrient() == wanted)
report("macros/tables", len(tables) == 2 and all(placed),
       ", ".join(f"{inst.getName()} {inst.getOrient()} {core_box(inst)}" for inst in tables))

matrix = sorted(macros.get("RM_IHPSG13_1P_512x64_c2_bm_bist", []), key=lambda inst: core_box(inst)[1])
orientations = [inst.getOrient() for inst in matrix]
channels = [core_box(matrix[index + 1])[1] - core_box(matrix[index])[3] for index in range(0, len(matrix) - 1, 2)]
report("macros/gmatrix", len(matrix) == 8 and orientations == ["MX", "R0"] * 4
       and all(core_box(inst)[0] >= IMAGING_X[0] - 0.5 and core_box(inst)[2] <= IMAGING_X[1] + 0.5 for inst in matrix)
       and all(channel >= 80.0 for channel in channels),
       f"orientations {' '.join(orientations)}, channels {' '.join(f'{channel:.1f}' for channel in channels)} um")

# keep-outs around every macro
macro_boxes = [inst.getBBox() for insts in macros.values() for inst in insts]
halo = int(HALO_UM * unit) - 1
intruders = []
for inst in block.getInsts():
    if inst.getMaster().getType() not in STANDARD_CELL:
        continue
    box = inst.getBBox()
    for macro in macro_boxes:
        if (box.xMax() > macro.xMin() - halo and box.xMin() < macro.xMax() + halo
                and box.yMax() > macro.yMin() - halo and box.yMin() < macro.yMax() + halo):
            intruders.append(inst.getName())
            break
report("keepouts", not intruders, f"{len(intruders)} cells within {HALO_UM:.0f} um of a macro {intruders[:3]}")

# pads on their edges, in order
def edge_of(box):
    distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                 "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(distances, key=distances.get)


pads = {"west": [], "east": [], "north": [], "south": []}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType().startswith("PAD") and "Filler" not in master.getName() and "Corner" not in master.getName():
        box = inst.getBBox()
        along = box.yMin() if edge_of(box) in ("west", "east") else box.xMin()
        pads[edge_of(box)].append((along, inst))

for edge, names in PADS.items():
    seen = [inst for _, inst in sorted(pads[edge], key=lambda item: item[0])]
    wanted = expand(names)
    matched = len(seen) == len(wanted)
    for inst, name in zip(seen, wanted):
        if name in SUPPLY_MASTERS:
            matched &= inst.getMaster().getName() == SUPPLY_MASTERS[name]
        else:
            matched &= inst.getName().replace("\\", "") in (f"u_pad_{name}", "u_pad_" + name.replace("[", "_").replace("]", ""))
    report(f"pads/{edge}", matched, f"{len(seen)} pads, planned {len(wanted)}")

# receiver port registers beside their pads: every register behind a pad's output, or driving its
# input, through buffers and delay cells alone, lies in the input strip's first rows level with its pad
RECEIVER_REACH_UM = (60.0, 20.0)
far = []
counted = 0
for inst in block.getInsts():
    name = inst.getName().replace("\\", "")
    if not re.fullmatch(r"u_pad_(rx_sample_\d+|fe_ctrl_\d+)", name):
        continue
    pad_box = inst.getBBox()
    pad_y = (pad_box.yMin() + pad_box.yMax()) / 2 / unit
    registers = set()
    if inst.findITerm("p2c"):
        nets = [inst.findITerm("p2c").getNet()]
        while nets:
            for iterm in nets.pop().getITerms():
                cell = iterm.getInst()
                if not iterm.isInputSignal():
                    continue
                if cell.findITerm("SCD") is not None:
                    registers.add(cell.getName())
                elif BUFFER.match(cell.getMaster().getName()):
                    nets += [term.getNet() for term in cell.getITerms() if term.isOutputSignal() and term.getNet()]
    else:
        net = inst.findITerm("c2p").getNet()
        while net:
            drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
            net = None
            if drivers and drivers[0].findITerm("SCD") is not None:
                registers.add(drivers[0].getName())
            elif drivers and BUFFER.match(drivers[0].getMaster().getName()):
                net = [term.getNet() for term in drivers[0].getITerms() if term.isInputSignal()][0]
    for register in map(block.findInst, sorted(registers)):
        counted += 1
        box = register.getBBox()
        x = (box.xMin() - core.xMin()) / unit
        y = (box.yMin() + box.yMax()) / 2 / unit
        if x > RECEIVER_REACH_UM[0] or abs(y - pad_y) > RECEIVER_REACH_UM[1]:
            far.append(register.getName())
report("pads/receiver registers", counted == 35 and not far,
       f"{counted} registers on the rx_sample and fe_ctrl pads (35 planned), {len(far)} away from their pad {far[:3]}")

# array pins on their sides
if arrays:
    master = arrays[0].getMaster()
    width = master.getWidth()
    misplaced = []
    for terminal in master.getMTerms():
        boxes = [box for pin in terminal.getMPins() for box in pin.getGeometry()]
        if not boxes:
            continue
        centre = sum((box.xMin() + box.xMax()) / 2 for box in boxes) / len(boxes)
        name = terminal.getName()
        if ARRAY_WEST_PINS.match(name) and centre > width * 0.1:
            misplaced.append(name)
        if ARRAY_EAST_PINS.match(name) and centre < width * 0.9:
            misplaced.append(name)
    report("pins/corr_array", not misplaced, f"{len(misplaced)} pins off their side {misplaced[:3]}")

# flat utilization and scan replacement at both levels
_, array_block = load(array_path)


def cell_area(level):
    area = 0.0
    plain = 0
    scan = 0
    level_unit = level.getDbUnitsPerMicron()
    for inst in level.getInsts():
        master = inst.getMaster()
        if master.getType() not in STANDARD_CELL or NOT_COUNTED.match(master.getName()):
            continue
        area += master.getWidth() * master.getHeight() / level_unit ** 2
        plain += bool(PLAIN_FLOP.match(master.getName()))
        scan += bool(SCAN_FLOP.match(master.getName()))
    return area, plain, scan


top_area, top_plain, top_scan = cell_area(block)
array_area, array_plain, array_scan = cell_area(array_block)
sram_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() / unit ** 2
                for name, insts in macros.items() if name.startswith("RM_") for inst in insts)
core_area = core_size[0] * core_size[1]
flat = 100.0 * (top_area + array_area + sram_area) / core_area
report("utilization/flat", flat <= UTILIZATION_PCT,
       f"{flat:.2f}% (cells {top_area / 1e6:.3f} + {array_area / 1e6:.3f} mm2, SRAM {sram_area / 1e6:.3f} mm2, core {core_area / 1e6:.3f} mm2), limit {UTILIZATION_PCT:.0f}%")
report("scan/flops", top_plain == 0 and array_plain == 0,
       f"scan flops {top_scan} + {array_scan}, plain flops {top_plain} + {array_plain}")

# routing layers
top_layer = setting(top_config, "MAX_ROUTING_LAYER")
array_layer = setting(array_config, "MAX_ROUTING_LAYER")
report("layers", top_layer == "TopMetal1" and array_layer == "Metal5",
       f"top {top_layer}, corr_array {array_layer}; TopMetal2 carries power only")

print(f"{len(failures)} failed")
sys.exit(1 if failures else 0)
