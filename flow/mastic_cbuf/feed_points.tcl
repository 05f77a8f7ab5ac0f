# FEED POINTS
# Each rail is fed on its M9 straps at pads 40 um apart in both directions,
# the two rails offset by half a pitch. A pad is 16 um wide, so its feed is
# five points spread along the strap under it.
set pitch 40.0
set pad 16.0
set die_yh [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]
set pads [dict create]
set feed_points [dict create]
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      lappend straps [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
    }
  }
  set straps [lsort -real -unique $straps]
  if {![llength $straps]} {
    error "$net has no M9 straps"
  }
  set first_x [lindex $straps 0]
  set start_y [expr {$net eq "VDD" ? $pitch / 4.0 : 3.0 * $pitch / 4.0}]
  foreach x $straps {
    if {abs(fmod($x - $first_x + 0.5, $pitch) - 0.5) > 1.0} continue
    for {set y $start_y} {$y < $die_yh} {set y [expr {$y + $pitch}]} {
      dict lappend pads $net [list $x $y]
      for {set k -2} {$k <= 2} {incr k} {
        set point_y [expr {$y + $k * $pad / 4.0}]
        if {$point_y < 0 || $point_y > $die_yh} continue
        dict lappend feed_points $net [list $x $point_y]
      }
    }
  }
}
