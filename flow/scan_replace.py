# Scan flop replacement on the synthesized netlist
import os
import re
import sys

import odb
from openroad import Design, Tech

flow_dir = os.environ["FLOW_DIR"]
top = os.environ["DESIGN_TOP"]

tech = Tech()
design = Design(tech)
design.evalTclString("source flow/load.tcl")
for lef in os.environ["LEF_FILES"].split():
    design.evalTclString(f"read_lef {lef}")
design.evalTclString(f"read_verilog {flow_dir}/1_1_yosys.v")
design.evalTclString(f"link_design {top}")

db = tech.getDB()
block = design.getBlock()

# Scan twins
# SDFH has the same D, CLK and QN as DFFHQN and stores D inverted the same
# way, so the functional polarity is kept and only the chain inverts. The
# masters differ in pin count, so each flop is rebuilt under its own name.
scan_master = db.findMaster("SDFHx1_ASAP7_75t_L")
tie_master = db.findMaster("TIELOx1_ASAP7_75t_L")
plain = re.compile(r"^DFFHQNx[1-3]_ASAP7_75t_(L|R|SL)$")

with open(f"{flow_dir}/1_synth.sync") as listing:
    prefixes = [line.strip() for line in listing if line.strip()]
first_stage = re.compile(
    "^(" + "|".join(re.escape(prefix) for prefix in prefixes) + r")(\[\d+\])?(\$|_reg$)"
) if prefixes else None

scan_enable = block.findBTerm("scan_en")
if scan_enable is None:
    sys.exit("scan_replace: the top has no scan_en port")
scan_enable_net = scan_enable.getNet()

# Tie for the scan inputs until the chains are stitched
tie = odb.dbInst_create(block, tie_master, "scan_input_tie")
tie_net = odb.dbNet_create(block, "scan_input_tied")
tie.findITerm("L").connect(tie_net)

replaced = 0
kept = []
others = 0
for inst in list(block.getInsts()):
    master = inst.getMaster()
    if not master.isSequential():
        continue
    name = inst.getName()
    if plain.match(master.getName()) is None:
        others += 1
        continue
    if first_stage is not None and first_stage.match(name):
        kept.append(name)
        continue
    nets = {term.getMTerm().getName(): term.getNet() for term in inst.getITerms()}
    odb.dbInst_destroy(inst)
    twin = odb.dbInst_create(block, scan_master, name)
    for pin in ("D", "CLK", "QN"):
        if nets.get(pin) is not None:
            twin.findITerm(pin).connect(nets[pin])
    twin.findITerm("SE").connect(scan_enable_net)
    twin.findITerm("SI").connect(tie_net)
    replaced += 1

print(f"scan_replace: {replaced} flops to {scan_master.getName()}")
print(f"scan_replace: {len(kept)} synchronizer first stages kept as plain flops")
for name in kept:
    print(f"  {name}")
print(f"scan_replace: {others} other sequential cells left alone (clock gates, macros)")
if prefixes and len(kept) < len(prefixes):
    sys.exit(f"scan_replace: found {len(kept)} first stages for {len(prefixes)} synchronizers")

# Size
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
flops = [inst for inst in cells if inst.getMaster().isSequential()]
cell_area = sum(inst.getMaster().getArea() for inst in cells) / block.getDbUnitsPerMicron() ** 2
print(f"scan_replace: {len(cells)} cells, {len(flops)} sequential, {cell_area:.1f} um2 of standard cells")

design.evalTclString(f"write_verilog {flow_dir}/1_synth.v")
design.evalTclString(f"write_db {flow_dir}/1_synth.odb")
