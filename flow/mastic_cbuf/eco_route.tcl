# ROUTED ECO
# Pass 1 is the repair of top-r10 (runs/top-r10.rst). With TOP_ECO_PASSES=2 a
# second pass follows on an extraction of pass 1's routes (top-r15; its first
# form is top-r14), then threshold swaps from the sign-off's timing of it. A
# database that has had pass 1 already can start at pass 2 with
# TOP_ECO_FIRST_PASS=2, one that has had both at the second pass's
# threshold swaps with TOP_ECO_FIRST_PASS=3, and one that has had the
# mending step as well at the final swaps with TOP_ECO_FIRST_PASS=4.
set first_pass [expr {[info exists ::env(TOP_ECO_FIRST_PASS)] ? $::env(TOP_ECO_FIRST_PASS) : 1}]
set passes [expr {[info exists ::env(TOP_ECO_PASSES)] ? $::env(TOP_ECO_PASSES) : 1}]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
if {$first_pass <= 1} {
# THRESHOLD SWAPS
source [file join [file dirname [info script]] eco_swaps.tcl]


# EXTRACTED PARASITICS
# The routed database is extracted by a session of its own, because detailed
# routing in a session that had run the extractor routed every net again over
# its old wires. The swaps leave every wire as it was.
set ::env(EXTRACT_ODB) $::env(RESULTS_DIR)/5_2_route.odb
set ::env(EXTRACT_SPEF) $::env(RESULTS_DIR)/5_2_route.spef
exec $::env(OPENROAD_EXE) -no_init -exit -threads 1 [file join [file dirname [info script]] extract.tcl] \
  >& $::env(LOG_DIR)/5_3_extract.log
read_spef $::env(EXTRACT_SPEF)
est::set_parasitics_src detailed_routing

proc slack_ps {side} {
  format %.1f [expr {[sta::worst_slack_cmd $side] * 1e12}]
}
puts "ECO: setup [slack_ps max] ps, hold [slack_ps min] ps before the repairs"

# The placer is set up on the routed placement, which it leaves as it is.
detailed_placement

# FOOTPRINTS BEFORE THE REPAIRS
proc cell_state {inst} {
  list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before {}
foreach net [$block getNets] {
  dict set nets_before [$net getName] [net_pins $net]
}

global_route -start_incremental

# FAR CLOCK SINKS
# A register more than 25 um from its leaf buffer moves to the nearest leaf
# of the ungated register tree, where that leaf is less than half as far.
# In top-r8b one leaf served two port registers 28 um above and below it
# through 208 um of wire around a pool bank, with 210 ps of clock slew.
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_clk_regs [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend leaves [list $net {*}[lrange [$iterm getAvgXY] 1 2]]
    }
  }
}
foreach leaf $leaves {
  lassign $leaf net driver_x driver_y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance < 25000} continue
    set nearest ""
    foreach other $leaves {
      lassign $other other_net other_x other_y
      set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$nearest eq "" || $other_distance < $nearest} {
        set nearest $other_distance
        set chosen $other_net
      }
    }
    if {$chosen ne $net && $nearest < $distance / 2} {
      puts "ECO: [[$iterm getInst] getName] moves from [$net getName] to [$chosen getName],\
        [expr {$distance / 1000.0}] um to [expr {$nearest / 1000.0}] um"
      $iterm disconnect
      $iterm connect $chosen
    }
  }
}

# LATE PORT REGISTERS
# Port registers must be clocked within 58.8 ps of their mean. Where one that
# is more than 45 ps late hangs below a clock gate, the gate and the buffers
# below it move to SL. In top-r8b the credit data registers were 73 ps late,
# 78 um from their gate.
set port_registers {}
set interface_inputs [get_ports -quiet -filter "direction == input" {fab* mem_* crd_* axil_*}]
foreach pin [get_fanout -from $interface_inputs -flat -endpoints_only] {
  dict set port_registers [$pin instance] 1
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
  if {![$pin is_top_level_port]} {
    dict set port_registers [$pin instance] 1
  }
}
set arrivals {}
foreach inst [dict keys $port_registers] {
  set cell [$inst liberty_cell]
  if {$cell in {NULL {}} || ![string match SDF* [get_name $cell]]} continue
  set clock_pin [$inst find_pin CLK]
  if {$clock_pin in {NULL {}}} continue
  if {"clk" ni [lmap clock [get_property $clock_pin clocks] {get_name $clock}]} continue
  set time [get_property $clock_pin arrival_max_rise]
  if {![string is double -strict $time]} continue
  lappend arrivals [list $clock_pin $time]
}
set total 0
foreach arrival $arrivals {
  set total [expr {$total + [lindex $arrival 1]}]
}
set mean [expr {$total / [llength $arrivals]}]
puts "ECO: [llength $arrivals] port registers on clk, mean clock arrival [format %.1f $mean] ps"

set fast_gates {}
foreach arrival $arrivals {
  lassign $arrival clock_pin time
  if {$time - $mean < 45} continue
  set iterm [sta::sta_to_db_pin $clock_pin]
  while {[$iterm getNet] ne "NULL"} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      dict set fast_gates [$driver getInst] 1
      break
    }
    if {![string match BUF* [$master getName]]} break
    set iterm [[$driver getInst] findITerm A]
  }
  puts "ECO: [get_full_name $clock_pin] [format %.1f [expr {$time - $mean}]] ps after the mean"
}
proc gated_tree {iterm} {
  set cells {}
  if {[$iterm getNet] eq "NULL"} {
    return $cells
  }
  foreach sink [[$iterm getNet] getITerms] {
    set inst [$sink getInst]
    if {[$sink isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    lappend cells $inst {*}[gated_tree [$inst findITerm Y]]
  }
  return $cells
}
# In top-r9 SL alone gained 7 of the 15 ps that the credit data registers
# needed. The gate's single ICGx1 also drives 44 fF of wire to the two
# buffers below it, whose input slew then costs the far buffer 100 ps. A
# trial on top-r8b's extracted routes put the late registers 31 ps earlier
# with the gate at ICGx2 and the buffer below it at BUFx12f, all SL.
set stronger {ICGx1_ASAP7_75t_ ICGx2_ASAP7_75t_ BUFx8_ASAP7_75t_ BUFx12f_ASAP7_75t_}
foreach gate [dict keys $fast_gates] {
  foreach inst [list $gate {*}[gated_tree [$gate findITerm GCLK]]] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
      if {[dict exists $stronger $stem]} {
        set stem [dict get $stronger $stem]
      }
      $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
      puts "ECO: [$inst getName] $master to ${stem}SL"
    }
  }
}

# SLEW
# A driver is sized up twice at most. Loads still over the limit then get a
# buffer of their own, placed among them.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      }
      if {$pin eq ""} {
        error "ECO: no pin $name"
      }
      lappend pins $pin
    }
  }
  return $pins
}

proc drive_strength {name stem vt} {
  if {![regexp "^[string map {. \\.} $stem](\[0-9\]+)(p\[0-9\]+)?f?_ASAP7_75t_$vt\$" $name -> whole fraction]} {
    return ""
  }
  expr {$whole + ($fraction eq "" ? 0 : "0.[string range $fraction 1 end]")}
}

proc next_size {master} {
  if {![regexp {^(.*x)[0-9]+(p[0-9]+)?f?_ASAP7_75t_(SL|L|R)$} $master -> stem fraction vt]} {
    return ""
  }
  set drive [drive_strength $master $stem $vt]
  set best ""
  foreach cell [get_lib_cells */${stem}*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    set size [drive_strength $name $stem $vt]
    if {!$barred && $size ne "" && $size > $drive && ($best eq "" || $size < [lindex $best 1])} {
      set best [list $name $size]
    }
  }
  lindex $best 0
}

set slew_buffers 0
set slew_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
foreach round {1 2 3 4} {
  set violators [slew_violators]
  puts "ECO: slew round $round, [llength $violators] pins over"
  if {![llength $violators]} break
  set sized {}
  set far {}
  foreach pin $violators {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver] && [llength [get_ports -quiet -of_objects $net]]} {
      puts "ECO: [get_full_name $net] is driven by a port and is left as it is"
      continue
    }
    if {[llength $driver] != 1} {
      error "ECO: [get_full_name $net] has no single driver"
    }
    if {$round > 2} {
      # The driver's own pin stays on its net, which the buffer's input joins.
      if {[[sta::sta_to_db_pin $pin] getIoType] ne "OUTPUT"} {
        dict lappend far $net $pin
      }
      continue
    }
    set inst [$driver instance]
    if {[dict exists $sized $inst]} continue
    dict set sized $inst 1
    set master [get_name [$inst liberty_cell]]
    set larger [next_size $master]
    if {$larger ne ""} {
      replace_cell $inst [lindex [get_lib_cells */$larger] 0]
      puts "ECO: [get_full_name $inst] $master to $larger"
    }
  }
  dict for {net pins} $far {
    set x 0
    set y 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x / [llength $pins]}]
      set y [expr {$y + $pin_y / [llength $pins]}]
    }
    incr slew_buffers
    set name eco_slew_$slew_buffers
    set buffer [odb::dbInst_create $block $slew_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect [sta::sta_to_db_net $net]
    [$buffer findITerm Y] connect $output
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    puts "ECO: $name drives [llength $pins] loads of [get_full_name $net]"
  }
}

# SETUP AND HOLD
# Setup is mended by sizing alone, since buffering needs global routes that
# the routed nets no longer have.
repair_timing -setup -setup_margin 8 -repair_tns 100 -sequence "vt_swap,sizeup,swap" -verbose
repair_timing -hold -hold_margin 4 -verbose

# In top-r9 legalisation moved untouched neighbours of the new cells, whose
# pins then had no access point (DRT-1231) and whose old wires crossed the
# new ones. Cells that the repairs left alone are locked while new and
# resized cells are legalised.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO: [llength $locked] cells locked for legalisation"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTING
# Every net of a moved, resized or new cell, and every net whose pins
# changed, loses its wires and is routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} continue
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set cleared 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "ECO: [dict size $touched] nets touched, $cleared of them had wires"

global_route -end_incremental -allow_congestion -verbose
write_db $::env(RESULTS_DIR)/5_3_eco_placed.odb

# The router can stop on a pin that has lost its access point to a new
# neighbour (DRT-1231). That cell's nets then lose their wires as well, and
# routing starts again.
set tried {}
foreach attempt {1 2 3 4} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]} break
  # The router's message names the pin in the stage log only, which the flow
  # writes under a temporary name until the stage ends.
  set found ""
  set log_path $::env(LOG_DIR)/5_3_fillcell.tmp.log
  if {[file exists $log_path]} {
    set log [open $log_path]
    foreach line [split [read $log] \n] {
      if {[regexp {DRT-1231\] Pin (\S+)/[^/ ]+ does not have access point} $line -> pin_cell]} {
        set found $pin_cell
      }
    }
    close $log
  }
  if {$attempt == 4 || $found eq "" || $found eq [lindex $tried end]} {
    error $message
  }
  lappend tried $found
  set name $found
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    error "ECO: no cell $name after $message"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "ECO: [$net getName] of $name loses its wires"
    }
  }
}
if {![design_is_routed]} {
  error "ECO: nets left unrouted"
}
}

if {$passes >= 2} {
  if {$first_pass <= 2} {
    source [file join [file dirname [info script]] eco_pass2.tcl]
  }
  # Threshold swaps from the sign-off's timing of the second pass's routes
  # (generated by scripts/eco/vt_swaps.tcl). They keep every wire. A routed
  # database that has had both passes can start here with
  # TOP_ECO_FIRST_PASS=3.
  if {$first_pass <= 3} {
    source [file join [file dirname [info script]] eco_swaps_2.tcl]
    # TOP_ECO_MEND=1 adds the mending step after the swaps.
    if {[info exists ::env(TOP_ECO_MEND)] && $::env(TOP_ECO_MEND)} {
      source [file join [file dirname [info script]] eco_mend.tcl]
    }
  }
  # TOP_ECO_FINAL=1 adds threshold swaps chosen from the sign-off's timing of
  # the mended routes (generated by scripts/eco/vt_swaps.tcl), which keep
  # every wire. A mended database can start here with TOP_ECO_FIRST_PASS=4.
  if {[info exists ::env(TOP_ECO_FINAL)] && $::env(TOP_ECO_FINAL)} {
    source [file join [file dirname [info script]] eco_swaps_3.tcl]
  }
}
