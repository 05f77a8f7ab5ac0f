# LAYER CAPACITY
# The column between the slices is 83% full, and its densest strips, beside
# the slices' column edges and in the channel between the west slices, left
# 3,507 gcells over capacity with the platform's 25% reserve, though only 42%
# of all tracks were used. The reserve is cut so that global routing can
# spread those strips, and detailed routing takes the rest.
set_global_routing_layer_adjustment M2-M3 0.12
set_global_routing_layer_adjustment M4-M7 0.08

# THE ALLOCATOR'S CORNER
# The column north of the east pool bank and east of the free list holds the
# allocator's link table with the slices' link multiplexers, whose nets run
# across the corner. With the reserves above, global routing found room
# there, but detailed routing stalled in the corner (top-r24: 11,320
# violations after seven iterations, all but 32 of them there). With 40% of
# M2-M3 and 30% of M4-M7 held back over the whole die, global routing of the
# same placement overflows 316 gcells, 237 of them in this corner. With
# TOP_ALLOC_RESERVE=1 the corner alone gets those reserves on M2 to M5, where
# the router's violations were, so that its global routes spread out of it
# before detailed routing (runs/layout-2.rst, section The allocator's corner).
# On M7 two gcells under the supply straps wrapped to the largest capacity
# even inside the inset below. The stage itself runs without them, since the
# incremental routing after its repair did not end with them (top-r31), and
# alloc_reroute.tcl routes the stage's result again with them (top-r32).
if {[info exists ::env(TOP_ALLOC_RESERVE)] && $::env(TOP_ALLOC_RESERVE)} {
  set block [ord::get_db_block]
  set corner {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {[string match fakeregfile_* $master]} {
      dict set corner xl [ord::dbu_to_microns [$box xMax]]
    } elseif {$master eq "fakeram7_256x256"} {
      set yh [ord::dbu_to_microns [$box yMax]]
      if {![dict exists $corner yl] || $yh > [dict get $corner yl]} {
        dict set corner yl $yh
      }
    } elseif {$master eq "cbuf_slice" && [string match *_ne [$inst getName]]} {
      dict set corner xh [ord::dbu_to_microns [$box xMin]]
    }
  }
  if {[dict size $corner] != 3} {
    error "the allocator's corner needs the free list, the pool banks and the NE slice"
  }
  dict set corner yh [ord::dbu_to_microns [[$block getDieArea] yMax]]
  # The region stops 1.5 um short of the macros and the die edge: a gcell
  # that the adjustment reaches with no capacity left wraps around to the
  # largest capacity (GRT-0113 and GRT-0114).
  set inset 1.5
  set region [list [expr {[dict get $corner xl] + $inset}] [expr {[dict get $corner yl] + $inset}] \
    [expr {[dict get $corner xh] - $inset}] [expr {[dict get $corner yh] - $inset}]]
  foreach {layers adjustment} {{M2 M3} 0.40 {M4 M5} 0.30} {
    foreach layer $layers {
      set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
    }
  }
  puts "allocator's corner $region: M2-M3 reserve 40%, M4-M5 30%"
}
