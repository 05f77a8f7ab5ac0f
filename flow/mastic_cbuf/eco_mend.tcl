# MENDING AFTER THE SECOND PASS
# Sourced by eco_route.tcl after the second pass and its threshold swaps.
# What the second pass's routes can leave, each seen in top-r15
# (runs/top-r15.rst), is mended here, and the nets are routed again:
#
# * A net driven by a slice output whose pins are over the slew limit on the
#   extracted routes gets a BUFx4f next to the slice's pin, driving all its
#   loads. A slice output cannot be sized. In top-r15 a hold buffer that the
#   second pass added to the NE slice's ovf_data[152] brought that net, which
#   crosses a pool bank, to 478 ps at SS. A slice output that drives a long
#   net on a path short of setup gets the same buffer, and so does, with
#   TOP_ECO_MEND_REROUTED=1, one that the second pass's router report names
#   beside a macro.
# * With TOP_ECO_MEND_INPUTS=1, a net that a top cell drives, with a slice
#   input over the slew limit, gets a BUFx4f for each slice whose pin is
#   over, halfway to that slice's pins; with TOP_ECO_MEND_INPUT_VT=1 the
#   net's driver goes to SL instead.
# * A register fed straight from a slice output and short of hold gets a
#   hold buffer beside its D pin.
# * A leaf clock buffer with a sink over the slew limit moves to the centre
#   of its sinks.
# * Cells on paths short of setup are resized.
# * Each marker of the second pass's router report (5_3_eco_drc_2.rpt) that
#   names a macro and a net has that net's core cells within 2 um of the
#   marker moved 1 um further from the macro. In top-r15 two M2 spacing
#   markers were left between a pool bank and the input of a new hold
#   buffer 0.65 um from the bank's edge.
#
# New, moved and resized cells are legalised with every other cell locked.
set block [ord::get_db_block]

# TIMING
# Read in a session of its own (eco_mend_timing.tcl) on the written database
# and its extraction, before any edit.
set ::env(EXTRACT_ODB) $::env(RESULTS_DIR)/5_3_eco_pass2.odb
set ::env(EXTRACT_SPEF) $::env(RESULTS_DIR)/5_3_eco_pass2.spef
set ::env(MEND_OUT) $::env(RESULTS_DIR)/5_3_eco_mend.tcl
write_db $::env(EXTRACT_ODB)
exec $::env(OPENROAD_EXE) -no_init -exit -threads 1 [file join [file dirname [info script]] extract.tcl] \
  >& $::env(LOG_DIR)/5_3_extract_3.log
exec $::env(OPENROAD_EXE) -no_init -exit -threads 1 [file join [file dirname [info script]] eco_mend_timing.tcl] \
  >& $::env(LOG_DIR)/5_3_mend_timing.log
source $::env(MEND_OUT)
puts "ECO mend: [dict size $mend_slew_nets] slice output nets over the slew limit or on short setup paths,\
  [dict size $mend_hold] registers short of hold, [dict size $mend_clock_moves] leaf clock buffers to move,\
  [dict size $mend_resize] cells to resize for setup"

# EDITS
# The timing above is read before any edit.
global_route -start_incremental
# A cell's state: its place and its master without the threshold, which a
# threshold swap keeps.
proc eco_mend_state {inst} {
  regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] {} footprint
  list {*}[$inst getLocation] [$inst getOrient] $footprint
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [eco_mend_state $inst]
}
set touched {}
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
set count 0
set slew_nets {}
# A net driven by a slice output that the second pass's router report names
# beside a macro is routed again below, its cell moved, and so gets the slew
# buffer too. In top-r18 and top-r19 the move of hold20441 cleared the two
# markers on in_data[129], but the net's new route gave its far loads 425
# and 438 ps at SS, where the old route had been under 240 ps.
# With TOP_ECO_MEND_REROUTED=1, the flow's default since top-r22 (first
# tried in top-r21 with the slice input buffers below).
set report_path $::env(REPORTS_DIR)/5_3_eco_drc_2.rpt
if {[info exists ::env(TOP_ECO_MEND_REROUTED)] && $::env(TOP_ECO_MEND_REROUTED) && [file exists $report_path]} {
  set report [open $report_path]
  foreach source [regexp -all -inline {net:\S+} [read $report]] {
    set net [$block findNet [string range $source 4 end]]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] isBlock]
        && ![dict exists $mend_slew_nets [$net getName]]} {
      dict set mend_slew_nets [$net getName] rerouted
    }
  }
  close $report
}
foreach name [dict keys $mend_slew_nets] {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  dict set slew_nets $name [list $net $driver]
  incr count
  # For slew, halfway from the slice's pin to its farthest load, so that
  # the slice and the buffer each drive half of the wire. In top-r16 a BUFx4f
  # beside the pin drove the whole 104 um of ovf_data[152]'s wire across
  # pool bank 1, and its far load had 503 ps of slew at SS; halfway, in
  # top-r17 and top-r18, the net passed. The timing session no longer asks
  # for a buffer on a setup path; its placement beside the pin (top-r18)
  # is kept for such a request.
  set reason [dict get $mend_slew_nets $name]
  lassign [$driver getAvgXY] found px py
  set far_x $px
  set far_y $py
  set far 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    lassign [$iterm getAvgXY] found lx ly
    set distance [expr {abs($lx - $px) + abs($ly - $py)}]
    if {$distance > $far} {
      set far $distance
      set far_x $lx
      set far_y $ly
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master eco_mend_slew_$count]
  set output [odb::dbNet_create $block eco_mend_slew_${count}_net]
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  if {$reason eq "setup"} {
    set box [[$driver getInst] getBBox]
    if {$px - [$box xMin] < [$box xMax] - $px} {
      set px [expr {[$box xMin] - 2000}]
    } else {
      set px [expr {[$box xMax] + 1000}]
    }
    $buffer setLocation $px $py
  } else {
    $buffer setLocation [expr {($px + $far_x) / 2}] [expr {($py + $far_y) / 2}]
  }
  $buffer setPlacementStatus PLACED
  dict set touched [$net getName] $net
  dict set touched [$output getName] $output
  puts "ECO mend: eco_mend_slew_$count drives the loads of $name ($reason)"
}

# SLEW AT SLICE INPUTS
# For each slice with a pin over the limit on a listed net, a BUFx4f drives
# that slice's pins of the net, halfway from the driver to the centre of
# those pins, so that
# the driver and the buffer each drive half of that wire, as for slice
# outputs above. The point moves back towards the driver, 5 um at a time,
# until it is outside every macro and slice; legalisation finds the site.
# Only with TOP_ECO_MEND_INPUTS=1: in top-r21 the 142 buffers brought the
# pins over the limit from 145 to 63, but the new routes of some of them
# detoured around the pool banks, and the worst pin went from 769 to
# 1,052 ps (runs/top-r21.rst).
if {![info exists mend_slice_input_nets]} {
  error "ECO mend: the timing session wrote no slice input nets"
}
# With TOP_ECO_MEND_INPUT_VT=1, the flow's default since top-r22, the
# drivers of these nets go to SL instead, which keeps every wire: on
# top-r19's sign-off view (an STA session) that left 103 of the 145 pins
# over the limit, worst 719 ps; in top-r22, 105 (runs/top-r22.rst).
if {[info exists ::env(TOP_ECO_MEND_INPUT_VT)] && $::env(TOP_ECO_MEND_INPUT_VT)} {
  foreach name [dict keys $mend_slice_input_nets] {
    set inst [[[$block findNet $name] getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} faster]} continue
    set fast_master [[ord::get_db] findMaster $faster]
    if {$fast_master eq "NULL"} continue
    $inst swapMaster $fast_master
    puts "ECO mend: [$inst getName] $master to $faster, driving slice inputs on $name"
  }
}
if {!([info exists ::env(TOP_ECO_MEND_INPUTS)] && $::env(TOP_ECO_MEND_INPUTS))} {
  set mend_slice_input_nets {}
}
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc eco_mend_in_block {x y blocks} {
  foreach box $blocks {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 - 1000 && $x <= $x2 + 1000 && $y >= $y1 - 1000 && $y <= $y2 + 1000} {
      return 1
    }
  }
  return 0
}
set count 0
foreach name [dict keys $mend_slice_input_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO mend: no net $name"
  }
  set driver [$net getFirstOutput]
  lassign [$driver getAvgXY] found px py
  set groups {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![[[$iterm getInst] getMaster] isBlock]} continue
    dict lappend groups [[$iterm getInst] getName] $iterm
  }
  dict for {slice pins} $groups {
    if {[lsearch -exact [dict get $mend_slice_input_nets $name] $slice] < 0} continue
    set cx 0
    set cy 0
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found lx ly
      set cx [expr {$cx + $lx / double([llength $pins])}]
      set cy [expr {$cy + $ly / double([llength $pins])}]
    }
    set fraction 0.5
    set length [expr {abs($cx - $px) + abs($cy - $py)}]
    set step [expr {$length > 0 ? 5000.0 / $length : 1.0}]
    while {$fraction > 0} {
      set bx [expr {int($px + ($cx - $px) * $fraction)}]
      set by [expr {int($py + ($cy - $py) * $fraction)}]
      if {![eco_mend_in_block $bx $by $blocks]} break
      set fraction [expr {$fraction - $step}]
    }
    if {$fraction <= 0} {
      set bx [expr {int($px)}]
      set by [expr {int($py)}]
    }
    incr count
    set buffer [odb::dbInst_create $block $buffer_master eco_mend_input_$count]
    set output [odb::dbNet_create $block eco_mend_input_${count}_net]
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $bx $by
    $buffer setPlacementStatus PLACED
    dict set touched [$net getName] $net
    dict set touched [$output getName] $output
    puts "ECO mend: eco_mend_input_$count drives [llength $pins] pins of $slice on $name,\
      [format %.0f [expr {$length / 1000.0}]] um from its driver, at [format %.2f $fraction] of the way"
  }
}

set count_inputs $count
set hold_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set count 0
dict for {name slack} $mend_hold {
  set register [$block findInst $name]
  set d_pin [$register findITerm D]
  set net [$d_pin getNet]
  incr count
  set buffer [odb::dbInst_create $block $hold_master eco_mend_hold_$count]
  set output [odb::dbNet_create $block eco_mend_hold_${count}_net]
  $d_pin disconnect
  $d_pin connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  lassign [$d_pin getAvgXY] found px py
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  dict set touched [$net getName] $net
  dict set touched [$output getName] $output
  puts "ECO mend: eco_mend_hold_$count ahead of $name ($slack ps here)"
}

# CLOCK LEAF BUFFERS
# To the centre of their sinks; legalisation finds the site.
dict for {name move} $mend_clock_moves {
  lassign $move x y slew
  set inst [$block findInst $name]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
  puts "ECO mend: $name moves to ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um for a sink at $slew ps"
}

# RESIZING FOR SETUP
dict for {name master} $mend_resize {
  set inst [$block findInst $name]
  puts "ECO mend: $name [[$inst getMaster] getName] to $master"
  $inst swapMaster [[ord::get_db] findMaster $master]
}

# MARKERS AT MACRO EDGES
set report_path $::env(REPORTS_DIR)/5_3_eco_drc_2.rpt
set moves {}
set blocked 0
if {[file exists $report_path]} {
  set report [open $report_path]
  set text [read $report]
  close $report
  set srcs ""
  foreach line [split $text \n] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> srcs]} continue
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer_name]} continue
    set macro ""
    set net ""
    # Names keep the database's escapes, so the sources are split on blanks
    # and not read as a Tcl list.
    foreach source [regexp -all -inline {\S+} $srcs] {
      set name [string range $source [expr {[string first : $source] + 1}] end]
      if {[string match inst:* $source]} {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
          set macro $inst
        }
      } elseif {[string match net:* $source]} {
        set net [$block findNet $name]
      }
    }
    if {$macro eq "" || $net eq "" || $net eq "NULL"} continue
    set mx [expr {int(($x1 + $x2) / 2 * 1000)}]
    set my [expr {int(($y1 + $y2) / 2 * 1000)}]
    set box [$macro getBBox]
    # A marker just outside the macro's edge also gets a routing blockage on
    # its layer, 0.15 um wide along that edge and 5 um either side of it,
    # and its net is routed again. In top-r15 the marker net's via from M3
    # to M2 sat on the first M3 track beside pool bank 1's east edge, and
    # moving the cell alone (runs/top-r16.rst) left 2 markers there.
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set strip ""
    if {$layer ne "NULL"} {
      if {abs($mx - [$box xMax]) < 100} {
        set strip [list [$box xMax] [expr {$my - 5000}] [expr {[$box xMax] + 150}] [expr {$my + 5000}]]
      } elseif {abs($mx - [$box xMin]) < 100} {
        set strip [list [expr {[$box xMin] - 150}] [expr {$my - 5000}] [$box xMin] [expr {$my + 5000}]]
      } elseif {abs($my - [$box yMax]) < 100} {
        set strip [list [expr {$mx - 5000}] [$box yMax] [expr {$mx + 5000}] [expr {[$box yMax] + 150}]]
      } elseif {abs($my - [$box yMin]) < 100} {
        set strip [list [expr {$mx - 5000}] [expr {[$box yMin] - 150}] [expr {$mx + 5000}] [$box yMin]]
      }
    }
    # Only with TOP_ECO_MEND_BLOCKAGE=1: in top-r17 the blockage cleared
    # the two M2 markers, but the net's new route left 428 ps of slew at
    # its far load and another net an M4 marker at the same edge.
    if {$strip ne "" && [info exists ::env(TOP_ECO_MEND_BLOCKAGE)] && $::env(TOP_ECO_MEND_BLOCKAGE)} {
      odb::dbObstruction_create $block $layer {*}$strip
      dict set touched [$net getName] $net
      incr blocked
      puts "ECO mend: routing blockage on $layer_name at ([join [lmap v $strip {expr {$v / 1000.0}}] {, }]) um for [$net getName]"
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      lassign [$inst getLocation] ix iy
      if {abs($ix - $mx) > 2000 && abs($ix + [[$inst getMaster] getWidth] - $mx) > 2000} continue
      if {abs($iy - $my) > 2000} continue
      if {$ix >= [$box xMax]} {
        set dx 1000
      } elseif {$ix + [[$inst getMaster] getWidth] <= [$box xMin]} {
        set dx -1000
      } else {
        continue
      }
      dict set moves [$inst getName] [list $inst $dx]
    }
  }
}
puts "ECO mend: [dict size $moves] cells beside macro markers"
dict for {name move} $moves {
  lassign $move inst dx
  lassign [$inst getLocation] ix iy
  $inst setLocation [expr {$ix + $dx}] $iy
  puts "ECO mend: $name moves [expr {$dx / 1000.0}] um"
}

if {$blocked || $count_inputs || [dict size $moves] || [dict size $slew_nets] || [dict size $mend_hold] || [dict size $mend_clock_moves]
    || [dict size $mend_resize]} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] && ![dict exists $moves $name]
        && [dict get $cells_before $name] eq [eco_mend_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [eco_mend_state $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO mend: [dict size $touched] nets routed again"
  global_route -end_incremental -allow_congestion -verbose
  # At most 24 iterations, so that the report is written: a run with 22
  # hold buffers here sat at 32 markers from its fifth iteration on
  # (runs/top-r15.rst).
  detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc_3.rpt -droute_end_iter 24 -verbose 1
  if {![design_is_routed]} {
    error "ECO mend: nets left unrouted"
  }
} else {
  global_route -end_incremental
}
