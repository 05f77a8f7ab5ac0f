# SECOND PASS OF THE ROUTED ECO
# Sourced by eco_route.tcl with TOP_ECO_PASSES=2, on the routes of the first
# pass (top-r10: setup -24.4 ps, hold -8.9 ps at FF, port skew 64.5 ps, three
# clock pins at 73.6 ps and one hold buffer at 558 ps of slew, all at
# sign-off). Its repairs, in order: drivers of slow clock pins and the late
# credit data registers' clock to SL, setup by sizing, hold, and slew
# (barred drivers first become their unbarred twins).

set block [ord::get_db_block]

proc eco2_slack_ps {side} {
  format %.1f [expr {[sta::worst_slack_cmd $side] * 1e12}]
}
# A threshold swap keeps the cell's footprint and pins, and so its wires: a
# cell's state names its master without the threshold.
proc eco2_cell_state {inst} {
  regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] {} footprint
  list {*}[$inst getLocation] [$inst getOrient] $footprint
}
proc eco2_net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
proc eco2_barred {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The unbarred cell of the same function and threshold as a barred one: a
# hold buffer (HB*) gives BUFx2, and an xp cell its x1 twin.
proc eco2_unbarred {master} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> stem vt]} {
    return ""
  }
  if {[string match HB* $stem]} {
    set other BUFx2_ASAP7_75t_$vt
  } else {
    regsub {x1?p[0-9]+$} $stem x1 stem
    set other ${stem}_ASAP7_75t_$vt
  }
  if {[[ord::get_db] findMaster $other] eq "NULL" || [eco2_barred $other]} {
    return ""
  }
  return $other
}

# EXTRACTION OF THE FIRST PASS
# As in the first pass, in a session of its own.
if {$first_pass <= 1} {
  set ::env(EXTRACT_ODB) $::env(RESULTS_DIR)/5_3_eco_pass1.odb
  write_db $::env(EXTRACT_ODB)
} else {
  set ::env(EXTRACT_ODB) $::env(RESULTS_DIR)/5_2_route.odb
}
set ::env(EXTRACT_SPEF) $::env(RESULTS_DIR)/5_3_eco_pass1.spef
exec $::env(OPENROAD_EXE) -no_init -exit -threads 1 [file join [file dirname [info script]] extract.tcl] \
  >& $::env(LOG_DIR)/5_3_extract_2.log
read_spef $::env(EXTRACT_SPEF)
est::set_parasitics_src detailed_routing
puts "ECO 2: setup [eco2_slack_ps max] ps, hold [eco2_slack_ps min] ps on the first pass's routes"

# The fill stage does not load the flow's barred cells. In top-r10 hold
# repair chose HB4xp67 and drove a load 36 um away across a pool bank, at
# 558 ps slew.
set_dont_use $::env(DONT_USE_CELLS)

# SIGN-OFF CONSTRAINTS FOR HOLD
# The flow's repair constraints (REPAIR_SDC) add 24 ps of hold uncertainty
# from clk_axil to clk and bring the memory read inputs 20 ps early, for the
# difference between estimated and routed clock trees. On extracted routes
# they are dropped: in top-r10 the first pass stopped its hold repair on
# those paths (RSZ-0064) after one buffer, with slice outputs still short.
source [file join [file dirname [info script]] hold_constraints.tcl]
puts "ECO 2: setup [eco2_slack_ps max] ps, hold [eco2_slack_ps min] ps under the sign-off's hold constraints"
report_checks -path_delay min -group_path_count 6 -format end
report_checks -path_delay max -group_path_count 6 -format end

# Footprints before this pass's repairs
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [eco2_cell_state $inst]
}
set nets_before {}
foreach net [$block getNets] {
  dict set nets_before [$net getName] [eco2_net_pins $net]
}

global_route -start_incremental

# CLOCK PIN SLEW
# A register's clock pin may have 60 ps of slew at the typical corner. In
# top-r10 three had up to 73.6 ps there: a spill read data register on the
# branch net above eight leaf buffers, and pool allocator registers. The
# driver of a register clock pin over 62 ps in this timing (slow corner)
# goes to SL at its size.
set slow_drivers {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= 62} continue
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  puts "ECO 2: [get_full_name $pin] [format %.1f $slew] ps clock slew, driven by [[$driver getInst] getName]"
  dict set slow_drivers [$driver getInst] 1
}
proc eco2_to_sl {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
    $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
    puts "ECO 2: [$inst getName] $master to ${stem}SL"
  }
}
foreach inst [dict keys $slow_drivers] {
  eco2_to_sl $inst
}

# LATE PORT REGISTERS
# Port registers must be clocked within 58.8 ps of their mean. In top-r10 the
# eight credit data registers were 64.5 ps late at sign-off. The first pass
# moved their gate to ICGx2 SL but left the BUFx8 below it, which was SL
# already; a trial on top-r8b's extracted routes put the registers 31 ps
# earlier with that buffer at BUFx12f as well, but a larger buffer has
# another footprint and its nets are routed again (see below). Every buffer
# below the gate of a register more than 45 ps late here, and the leaf
# buffer that clocks the gate, go to SL at their size.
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
puts "ECO 2: [llength $arrivals] port registers on clk, mean clock arrival [format %.1f $mean] ps"
set late_gates {}
foreach arrival $arrivals {
  lassign $arrival clock_pin time
  if {$time - $mean < 45} continue
  set iterm [sta::sta_to_db_pin $clock_pin]
  while {[$iterm getNet] ne "NULL"} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      dict set late_gates [$driver getInst] 1
      break
    }
    if {![string match BUF* [$master getName]]} break
    set iterm [[$driver getInst] findITerm A]
  }
  puts "ECO 2: [get_full_name $clock_pin] [format %.1f [expr {$time - $mean}]] ps after the mean"
}
proc eco2_gated_buffers {iterm} {
  set cells {}
  if {[$iterm getNet] eq "NULL"} {
    return $cells
  }
  foreach sink [[$iterm getNet] getITerms] {
    set inst [$sink getInst]
    if {[$sink isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    lappend cells $inst {*}[eco2_gated_buffers [$inst findITerm Y]]
  }
  return $cells
}
foreach gate [dict keys $late_gates] {
  foreach inst [eco2_gated_buffers [$gate findITerm GCLK]] {
    eco2_to_sl $inst
  }
  set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    eco2_to_sl [$driver getInst]
  }
}

# SETUP
# By sizing alone, as in the first pass. In top-r10 that pass read -1.5 ps
# where the sign-off read -24.4 ps on its routes; this pass reads those
# routes, and works to 10 ps.
repair_timing -setup -setup_margin 10 -repair_tns 100 -sequence "vt_swap,sizeup,swap" -verbose

# HOLD
# Repaired to 4 ps, as in the first pass. In top-r10 the slice outputs into
# overflow queue 1 read 6.5 ps better in this timing than at the sign-off's
# fast corner (the flow's fast libraries are not all the sign-off's), so
# the slices' early output delays are derated by a further 3% while hold is
# repaired.
set_timing_derate -early -cell_delay 0.92 [get_cells -filter "ref_name == cbuf_slice" *]
repair_timing -hold -hold_margin 4 -verbose
set_timing_derate -early -cell_delay 0.95 [get_cells -filter "ref_name == cbuf_slice" *]

# SLEW
# After setup and hold, so that their changes are held to the limit too.
# Drivers are sized up; a load still over gets a buffer of its own. The
# first pass's other barred cells stay: the sign-off bars no cell, and in a
# trial on top-r10 swapping its 100 or so HB4xp67 hold buffers for BUFx2
# touched 885 nets.
proc eco2_slew_violators {} {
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
        error "ECO 2: no pin $name"
      }
      lappend pins $pin
    }
  }
  return $pins
}
proc eco2_drive_strength {name stem vt} {
  if {![regexp "^[string map {. \\.} $stem](\[0-9\]+)(p\[0-9\]+)?f?_ASAP7_75t_$vt\$" $name -> whole fraction]} {
    return ""
  }
  expr {$whole + ($fraction eq "" ? 0 : "0.[string range $fraction 1 end]")}
}
proc eco2_next_size {master} {
  if {![regexp {^(.*x)[0-9]+(p[0-9]+)?f?_ASAP7_75t_(SL|L|R)$} $master -> stem fraction vt]} {
    return ""
  }
  set drive [eco2_drive_strength $master $stem $vt]
  set best ""
  foreach cell [get_lib_cells */${stem}*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    set size [eco2_drive_strength $name $stem $vt]
    if {![eco2_barred $name] && $size ne "" && $size > $drive && ($best eq "" || $size < [lindex $best 1])} {
      set best [list $name $size]
    }
  }
  lindex $best 0
}
set slew_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
set slew_buffers 0
foreach round {1 2 3 4} {
  set violators [eco2_slew_violators]
  puts "ECO 2: slew round $round, [llength $violators] pins over"
  if {![llength $violators]} break
  set sized {}
  set far {}
  foreach pin $violators {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver] && [llength [get_ports -quiet -of_objects $net]]} {
      puts "ECO 2: [get_full_name $net] is driven by a port and is left as it is"
      continue
    }
    if {[llength $driver] != 1} {
      error "ECO 2: [get_full_name $net] has no single driver"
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
    # A barred driver (a hold buffer of the first pass, in top-r10) first
    # becomes its unbarred twin.
    if {[eco2_barred $master] && ![string match SDF* $master] && ![string match ICG* $master]} {
      set larger [eco2_unbarred $master]
    } else {
      set larger [eco2_next_size $master]
    }
    if {$larger ne ""} {
      replace_cell $inst [lindex [get_lib_cells */$larger] 0]
      puts "ECO 2: [get_full_name $inst] $master to $larger"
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
    set name eco2_slew_$slew_buffers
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
    puts "ECO 2: $name drives [llength $pins] loads of [get_full_name $net]"
  }
}
puts "ECO 2: setup [eco2_slack_ps max] ps, hold [eco2_slack_ps min] ps after the repairs (estimates for changed nets)"

# CLOCK NETS STAY AS ROUTED
# A trial of this pass on top-r10 (top-r14, runs/top-r14.rst) put a BUFx2 at
# each clock port and sized up the drivers of slow clock pins and a buffer
# below the credit gate. Every clock net whose pins changed was routed again
# without the tree's non-default rule and came out much longer: the port's
# net went from 30 to 53 fF, one gated branch to 56 fF, and hold missed by
# up to 154 ps at FF on 3,157 endpoints. Clock cells are therefore only
# swapped to SL here, which keeps their footprints and wires.

# LEGALISATION
# Untouched cells are locked, as in the first pass.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [eco2_cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO 2: [llength $locked] cells locked for legalisation"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTING
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [eco2_cell_state $inst]} continue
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
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [eco2_net_pins $net]} {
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
puts "ECO 2: [dict size $touched] nets touched, $cleared of them had wires"

global_route -end_incremental -allow_congestion -verbose
write_db $::env(RESULTS_DIR)/5_3_eco_placed_2.odb

set tried {}
foreach attempt {1 2 3 4} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc_2.rpt -droute_end_iter 64 -verbose 1} message]} break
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
  set inst [$block findInst $found]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $found]]
  }
  if {$inst eq "NULL"} {
    error "ECO 2: no cell $found after $message"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "ECO 2: [$net getName] of $found loses its wires"
    }
  }
}
if {![design_is_routed]} {
  error "ECO 2: nets left unrouted"
}
