import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
scale = block.getDbUnitsPerMicron()
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("RM_IHPSG13_1P_512x64"):
        x, y = inst.getLocation()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x, y - 40 * scale)
        inst.setPlacementStatus("FIRM")
odb.write_db(db, sys.argv[2])
