# LAYER CAPACITY
# The column between the slices is 83% full, and its densest strips, beside
# the slices' column edges and in the channel between the west slices, left
# 3,507 gcells over capacity with the platform's 25% reserve, though only 42%
# of all tracks were used. The reserve is cut so that global routing can
# spread those strips, and detailed routing takes the rest.
set_global_routing_layer_adjustment M2-M3 0.12
set_global_routing_layer_adjustment M4-M7 0.08
