# Floorplan and scan targets of demod_slice on a placed database
#
# Run with: openroad -python -exit scripts/check_floorplan.py PLACED.odb [FLOORPLAN.odb]
import os
import re
import sys

import odb

TARGET_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 3.0
ASPECT_TOLERANCE = 0.01
HALO_UM = 2.0
CHAINS = 16
COLUMN_ORDER = ["est_ram0", "est_ram1", "prof_ram0", "prof_ram1"]
ORIENTATION = {"est_ram0": "MY", "est_ram1": "R0", "prof_ram0": "MY", "prof_ram1": "R0"}
PIN_FACE = {"est_ram0": "east", "est_ram1": "west", "prof_ram0": "east", "prof_ram1": "west"}
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_PIN_LAYERS = ["M9"]

misses = []


def report(ok, what, detail):
    print(f"{'ok  ' if ok else 'MISS'} {what}: {detail}")
    if not ok:
        misses.append(what)


if len(sys.argv) < 2:
    sys.exit("usage: check_floorplan.py PLACED.odb [FLOORPLAN.odb]")
placed_path = sys.argv[1]
floorplan_path = sys.argv[2] if len(sys.argv) > 2 else os.path.join(
    os.path.dirname(placed_path), "2_floorplan.odb")
for path in (placed_path, floorplan_path):
    if not os.path.isfile(path):
        sys.exit(f"check_floorplan: {path} is missing")


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


# Flow settings
settings = {}
with open("flow/flow.mk") as makefile:
    for line in makefile:
        found = re.match(r"^(CORE_UTILIZATION|ASPECT_RATIO)\s*\?=\s*(\S+)", line)
        if found:
            settings[found.group(1)] = float(found.group(2))
report(settings.get("CORE_UTILIZATION") == TARGET_UTILIZATION and settings.get("ASPECT_RATIO") == ASPECT,
       "flow settings", f"CORE_UTILIZATION {settings.get('CORE_UTILIZATION')}, ASPECT_RATIO {settings.get('ASPECT_RATIO')}")

# Utilization at floorplan
# Counted as the flow sized the core: synthesized cells and SRAMs over the
# core, before taps, ties and repair buffers.
floor = load(floorplan_path)
dbu = floor.getDbUnitsPerMicron()
core = floor.getCoreArea()
core_area = core.dx() * core.dy() / dbu**2
used = 0.0
for inst in floor.getInsts():
    master = inst.getMaster()
    if master.getType() == "CORE_WELLTAP" or master.getName().startswith("TAPCELL"):
        continue
    used += master.getArea() / dbu**2
utilization = 100 * used / core_area
report(abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization at floorplan",
       f"{utilization:.2f}% of {core_area:.0f} um2 (target {TARGET_UTILIZATION}% within {UTILIZATION_TOLERANCE})")

block = load(placed_path)
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def um(value):
    return value / dbu


# Outline
ratio = die.dx() / die.dy()
report(abs(ratio / ASPECT - 1) <= ASPECT_TOLERANCE, "outline",
       f"{um(die.dx()):.2f} x {um(die.dy()):.2f} um, ratio {ratio:.4f} (3:1 within 1%, long edges north and south)")

# SRAMs
macros = {}
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    found = re.search(r"(est_ram[01]|prof_ram[01])", inst.getName())
    role = found.group(1) if found else inst.getName()
    macros[role] = inst
report(sorted(macros) == sorted(COLUMN_ORDER), "SRAMs found", ", ".join(
    f"{role} = {inst.getName()}" for role, inst in sorted(macros.items())))

for role in COLUMN_ORDER:
    inst = macros.get(role)
    if inst is None:
        continue
    box = inst.getBBox()
    orient = inst.getOrient()
    report(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{role} fixed", inst.getPlacementStatus())
    report(box.yMax() == core.yMax(), f"{role} flush north",
           f"top {um(box.yMax()):.3f} um, core top {um(core.yMax()):.3f} um")
    upright = box.getDY() > box.getDX() and orient in ("R0", "MY", "MX", "R180")
    report(upright and orient == ORIENTATION[role], f"{role} orientation",
           f"{orient}, {um(box.getDX()):.2f} x {um(box.getDY()):.2f} um (planned {ORIENTATION[role]}, upright)")
    pin_x = []
    for term in inst.getITerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in term.getMTerm().getMPins():
            for shape in mpin.getGeometry():
                pin_x.append(shape.xMin())
            break
    if pin_x:
        master_width = inst.getMaster().getWidth()
        mean = sum(pin_x) / len(pin_x)
        west_in_master = mean < master_width / 2
        face = "west" if west_in_master != (orient in ("MY", "R180")) else "east"
        report(face == PIN_FACE[role], f"{role} pins", f"face {face} (planned {PIN_FACE[role]})")
    halo = inst.getHalo()
    if halo is None:
        report(False, f"{role} halo", "none")
    else:
        sides = [um(halo.xMin()), um(halo.yMin()), um(halo.xMax()), um(halo.yMax())]
        report(min(sides) >= HALO_UM - 1e-6, f"{role} halo", f"{sides} um (at least {HALO_UM})")

placed = [macros[role] for role in COLUMN_ORDER if role in macros]
centres = [(inst.getBBox().xMin() + inst.getBBox().xMax()) // 2 for inst in placed]
report(centres == sorted(centres), "SRAM column order", " < ".join(
    f"{role} {um(inst.getBBox().xMin()):.1f}" for role, inst in zip(COLUMN_ORDER, placed)))

# Keep-outs
# No row and no standard cell may reach into an SRAM or its halo.
keepouts = []
for role, inst in macros.items():
    box = inst.getBBox()
    margin = int(HALO_UM * dbu)
    keepouts.append((role, box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))


def intrudes(box):
    for role, x1, y1, x2, y2 in keepouts:
        if box.xMin() < x2 and box.xMax() > x1 and box.yMin() < y2 and box.yMax() > y1:
            return role
    return None


row_hits = [row.getName() for row in block.getRows() if intrudes(row.getBBox())]
report(not row_hits, "rows clear of SRAM halos", f"{len(row_hits)} rows intrude {row_hits[:5]}")
cell_hits = [inst.getName() for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.isPlaced() and intrudes(inst.getBBox())]
report(not cell_hits, "cells clear of SRAM halos", f"{len(cell_hits)} cells intrude {cell_hits[:5]}")

# Pin sides
# North and south groups sit over their logic column, found as the gap
# between the SRAMs that bound it.
def gap(west, east):
    low = macros[west].getBBox().xMax() if west else core.xMin()
    high = macros[east].getBBox().xMin() if east else core.xMax()
    return low, high


c2 = gap("est_ram1", "prof_ram0") if {"est_ram1", "prof_ram0"} <= macros.keys() else (die.xMin(), die.xMax())
c4 = gap("prof_ram1", None) if "prof_ram1" in macros else (die.xMin(), die.xMax())
plan = [
    (r"^(fft_.*|clk|rst_n)$", "north", c2),
    (r"^dil_wr_.*$", "south", c2),
    (r"^dil_rd_.*$", "south", c4),
    (r"^(llr_.*|ncp_.*|scan_out\[([0-9]|1[0-4])\])$", "east", None),
    (r"^(cfg_.*|scan_en|scan_in\[.*\]|scan_out\[15\])$", "west", None),
]
wrong = []
layer_misses = []
supply_pins = []
checked = 0
for term in block.getBTerms():
    boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
    if term.getSigType() in ("POWER", "GROUND"):
        supply_pins.append((term.getName(), sorted({box.getTechLayer().getName() for box in boxes})))
        continue
    checked += 1
    if not boxes:
        wrong.append(f"{term.getName()} unplaced")
        continue
    box = boxes[0]
    layer = box.getTechLayer().getName()
    if layer not in SIGNAL_LAYERS:
        layer_misses.append(f"{term.getName()} on {layer}")
    if box.yMax() >= die.yMax():
        side = "north"
    elif box.yMin() <= die.yMin():
        side = "south"
    elif box.xMax() >= die.xMax():
        side = "east"
    elif box.xMin() <= die.xMin():
        side = "west"
    else:
        side = "inside"
    for pattern, planned, span in plan:
        if re.match(pattern, term.getName()):
            centre = (box.xMin() + box.xMax()) // 2
            if side != planned or (span and not span[0] <= centre <= span[1]):
                wrong.append(f"{term.getName()} {side} at {um(centre):.1f} (planned {planned})")
            break
    else:
        wrong.append(f"{term.getName()} has no planned side")
report(not wrong, "pin sides", f"{checked} signal pins, {len(wrong)} off plan {wrong[:6]}")

# Layers
tech_layer = {layer.getName(): layer for layer in block.getTech().getLayers()}
low = block.getMinRoutingLayer()
high = block.getMaxRoutingLayer()
names = {layer.getRoutingLevel(): name for name, layer in tech_layer.items() if layer.getRoutingLevel()}
report(names.get(high) == "M7" and low >= 1, "signal routing layers",
       f"{names.get(low)} to {names.get(high)} (M1 to M7)")
report(not layer_misses, "signal pin layers", f"{len(layer_misses)} off M1 to M7 {layer_misses[:4]}")
report(bool(supply_pins) and all(layers == SUPPLY_PIN_LAYERS for _, layers in supply_pins),
       "supply pins", f"{supply_pins} (M9 straps)")
wire_layers = set()
decoder = odb.dbWireDecoder()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder.begin(net.getWire())
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None and layer.getType() == "ROUTING":
            wire_layers.add(layer.getName())
        opcode = decoder.next()
report(not (wire_layers - set(SIGNAL_LAYERS)), "signal wires",
       f"layers {sorted(wire_layers) or 'none routed yet'}")
supply_layers = set()
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    if net is None:
        continue
    for swire in net.getSWires():
        for shape in swire.getWires():
            if not shape.isVia() and shape.getTechLayer() is not None:
                supply_layers.add(shape.getTechLayer().getName())
report({"M8", "M9"} <= supply_layers, "supply mesh", f"layers {sorted(supply_layers)}")

# Scan chains
# A chain is followed from its scan_in port through buffers and SI to QN
# links until it reaches a scan_out port. Until stitching, every scan input
# is tied and the count is reported as not checked.
def next_hop(net):
    # Breadth first through buffers and inverters to the next SI or output port.
    frontier = [net]
    for _ in range(12):
        following = []
        for current in frontier:
            if current is None:
                continue
            for bterm in current.getBTerms():
                if bterm.getIoType() == "OUTPUT":
                    return None, bterm.getName()
            for term in current.getITerms():
                if not term.isInputSignal():
                    continue
                inst = term.getInst()
                if term.getMTerm().getName() == "SI":
                    return inst, None
                if inst.getMaster().getName().startswith(("BUF", "INV", "HB")):
                    following += [it.getNet() for it in inst.getITerms() if it.isOutputSignal()]
        frontier = following
    return None, None


def follow(net, seen):
    flops = 0
    while True:
        inst, port = next_hop(net)
        if inst is None or inst.getName() in seen:
            return flops, port
        seen.add(inst.getName())
        flops += 1
        net = inst.findITerm("QN").getNet()


scan_inputs = sorted((term for term in block.getBTerms() if re.match(r"^scan_in\[\d+\]$", term.getName())),
                     key=lambda term: int(term.getName()[8:-1]))
tied = 0
for inst in block.getInsts():
    si = inst.findITerm("SI")
    net = si.getNet() if si is not None else None
    drivers = [term for term in net.getITerms() if term.isOutputSignal()] if net else []
    if si is not None and drivers and drivers[0].getInst().getMaster().getName().startswith("TIE"):
        tied += 1
seen = set()
chains = []
for term in scan_inputs:
    flops, end = follow(term.getNet(), seen)
    if flops:
        chains.append((term.getName(), flops, end))
if not chains:
    print(f"note scan chains: not stitched yet, {tied} scan inputs tied; chain count not checked")
else:
    complete = [chain for chain in chains if chain[2] == "scan_out" + chain[0][7:]]
    report(len(complete) == CHAINS and tied == 0, "scan chains",
           f"{len(complete)} chains from scan_in to scan_out (planned {CHAINS}), {len(seen)} flops, "
           f"{tied} scan inputs still tied; " + ", ".join(f"{name} {flops}" for name, flops, _ in chains))

# Open items
# A miss whose key (its name with underscores) has a row in signoff/pending is
# open, not failed: it is printed with the row's reason and leaves the exit
# status alone, as the sign-off command treats its own pending rows.
open_rows = {}
if os.path.isfile("signoff/pending"):
    with open("signoff/pending") as pending:
        for line in pending:
            fields = line.split(None, 1)
            if fields and not fields[0].startswith("#") and ":" not in fields[0]:
                open_rows[fields[0]] = fields[1].strip() if len(fields) > 1 else ""
failed = [what for what in misses if what.replace(" ", "_") not in open_rows]
for what in misses:
    key = what.replace(" ", "_")
    if key in open_rows:
        print(f"open {what}: signoff/pending {key}: {open_rows[key]}")
print(f"check_floorplan: {len(misses)} misses" + (f": {', '.join(misses)}" if misses else "")
      + (f", {len(misses) - len(failed)} of them open in signoff/pending" if len(failed) < len(misses) else ""))
sys.exit(1 if failed else 0)
