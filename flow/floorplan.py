# Outline, SRAM columns and pin sides of demod_slice
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

flow_dir = os.environ["FLOW_DIR"]
utilization = float(os.environ["CORE_UTILIZATION"]) / 100
aspect = float(os.environ["ASPECT_RATIO"])
margin_um = float(os.environ["CORE_MARGIN_UM"])

tech = Tech()
design = Design(tech)
design.evalTclString("source flow/load.tcl")
design.readDb(f"{flow_dir}/1_synth.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def dbu_of(value):
    return int(round(value * dbu))


def snap(value, grid, up=True):
    steps = value / grid
    return grid * (math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9))


# Area from the scan netlist
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
cell_area = sum(inst.getMaster().getArea() for inst in cells) / dbu**2
macro_area = sum(inst.getMaster().getArea() for inst in macros) / dbu**2

# Outline
# The die is the 3:1 rectangle. The SRAM pins sit on the 0.048 um M4 grid and
# rows on the 0.27 um grid, which meet every eight rows, so the bottom margin
# takes eight to fifteen rows to bring the core top (and the SRAM tops flush
# with it) onto both grids.
row = 0.27
core_need = (cell_area + macro_area) / utilization
a = aspect
b = -2 * margin_um * (aspect + 1)
c = 4 * margin_um**2 - core_need
die_height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
site_width = 0.054
core_left = round(margin_um / site_width) * site_width


def outline(rows):
    bottom_rows = next(k for k in range(8, 16) if (k + rows) % 8 == 0)
    core_bottom = bottom_rows * row
    core_top = core_bottom + rows * row
    height = round(core_top + margin_um, 3)
    width = round(aspect * height, 3)
    core_right = core_left + math.floor((width - 2 * core_left) / site_width) * site_width
    return width, height, (core_left, core_bottom, core_right, core_top)


def core_area(rows):
    left, bottom, right, top = outline(rows)[2]
    return (right - left) * (top - bottom)


# A fixed row count keeps the frozen outline when the netlist grows; the
# utilization then rises instead.
if os.environ.get("CORE_ROWS"):
    rows = int(os.environ["CORE_ROWS"])
else:
    estimate = round((die_height - 2 * margin_um) / row)
    rows = min(range(estimate - 16, estimate + 16), key=lambda count: abs(core_area(count) - core_need))
die_width, die_height, core = outline(rows)
core_width = core[2] - core[0]
core_height = core[3] - core[1]
site = "asap7sc7p5t"
design.evalTclString(
    f"initialize_floorplan -site {site} -die_area {{0 0 {die_width:.3f} {die_height:.3f}}}"
    f" -core_area {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}}"
)
design.evalTclString(f"source {os.environ['PLATFORM_DIR']}/openRoad/make_tracks.tcl")
print(f"floorplan: standard cells {cell_area:.1f} um2, SRAMs {macro_area:.1f} um2")
print(f"floorplan: die {die_width:.2f} x {die_height:.2f} um, core {core_width:.2f} x {core_height:.2f} um")
print(f"floorplan: utilization {100 * (cell_area + macro_area) / (core_width * core_height):.2f}%")

# Columns, west to east
# Logic columns keep the plan's proportions and take the width that the four
# SRAM columns leave.
halo = 2.0
order = ["C0", "est_ram0", "C1", "est_ram1", "C2", "prof_ram0", "C3", "prof_ram1", "C4"]
plan = {"C0": 14, "C1": 84, "C2": 36, "C3": 30, "C4": 22}
pins_east = {"est_ram0": True, "est_ram1": False, "prof_ram0": True, "prof_ram1": False}

by_role = {}
for inst in macros:
    found = re.search(r"(est_ram[01]|prof_ram[01])", inst.getName())
    if found is None or found.group(1) in by_role:
        sys.exit(f"floorplan: cannot place SRAM {inst.getName()}")
    by_role[found.group(1)] = inst
if sorted(by_role) != sorted(pins_east):
    sys.exit(f"floorplan: SRAMs found {sorted(by_role)}")

macro_width = um(macros[0].getMaster().getWidth())
macro_height = um(macros[0].getMaster().getHeight())
macro_column = macro_width + 2 * halo
scale = (core_width - 4 * macro_column) / sum(plan.values())
if scale <= 0:
    sys.exit("floorplan: the core is too narrow for four SRAM columns")

columns = {}
x = core[0]
for name in order:
    width = macro_column if name in by_role else plan[name] * scale
    columns[name] = (x, x + width)
    x += width

# SRAMs
# The macro pins lie on its west edge in R0, so a mirror about the y axis (MY)
# turns them east. Each top edge is flush with the core top, and each left
# edge sits on a multiple of 0.432 um, where sites and M5 tracks meet.
for name, inst in by_role.items():
    left = snap(columns[name][0] + halo, 0.432, up=False)
    bottom = core[3] - macro_height
    orient = "MY" if pins_east[name] else "R0"
    design.evalTclString(
        f"place_macro -macro_name {{{inst.getName()}}} -location {{{left:.3f} {bottom:.3f}}} -orientation {orient}"
    )
    inst.setPlacementStatus("FIRM")
    odb.dbBox_create(inst, dbu_of(halo), dbu_of(halo), dbu_of(halo), dbu_of(halo))
    box = inst.getBBox()
    print(f"floorplan: {name} {inst.getName()} at ({um(box.xMin()):.3f}, {um(box.yMin()):.3f})"
          f" to ({um(box.xMax()):.3f}, {um(box.yMax()):.3f}) {inst.getOrient()}")
    if abs(um(box.yMax()) - core[3]) > 1e-3:
        sys.exit(f"floorplan: {name} is not flush with the core top")

for name in order:
    print(f"floorplan: column {name:9s} {columns[name][0]:8.2f} to {columns[name][1]:8.2f} um")

# Pins by edge
sides = [
    (r"^(fft_.*|clk|rst_n)$", "top", "C2"),
    (r"^dil_wr_.*$", "bottom", "C2"),
    (r"^dil_rd_.*$", "bottom", "C4"),
    (r"^(llr_.*|ncp_.*|scan_out\[([0-9]|1[0-4])\])$", "right", None),
    (r"^(cfg_.*|scan_en|scan_in\[.*\]|scan_out\[15\])$", "left", None),
]
groups = {index: [] for index in range(len(sides))}
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    name = term.getName()
    for index, (pattern, _, _) in enumerate(sides):
        if re.match(pattern, name):
            groups[index].append(name)
            break
    else:
        sys.exit(f"floorplan: port {name} has no planned edge")

for index, (pattern, edge, column) in enumerate(sides):
    names = groups[index]
    if not names:
        continue
    if column is None:
        low, high = (core[1], core[3])
    else:
        low, high = columns[column]
    pins = " ".join("{" + name + "}" for name in names)
    design.evalTclString(
        f"set_io_pin_constraint -pin_names {{{pins}}} -region {edge}:{low:.2f}-{high:.2f}"
    )
    print(f"floorplan: {len(names):3d} pins on {edge} from {low:.2f} to {high:.2f} um ({pattern})")

design.evalTclString("place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks")
design.evalTclString(f"write_db {flow_dir}/2_1_floorplan.odb")
