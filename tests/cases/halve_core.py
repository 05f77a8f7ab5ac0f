# Writes a copy of the slice whose core ends halfway up, so that the
# utilization check must reject it.
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
core = block.getCoreArea()
block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMin() + core.dy() // 2))
print(f"core {core.dy() / block.getDbUnitsPerMicron():.2f} um high, now half of it")
odb.write_db(database, sys.argv[2])
