# Threshold-voltage swaps on the routed database, by odb alone so that no
# router drops the wires of the touched nets
import os
import sys

import odb

build = os.environ["GCONV_BUILD"]
database = odb.dbDatabase.create()
odb.read_db(database, f"{build}/10_eco_wires.odb")
block = database.getChip().getBlock()

count = 0
with open(os.environ["VT_SWAPS"]) as swaps:
    for line in swaps:
        name, old, new = line.split()
        inst = block.findInst(name)
        master = database.findMaster(new)
        if inst is None or master is None or inst.getMaster().getName() != old:
            sys.exit(f"swap {line.strip()}: instance or master not found as listed")
        old_master = inst.getMaster()
        if (master.getWidth(), master.getHeight()) != (old_master.getWidth(), old_master.getHeight()):
            sys.exit(f"swap {line.strip()}: footprints differ")
        if not inst.swapMaster(master):
            sys.exit(f"swap {line.strip()}: swapMaster refused")
        count += 1

unrouted = [net.getName() for net in block.getNets()
            if net.getSigType() in ("SIGNAL", "CLOCK") and net.getITermCount() + net.getBTermCount() > 1
            and net.getWire() is None]
if unrouted:
    sys.exit(f"{len(unrouted)} nets without wires after the swaps: {unrouted[:5]}")
odb.write_db(database, f"{build}/10_vt.odb")
print(f"{count} swaps made, every net keeps its wires")
