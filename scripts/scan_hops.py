# Scan shift hops of a database by the clock path that their flops share
#
# Run: openroad -python -exit scripts/scan_hops.py DATABASE.odb
import collections
import sys

from openroad import Design, Tech

if len(sys.argv) < 2:
    sys.exit("scan_hops: name a database")
tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
if block is None:
    sys.exit(f"scan_hops: {sys.argv[1]} holds no block")


def driver(net):
    outputs = [iterm for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]
    return outputs[0].getInst() if outputs else None


paths = {}


def clock_path(net):
    """Names of the clock cells from the port down to a leaf net."""
    if net.getName() not in paths:
        cells = []
        current = net
        while current is not None and not current.getBTerms() and len(cells) < 64:
            cell = driver(current)
            if cell is None:
                break
            cells.insert(0, cell.getName())
            current = cell.findITerm("CLK" if cell.getMaster().getName().startswith("ICG") else "A").getNet()
        paths[net.getName()] = cells
    return paths[net.getName()]


# Each SI traced back through buffers and delay cells to the launching flop
counts = collections.Counter()
wiring = 0.0
hops = 0
for capture in block.getInsts():
    if not capture.getMaster().getName().startswith("SDFH"):
        continue
    net = capture.findITerm("SI").getNet()
    cells = 0
    launch = None
    while net is not None:
        cell = driver(net)
        if cell is None:
            break
        master = cell.getMaster().getName()
        if master.startswith("SDFH"):
            launch = cell
            break
        if not master.startswith(("BUF", "HB")):
            break
        cells += 1
        net = cell.findITerm("A").getNet()
    if launch is None:
        continue
    hops += 1
    (x1, y1), (x2, y2) = launch.getLocation(), capture.getLocation()
    wiring += (abs(x1 - x2) + abs(y1 - y2)) / block.getDbUnitsPerMicron()
    first = clock_path(launch.findITerm("CLK").getNet())
    second = clock_path(capture.findITerm("CLK").getNet())
    shared = 0
    while shared < min(len(first), len(second)) and first[shared] == second[shared]:
        shared += 1
    apart = max(len(first), len(second)) - shared
    kind = "same leaf" if apart == 0 else "one parent" if apart == 1 else "2 or 3 stages" if apart <= 3 else "4 or more stages"
    counts[(kind, cells > 0)] += 1

if hops == 0:
    sys.exit("scan_hops: no scan hop found")
print(f"scan_hops: {hops} hops, {wiring:.0f} um of hop wiring (Manhattan, cell origins)")
for kind in ("same leaf", "one parent", "2 or 3 stages", "4 or more stages"):
    total = counts[(kind, False)] + counts[(kind, True)]
    print(f"scan_hops: {kind:17s} {total:6d} hops, {counts[(kind, True)]:5d} with a buffer or delay cell")
