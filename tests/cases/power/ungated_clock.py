import os
import re
import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# Every fifth flop takes clk_core straight from the port, past its gates.
clock = block.findBTerm("clk_core").getNet()
flops = sorted((inst for inst in block.getInsts() if re.match(r"sg13g2_s?df", inst.getMaster().getName())),
               key=lambda inst: inst.getName())
moved = 0
for inst in flops[::5]:
    pin = inst.findITerm("CLK")
    pin.disconnect()
    pin.connect(clock)
    moved += 1

odb.write_db(db, target)
print(f"moved {moved} of {len(flops)} flops to clk_core")
sys.stdout.flush()
os._exit(0)
