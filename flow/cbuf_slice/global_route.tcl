# M6 CAPACITY
# Every feedthrough takes one M6 track across the whole slice, and over the
# bank M6 is the only layer that runs east. With the platform's 25% reserve
# on M6, global routing pushed 250 feedthroughs off their tracks, up to 44 um
# off, and they missed their 200 ps by up to 136 ps. M6 here carries long
# straight wires that the detailed router packs densely, so it gets no
# reserve.
set_global_routing_layer_adjustment M6 0.0
