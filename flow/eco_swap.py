# applies the ECO's threshold swaps to the routed database in a database of its own, which no global
# router watches, so that every wire stays. usage: openroad -python eco_swap.py IN.odb SWAPS OUT.odb
import sys

import odb

source, swaps, target = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
routed = {net.getName() for net in block.getNets() if net.getWire() is not None}
count = 0
for line in open(swaps):
    name, master_name = line.split()
    inst = block.findInst(name)
    master = db.findMaster(master_name)
    if inst is None or master is None:
        sys.exit(f"eco_swap: {name} or {master_name} not found")
    if not inst.swapMaster(master):
        sys.exit(f"eco_swap: {name} cannot take {master_name}")
    count += 1
lost = [net.getName() for net in block.getNets() if net.getName() in routed and net.getWire() is None]
if lost:
    sys.exit(f"eco_swap: {len(lost)} routed nets lost their wires")
odb.write_db(db, target)
print(f"eco_swap: {count} cells swapped, {len(routed)} routed nets kept their wires")
