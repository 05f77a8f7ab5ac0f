# FEEDTHROUGH REPEATERS
# Every feedthrough gets one repeater at its pins' height, just inside the
# inner half, so that its wire stays on one M6 track and no repeater stands
# over the bank. Global placement removes the buffers from synthesis, and the
# new repeaters are marked dont-touch so that repair keeps this plan.
set block [ord::get_db_block]
set repeater [[ord::get_db] findMaster $::env(FEEDTHROUGH_REPEATER)]
set inner_half [ord::microns_to_dbu [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] / 2.0}]]
set column_pitch [ord::microns_to_dbu 0.648]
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

  set y [[[lindex [$input getBPins] 0] getBBox] yMin]
  set x [expr {$inner_half + ($count % 2) * $column_pitch}]
  $inst setLocation $x [expr {$y - [$repeater getHeight] / 2}]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  $source setDoNotTouch 1
  $net setDoNotTouch 1
  incr count
}
global_connect
puts "feedthrough repeaters: $count"
