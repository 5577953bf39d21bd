# ----------------------------------------------------------------------------
# cell_area_classes.py
# Placed cell count and area by class
# ----------------------------------------------------------------------------

#   openroad -python -no_splash -threads 1 -exit scripts/cell_area_classes.py DATABASE

import collections
import re
import sys

import odb

database = odb.dbDatabase.create()
if odb.read_db(database, sys.argv[1]) is None:
    sys.exit("cannot read %s" % sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# Repair steps name their buffers by a prefix, the tree by clkbuf and clkload
REPAIR = re.compile(r"(rebuffer|split|wire|place|input|output|max_length|fanout|load_slew|gate_clone)")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

def clock_driver(inst):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.isOutputSignal() and net is not None and net.getSigType() == "CLOCK":
            return True
    return False


count = collections.Counter()
area = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    cell = master.getName()
    leaf = inst.getName().split("/")[-1]
    if master.isBlock():
        kind = "macro"
    elif cell.startswith(PHYSICAL):
        kind = "physical " + cell.split("_")[0]
    elif cell.startswith(("DFF", "SDF")):
        kind = "flop"
    elif cell.startswith("ICG"):
        kind = "clock gate"
    elif leaf.startswith("hold"):
        kind = "hold buffer"
    elif leaf.startswith(("clkbuf", "clkload", "delaybuf")) or clock_driver(inst):
        kind = "clock tree"
    elif REPAIR.match(leaf):
        kind = "repair " + REPAIR.match(leaf).group(1)
    elif cell.startswith(("TIEHI", "TIELO")):
        kind = "tie"
    else:
        kind = "logic"
    count[kind] += 1
    area[kind] += master.getWidth() * master.getHeight() / dbu / dbu

print("%-24s %8s %10s" % ("class", "cells", "area_um2"))
for kind in sorted(count, key=lambda name: -area[name]):
    print("%-24s %8d %10.1f" % (kind, count[kind], area[kind]))
standard = [kind for kind in count if kind != "macro" and not kind.startswith("physical")]
print("%-24s %8d %10.1f" % ("standard cells", sum(count[k] for k in standard), sum(area[k] for k in standard)))
