# Writes copies of the routed slice and top with one wire each on a layer that
# the plan does not give it, which the bus plan check must reject:
# bus_plan_low_layer.py SLICE COPY TOP COPY
import sys

import odb


def reroute(block, net, layer_name, start, end):
    """Replaces the net's wiring by one straight segment."""
    layer = block.getDataBase().getTech().findLayer(layer_name)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(*start)
    encoder.addPoint(*end)
    encoder.end()


# SLICE: one feedthrough on M4 from pin to pin
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
for pin_name in ("ft_edge_i[0]", "ft_edge_o[0]"):
    bterm = block.findBTerm(pin_name)
    pin = bterm.getBBox()
    repeater = next(iterm for iterm in bterm.getNet().getITerms() if iterm.getInst().getMaster().getName().startswith("BUF"))
    target = repeater.getBBox()
    height = (pin.yMin() + pin.yMax()) // 2
    reroute(block, bterm.getNet(), "M4", ((target.xMin() + target.xMax()) // 2, height),
            ((pin.xMin() + pin.xMax()) // 2, height))
    print(f"{bterm.getNet().getName()} rerouted on M4")
odb.write_db(database, sys.argv[2])

# TOP: a wire on M5 straight across the NE slice
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[3])
block = database.getChip().getBlock()
outline = block.findInst("u_slice_ne").getBBox()
net = block.findBTerm("crd_valid").getNet()
middle = (outline.xMin() + outline.xMax()) // 2
reroute(block, net, "M5", (middle, outline.yMin() + 2000), (middle, outline.yMax() - 2000))
print(f"{net.getName()} rerouted on M5 across u_slice_ne")
odb.write_db(database, sys.argv[4])
