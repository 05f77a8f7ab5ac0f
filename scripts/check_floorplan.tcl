# ITEMS
# One line each, PASS or FAIL, and a non-zero exit on any failure.
set failures 0
proc item {name passed detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

if {![file exists $::env(CHECK_ODB)]} {
  item database 0 "$::env(CHECK_ODB) is missing"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set stage $::env(CHECK_STAGE)
set config [read [open $::env(CHECK_CONFIG)]]
proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# LIMITS
# Utilization is planned at 54% on the routed slice. Scan, the tree, hold
# buffers and repair add 8 to 24% of cell area after placement, so the placed
# slice is held to 50%.
set utilization_limit [dict get {place 50.0 route 54.0} $stage]
set halo 1.0
set slvt_limit 32.0
set chain_count 4
set top_layer M6

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} continue
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {![$master isBlock] && ![string match TAPCELL* $name]} {
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
}
set utilization [expr {100.0 * $used / $core_area}]
item utilization [expr {$utilization <= $utilization_limit}] \
  [format "%.1f%% of %.0f um2 (limit %.0f%% at %s)" $utilization $core_area $utilization_limit $stage]
set slvt_share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
item slvt [expr {$slvt_share <= $slvt_limit}] [format "%.1f%% of %d cells (limit %.0f%%)" $slvt_share $cells $slvt_limit]

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
item macro-count [expr {[llength $macros] == 8}] "[llength $macros] register files"

set die [$block getDieArea]
set half [expr {([$die xMin] + [$die xMax]) / 2}]
set outer 1
foreach inst $macros {
  if {[[$inst getBBox] xMax] > $half || [$inst getPlacementStatus] ni {FIXED FIRM LOCKED}} {
    set outer 0
  }
}
item macro-side $outer "all register files fixed in the outer (west) half"

# Rows of the bank, west to east: MY, R0, MY, MY. The first two face across
# the west channel with lane 1's back against lane 2, lane 2 faces the east
# channel and lane 3 faces the logic.
set rows {}
foreach inst $macros {
  dict lappend rows [[$inst getBBox] yMin] $inst
}
set facing 1
set detail ""
dict for {y members} $rows {
  set members [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $members]
  set orientations {}
  foreach inst $members {
    lappend orientations [$inst getOrient]
  }
  if {$orientations ne {MY R0 MY MY}} {
    set facing 0
    append detail " row at [microns $y] um is $orientations;"
    continue
  }
  foreach {left right} {0 1 2 3} {
    set channel [microns [expr {[[[lindex $members $right] getBBox] xMin] - [[[lindex $members $left] getBBox] xMax]}]]
    if {$channel < 8.0} {
      set facing 0
      append detail " channel of [format %.2f $channel] um at [microns $y] um;"
    }
  }
  set back [microns [expr {[[[lindex $members 2] getBBox] xMin] - [[[lindex $members 1] getBBox] xMax]}]]
  if {$back > 0.5} {
    set facing 0
    append detail " backs [format %.2f $back] um apart at [microns $y] um;"
  }
}
item macro-orientation $facing [expr {$facing ? "[dict size $rows] rows of MY R0 MY MY" : [string trim $detail]}]

# Keep-outs: no row and no standard cell within the halo of a macro.
set halo_dbu [ord::microns_to_dbu $halo]
set intrusions 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_dbu + 1}]
  set y0 [expr {[$box yMin] - $halo_dbu + 1}]
  set x1 [expr {[$box xMax] + $halo_dbu - 1}]
  set y1 [expr {[$box yMax] + $halo_dbu - 1}]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0} {
      incr intrusions
    }
  }
}
item macro-keepout [expr {$intrusions == 0}] "$intrusions rows within [format %.2f $halo] um of a register file"

# PINS
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] == [$die yMax]} {return north}
  if {[$box yMin] == [$die yMin]} {return south}
  if {[$box xMin] == [$die xMin]} {return west}
  if {[$box xMax] == [$die xMax]} {return east}
  return inside
}
set misplaced {}
set ft_heights {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set side [pin_side $bterm]
  switch -regexp -- $name {
    {^fab_} {set want north}
    {^ft_(edge_o|col_i)\[(\d+)\]} {set want west}
    {^ft_(edge_i|col_o)\[(\d+)\]} {set want east}
    default {set want east}
  }
  if {$side ne $want} {
    lappend misplaced "$name on $side"
  }
  if {[string match ft_* $name]} {
    if {$layer ne "M6"} {
      lappend misplaced "$name on $layer at [microns [[$pin getBBox] yMin]] um"
    }
    regexp {^ft_(edge|col)_[io]\[(\d+)\]} $name -> group bit
    dict lappend ft_heights $group.$bit [[$pin getBBox] yMin]
  }
}
item pin-sides [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? [lrange $misplaced 0 5] : "fab on north, feedthrough outputs and column inputs on west, the rest on east"}]
set crooked 0
dict for {key heights} $ft_heights {
  if {[llength $heights] != 2 || [lindex $heights 0] != [lindex $heights 1]} {
    incr crooked
  }
}
item feedthrough-pins [expr {$crooked == 0 && [dict size $ft_heights] > 0}] \
  "[dict size $ft_heights] feedthroughs on M6, $crooked with pins at different heights"

# SCAN CHAINS
# A test enable counts as joined when buffers alone lie between it and the
# scan_en port.
set scan_enable [$block findNet scan_en]
proc buffered_from {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}
set flops {}
set loose {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set flops [$inst getName] 0
    if {[buffered_from [[$inst findITerm SE] getNet]] ne $scan_enable} {
      lappend loose "[$inst getName]/SE"
    }
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    lappend loose "[$inst getName] ($master)"
  } elseif {[string match ICG* $master] && [buffered_from [[$inst findITerm SE] getNet]] ne $scan_enable} {
    lappend loose "[$inst getName]/SE"
  }
}
item scan-enable [expr {[llength $loose] == 0}] \
  [expr {[llength $loose] ? [lrange $loose 0 5] : "[dict size $flops] scan flops and every clock gate on scan_en"}]

# Follow each chain from scan_in[i] through SI and QN, past buffers and
# inverters, to scan_out[i].
proc next_stages {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      lappend found [list buffer $inst]
    }
  }
  return $found
}
set chain_report {}
set chained 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port_in [$block findBTerm "scan_in\[$chain\]"]
  set port_out [$block findBTerm "scan_out\[$chain\]"]
  if {$port_in eq "NULL" || $port_out eq "NULL"} {
    item scan-chain-$chain 0 "no scan_in\[$chain\] or scan_out\[$chain\] port"
    continue
  }
  set net [$port_in getNet]
  set length 0
  set ok 1
  set note ""
  set clocks {}
  for {set step 0} {$step < 100000} {incr step} {
    if {[lsearch -exact [$net getBTerms] $port_out] >= 0} break
    set stages [next_stages $net]
    set flop_stages [lsearch -all -inline -index 0 $stages flop]
    if {[llength $flop_stages] > 1 || [llength $stages] == 0} {
      set ok 0
      set note "[llength $stages] scan loads on [$net getName]"
      break
    }
    set stage_entry [expr {[llength $flop_stages] ? [lindex $flop_stages 0] : [lindex $stages 0]}]
    lassign $stage_entry kind inst
    if {$kind eq "flop"} {
      set name [$inst getName]
      if {![dict exists $flops $name] || [dict get $flops $name]} {
        set ok 0
        set note "$name reached twice"
        break
      }
      dict set flops $name 1
      incr length
      dict set clocks [[[$inst findITerm CLK] getNet] getName] 1
      set net [[$inst findITerm QN] getNet]
    } else {
      set net [[$inst findITerm Y] getNet]
    }
    if {$net eq "NULL"} {
      set ok 0
      set note "chain breaks at [$inst getName]"
      break
    }
  }
  incr chained $length
  item scan-chain-$chain [expr {$ok && $length > 0}] \
    [expr {$ok ? "scan_in\[$chain\] to scan_out\[$chain\] through $length flops" : $note}]
}
set missing [expr {[dict size $flops] - $chained}]
item scan-coverage [expr {$missing == 0}] "$chained of [dict size $flops] scan flops on a chain, each once"

# ROUTING LAYERS
set layer_setting ""
regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> layer_setting
item routing-layer [expr {$layer_setting eq $top_layer}] "MAX_ROUTING_LAYER is '$layer_setting' (plan $top_layer)"
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      if {$level > $top_level || ($supply && $level != $top_level)} {
        lappend high "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
item pin-layers [expr {[llength $high] == 0}] \
  [expr {[llength $high] ? [lrange $high 0 5] : "signal pins up to $top_layer, supply pins on $top_layer"}]

puts [expr {$failures ? "floorplan check: $failures failed" : "floorplan check: all passed"}]
exit [expr {$failures ? 1 : 0}]
