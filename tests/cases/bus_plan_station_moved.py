# Writes a copy of the placed top with the NE slice's pool read station moved
# beside the SW slice, which the bus plan check must reject.
import re
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
south_west = block.findInst("u_slice_sw").getBBox()
moved = 0
for inst in block.getInsts():
    if re.match(r"u_pool\.g_station\[1\]\.station_", inst.getName().replace("\\", "")):
        status = inst.getPlacementStatus()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(south_west.xMax() + 1000, south_west.yMax() - 1000)
        inst.setPlacementStatus(status)
        moved += 1
print(f"moved {moved} flops of the NE station beside u_slice_sw")
odb.write_db(database, sys.argv[2])
