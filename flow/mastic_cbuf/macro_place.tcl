set block [ord::get_db_block]
set die [$block getDieArea]
set die_xl [ord::dbu_to_microns [$die xMin]]
set die_yl [ord::dbu_to_microns [$die yMin]]
set die_xh [ord::dbu_to_microns [$die xMax]]
set die_yh [ord::dbu_to_microns [$die yMax]]

proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lsort -index 0 $found]
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "placed %-40s %-5s at %8.3f %8.3f to %8.3f %8.3f" [$inst getName] $orientation \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# SLICES
# Each slice sits in its corner, about 2 um from the die edge. The master's
# inner edge (east in R0) faces the column in every orientation, and its
# fabric edge (north in R0) faces the die's north or south edge.
set slice_margin 2.0
set slices [instances_of cbuf_slice]
if {[llength $slices] != 4} {
  error "expected four cbuf_slice instances, found [llength $slices]"
}
lassign [master_size [lindex $slices 0 1]] slice_width slice_height

# The slice's M4, M5 and M6 edge pins lie on its own tracks, which start
# 0.012 um in from its lower-left corner. A copy keeps all three layers on
# the top's tracks only when its unmirrored edges stand on a multiple of
# 0.048 um (x) and 0.192 um (y), and its mirrored edges 0.024 um above one.
# Each copy is moved inward from its corner to the next such place.
proc snap_inward {position step residue direction} {
  set up [expr {($residue - $position) % $step}]
  if {$direction > 0 || $up == 0} {
    return [expr {$position + $up}]
  }
  return [expr {$position + $up - $step}]
}

proc slice_corner {side_x side_y orientation} {
  upvar slice_margin margin slice_width width slice_height height
  upvar die_xl die_xl die_yl die_yl die_xh die_xh die_yh die_yh
  set mirror_x [expr {$orientation in {MY R180}}]
  set mirror_y [expr {$orientation in {MX R180}}]
  set width_dbu [ord::microns_to_dbu $width]
  set height_dbu [ord::microns_to_dbu $height]

  if {$side_x eq "west"} {
    set x [ord::microns_to_dbu [expr {$die_xl + $margin}]]
    set direction 1
  } else {
    set x [ord::microns_to_dbu [expr {$die_xh - $margin - $width}]]
    set direction -1
  }
  set edge [expr {$x + ($mirror_x ? $width_dbu : 0)}]
  set edge [snap_inward $edge [ord::microns_to_dbu 0.048] [ord::microns_to_dbu [expr {$mirror_x ? 0.024 : 0}]] $direction]
  set x [expr {$edge - ($mirror_x ? $width_dbu : 0)}]

  if {$side_y eq "south"} {
    set y [ord::microns_to_dbu [expr {$die_yl + $margin}]]
    set direction 1
  } else {
    set y [ord::microns_to_dbu [expr {$die_yh - $margin - $height}]]
    set direction -1
  }
  set edge [expr {$y + ($mirror_y ? $height_dbu : 0)}]
  set edge [snap_inward $edge [ord::microns_to_dbu 0.192] [ord::microns_to_dbu [expr {$mirror_y ? 0.024 : 0}]] $direction]
  set y [expr {$edge - ($mirror_y ? $height_dbu : 0)}]

  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# place_macro checks every pin against the tracks (MPL-0005). It must not
# have to move a copy, because the channels are computed from these places.
set slice_boxes {}
foreach entry $slices {
  lassign $entry name inst
  switch -glob $name {
    *_nw { set place [list west north R0] }
    *_ne { set place [list east north MY] }
    *_sw { set place [list west south MX] }
    *_se { set place [list east south R180] }
    default { error "slice $name has no corner" }
  }
  lassign $place side_x side_y orientation
  lassign [slice_corner $side_x $side_y $orientation] x y
  place_fixed $inst $x $y $orientation
  set box [$inst getBBox]
  if {[$box xMin] != [ord::microns_to_dbu $x] || [$box yMin] != [ord::microns_to_dbu $y]} {
    error "place_macro moved $name from $x $y"
  }
  dict set slice_boxes $side_x $side_y $box
}

# The specification allows channels of at most 10 um between slices.
foreach side_x {west east} {
  set channel [ord::dbu_to_microns [expr {[[dict get $slice_boxes $side_x north] yMin] - [[dict get $slice_boxes $side_x south] yMax]}]]
  puts [format "%s channel %.3f um" $side_x $channel]
  if {$channel > 10.0} {
    error "the $side_x channel is $channel um wide"
  }
}
set west_x [ord::dbu_to_microns [[dict get $slice_boxes west north] xMin]]
set east_x [ord::dbu_to_microns [[dict get $slice_boxes east north] xMin]]

# COLUMN
set column_xl [expr {$west_x + $slice_width}]
set column_xh $east_x
set column_x [expr {($column_xl + $column_xh) / 2.0}]
set middle_y [expr {($die_yl + $die_yh) / 2.0}]

# POOL BANKS
# Both banks stand in the middle with their pin edges facing a central strip,
# which holds the arbiter and the read-data registers. The west bank is mirrored
# to turn its pins east.
set strip_width 16.0
set banks [instances_of fakeram7_256x256]
if {[llength $banks] != 2} {
  error "expected two fakeram7_256x256 banks, found [llength $banks]"
}
lassign [master_size [lindex $banks 0 1]] bank_width bank_height
set bank_y [expr {$middle_y - $bank_height / 2.0}]
place_fixed [lindex $banks 0 1] [expr {$column_x - $strip_width / 2.0 - $bank_width}] $bank_y MY
place_fixed [lindex $banks 1 1] [expr {$column_x + $strip_width / 2.0}] $bank_y R0

# FREE LIST
# North of the strip, so that the allocator's link table sits between the free
# list and the arbiter that reads it in the grant cycle.
set free_list [instances_of fakeregfile_*]
if {[llength $free_list] != 1} {
  error "expected one fakeregfile at the top, found [llength $free_list]"
}
lassign [master_size [lindex $free_list 0 1]] list_width list_height
set list_y [expr {$bank_y + $bank_height + 0.5 * ($die_yh - $slice_margin - $bank_y - $bank_height - $list_height)}]
place_fixed [lindex $free_list 0 1] [expr {$column_x - $list_width / 2.0}] $list_y R0

# RING POINTERS
# South of the west pool bank, halfway between it and the south edge, with a
# 10 um channel to SW's column edge. Mirrored so that its pins face the spill
# engine's logic. At mid height against the slices it closed the mouth of the
# channel between NW and SW and the column pins around it, and global routing
# overflowed there.
set rings [instances_of fakeram7_128x64]
if {[llength $rings] != 1} {
  error "expected one fakeram7_128x64, found [llength $rings]"
}
lassign [master_size [lindex $rings 0 1]] ring_width ring_height
set ring_y [expr {0.5 * ($die_yl + $slice_margin + $bank_y - $ring_height)}]
place_fixed [lindex $rings 0 1] [expr {$column_xl + 10.0}] $ring_y MY

# CHANNEL ROWS
# Nothing in the channels between the slices connects there, and cells placed
# deep in them pulled long nets through the strips beside the pool banks,
# which overflowed global routing on M2 to M4. The rows across the channels
# are cut back to the column and 2 um of each channel's mouth, so no cell,
# tap or fill stands further in.
set block [ord::get_db_block]
set channel_yl [ord::dbu_to_microns [[dict get $slice_boxes west south] yMax]]
set channel_yh [ord::dbu_to_microns [[dict get $slice_boxes west north] yMin]]
set keep_xl [ord::microns_to_dbu [expr {$column_xl - 2.0}]]
set keep_xh [ord::microns_to_dbu [expr {$column_xh + 2.0}]]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [ord::microns_to_dbu $channel_yl] || [$box yMin] >= [ord::microns_to_dbu $channel_yh]} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set spacing [$row getSpacing]
  lassign [$row getOrigin] origin_x origin_y
  set first [expr {max(0, ($keep_xl - $origin_x + $spacing - 1) / $spacing)}]
  set last [expr {min([$row getSiteCount], ($keep_xh - $origin_x - $site_width) / $spacing + 1)}]
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [expr {$origin_x + $first * $spacing}] $origin_y $orient $direction [expr {$last - $first}] $spacing
  incr cut
}
puts [format "rows cut back to the column: %d, between %.3f and %.3f um" $cut $channel_yl $channel_yh]

# PLACEMENT BLOCKAGES
proc place_blockage {xl yl xh yh max_density} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [ord::microns_to_dbu $xl] [ord::microns_to_dbu $yl] [ord::microns_to_dbu $xh] [ord::microns_to_dbu $yh]]
  $blockage setMaxDensity $max_density
  puts [format "placement blockage %8.3f %8.3f to %8.3f %8.3f max density %s%%" $xl $yl $xh $yh $max_density]
}

# Each strip between a pool bank and the slices takes the routes of about
# 540 slice pins around the bank, so its cells are held to a lower density.
set strip_density $::env(TOP_STRIP_DENSITY)
if {$strip_density < 100} {
  set bank_xl [expr {$column_x - $strip_width / 2.0 - $bank_width}]
  set bank_xh [expr {$column_x + $strip_width / 2.0 + $bank_width}]
  set bank_yh [expr {$bank_y + $bank_height}]
  place_blockage [expr {$column_xl + 1.0}] $bank_y [expr {$bank_xl - 1.0}] $bank_yh $strip_density
  place_blockage [expr {$bank_xh + 1.0}] $bank_y [expr {$column_xh - 1.0}] $bank_yh $strip_density
}

# The allocator's corner, north of the east pool bank and east of the free
# list, can be held to a lower density (TOP_ALLOC_DENSITY, 100 leaves it
# open). The placer fills a partial blockage's share of sites and spreads
# the cells at its target density over the rest. At 70% it spread the whole
# column, and the repair at global routing started at -272.8 ps (top-r25;
# runs/layout-2.rst, section The allocator's corner), so it is open by
# default.
set alloc_density $::env(TOP_ALLOC_DENSITY)
if {$alloc_density < 100} {
  set list_xh [ord::dbu_to_microns [[[lindex $free_list 0 1] getBBox] xMax]]
  place_blockage [expr {$list_xh + 1.0}] [expr {$bank_y + $bank_height + 1.0}] \
    [expr {$column_xh - 1.0}] [expr {$die_yh - 1.0}] $alloc_density
}
