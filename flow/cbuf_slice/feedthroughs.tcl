# FEEDTHROUGH REPEATERS
# Every feedthrough gets one repeater at its pins' height, a few um inside its
# input pin, so that the port's driver sees a short stub and the repeater
# drives the whole run on one M6 track. West inputs stand clear of the bank's
# outer macro column. Global placement removes the buffers from synthesis, and
# the new repeaters are marked dont-touch so that repair keeps this plan.
set block [ord::get_db_block]
set repeater [[ord::get_db] findMaster $::env(FEEDTHROUGH_REPEATER)]
set die_width [[$block getDieArea] xMax]
set west_clear 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [ord::microns_to_dbu 1.0] && [$box xMax] > $west_clear} {
    set west_clear [$box xMax]
  }
}
set west_x [expr {$west_clear + [ord::microns_to_dbu 1.0]}]
set east_x [expr {$die_width - [ord::microns_to_dbu 2.0] - [$repeater getWidth]}]
set column_pitch [ord::microns_to_dbu 0.648]
set repeaters {}
set count 0
foreach input [$block getBTerms] {
  if {![regexp {^ft_(edge|col)_i\[(\d+)\]$} [$input getName] -> group bit]} continue
  set output [$block findBTerm "ft_${group}_o\[$bit\]"]
  set source [$input getNet]

  # Remove whatever synthesis or repair left between the two pins.
  set sink [$output getNet]
  while {$sink ne $source} {
    set driver ""
    foreach iterm [$sink getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "[$output getName] is not a plain feedthrough of [$input getName]"
    }
    set upstream [[$driver findITerm A] getNet]
    $output disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $sink
    $output connect $upstream
    set sink $upstream
  }

  $output disconnect
  set net [odb::dbNet_create $block "ft_${group}_repeated_$bit"]
  $output connect $net
  set inst [odb::dbInst_create $block $repeater "ft_${group}_repeater_$bit"]
  [$inst findITerm A] connect $source
  [$inst findITerm Y] connect $net

  set pin_box [[lindex [$input getBPins] 0] getBBox]
  set y [$pin_box yMin]
  if {[$pin_box xMin] < $die_width / 2} {
    set x [expr {$west_x + ($count % 2) * $column_pitch}]
  } else {
    set x [expr {$east_x - ($count % 2) * $column_pitch}]
  }
  $inst setLocation $x [expr {$y - [$repeater getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend repeaters [list $inst $source $net]
  incr count
}

# Supply pins first, since global_connect skips dont-touch instances.
global_connect
foreach entry $repeaters {
  foreach object $entry { $object setDoNotTouch 1 }
}
puts "feedthrough repeaters: $count"
