# LOCAL BANK
# The eight register files form four lanes of 64 bits, and the two macros of
# a lane (word rows 0 and 1) share their write data nets. Each lane is a
# column, so that its pins face one channel over both rows. Lanes 0 and 1
# face each other across the west channel (MY beside R0), lane 2 faces the
# east channel, and lane 3 faces the logic. The bank is flush with the outer
# (west) and south edges, leaving the strip above it to ingress and egress.
# Lane 3 turned east because over a macro only M6 runs east, and its nets
# crossing its own column overflowed global routing there.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
if {[llength $macros] != 8} {
  error "expected 8 bank macros, found [llength $macros]"
}

# LANES BY SHARED WRITE DATA
set lanes {}
foreach inst $macros {
  set net [[$inst findITerm {wdata_in[0]}] getNet]
  dict lappend lanes [$net getName] $inst
}
if {[dict size $lanes] != 4} {
  error "expected 4 lanes of two macros, found [dict size $lanes]"
}

# COLUMNS
# A 10.8 um channel holds the pin escapes of four macros (see the floorplan
# notes). Back-to-back macros abut on the placement grid.
set core [$block getCoreArea]
set west [ord::dbu_to_microns [$core xMin]]
set macro_width 8.424
set channel 10.8
set columns [list \
  [list $west MY] \
  [list [expr {$west + $macro_width + $channel}] R0] \
  [list [expr {$west + 2 * $macro_width + $channel}] MY] \
  [list [expr {$west + 3 * $macro_width + 2 * $channel}] MY]]

# ROWS
# Both rows start on a multiple of the M4 pitch, so that every pin lies on an
# M4 track, and BANK_ROW_PITCH apart, a multiple of 2.16 um so that it is a
# multiple of the row height too. The space between the rows is a routing
# channel: the read data leave the bank eastward, and over a macro only M6
# runs east, shared with the feedthroughs.
set south [expr {ceil([ord::dbu_to_microns [$core yMin]] / 0.048) * 0.048}]
set rows [list $south [expr {$south + $::env(BANK_ROW_PITCH)}]]

set lane 0
foreach {net members} $lanes {
  lassign [lindex $columns $lane] x orientation
  set members [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members]
  if {[llength $members] != 2} {
    error "lane $lane has [llength $members] macros"
  }
  foreach inst $members y $rows {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    puts [format "lane %d: %s at %.3f %.3f %s" $lane [$inst getName] $x $y $orientation]
  }
  incr lane
}

# CHANNELS
# Global placement would fill the pin channels with unrelated logic, which
# then blocks the escapes at their mouths. A soft blockage keeps it out, and
# still lets repair put buffers there, such as the hold buffers on the
# macro inputs.
set west_edges {}
set east_edges {}
set bank_bottom {}
set bank_top {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend west_edges [ord::dbu_to_microns [$box xMin]]
  lappend east_edges [ord::dbu_to_microns [$box xMax]]
  lappend bank_bottom [ord::dbu_to_microns [$box yMin]]
  lappend bank_top [ord::dbu_to_microns [$box yMax]]
}
set west_edges [lsort -real -unique $west_edges]
set east_edges [lsort -real -unique $east_edges]
set bottom [tcl::mathfunc::min {*}$bank_bottom]
set top [tcl::mathfunc::max {*}$bank_top]
foreach {left right} {0 1 2 3} {
  set region [list [lindex $east_edges $left] $bottom [lindex $west_edges $right] $top]
  create_blockage -region $region -soft
  puts "soft blockage over the channel at $region"
}

# The routing channel between the rows is kept free the same way.
set lower_top [tcl::mathfunc::min {*}$bank_top]
set upper_bottom [tcl::mathfunc::max {*}$bank_bottom]
set region [list [lindex $west_edges 0] $lower_top [lindex $east_edges end] $upper_bottom]
create_blockage -region $region -soft
puts "soft blockage between the rows at $region"
