source /opt/signoff/sdc.tcl
set block [ord::get_db_block]

# Arrival of a rising clock at a pin in ps, midway between its early and late
# arrival at one corner, as the port budgets count it.
proc clock_arrival {pin_name corner {clock_name clk}} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene clock]} continue
      if {$scene ne $corner || $clock ne $clock_name} continue
      lappend times [sta::time_sta_ui [$path arrival]]
    }
    $paths finish
  }
  if {![llength $times]} { return "" }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# SLICE LATENCY
# The view's clock tree paths give the earliest and latest arrival at the
# slice's registers, and we take their middle as the slice's latency. A view
# whose shortest path is zero was written with an ideal clock, and its arcs
# then assume no latency at all, whatever its longest path says.
proc view_latency {file} {
  set view [open $file]
  set text [read $view]
  close $view
  set start [string first {pin("clk")} $text]
  if {$start < 0} { error "$file has no clk pin" }
  set text [string range $text $start [expr {$start + 2000}]]
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;.*?cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "$file has no $kind clock tree path on clk"
    }
    set path($kind) $value
  }
  if {$path(min) == 0.0} { return 0.0 }
  return [expr {($path(min) + $path(max)) / 2.0}]
}

# SLICE CLOCK PINS
# The slices' clock pins were parked with the SRAMs' during the tree. Each now
# gets a branch of its own from the clock port, which puts the slice's
# registers, one view latency later, at the mean arrival of the top's
# registers. The tree's own nets near the slices arrive too late for that at
# the fast corner.
set parked [$block findNet macro_clock_parked]
set slice_pins {}
if {$parked ne "NULL"} {
  foreach iterm [$parked getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "cbuf_slice"} { lappend slice_pins $iterm }
  }
}
if {[llength $slice_pins] != 4} {
  error "expected four parked slice clock pins, found [llength $slice_pins]"
}

estimate_parasitics -placement
set latency(WC) [view_latency $::env(SLICE_LIB_WC)]
set latency(BC) [view_latency $::env(SLICE_LIB_BC)]
foreach corner {WC BC} {
  set mean($corner) [mean_clock_arrival clk $corner]
  puts [format "clk: mean register arrival %.1f ps, slice view latency %.1f ps at %s" \
    $mean($corner) $latency($corner) $corner]
}

# A buffer at a point, driven from a net, driving a new clock net.
proc add_clock_buffer {block master from_net name x y} {
  set inst [odb::dbInst_create $block $master "${name}_buffer"]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $from_net
  [$inst findITerm Y] connect $net
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# A delay buffer between a driver and its input net, at the driver.
proc add_delay_buffer {block master driver name} {
  set input [$driver findITerm A]
  set upstream [$input getNet]
  $input disconnect
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set delay [odb::dbInst_create $block $master "${name}_buffer"]
  [$delay findITerm A] connect $upstream
  [$delay findITerm Y] connect $net
  $input connect $net
  set location [$driver getLocation]
  $delay setLocation [lindex $location 0] [lindex $location 1]
  $delay setPlacementStatus PLACED
}

# A slice's pin misses by its later corner, because a late slice clock at the
# fast corner costs a hold buffer on every fabric input.
proc pin_miss {pin_name target target_bc} {
  return [expr {max([clock_arrival $pin_name WC] - $target, [clock_arrival $pin_name BC] - $target_bc)}]
}

set buffer [[ord::get_db] findMaster $::env(SLICE_CLOCK_BUFFER)]
set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
set clock_port [$block findBTerm clk]
set root [$clock_port getNet]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set root_x [ord::dbu_to_microns [$pin_box xCenter]]
set root_y [ord::dbu_to_microns [$pin_box yCenter]]
set core [$block getCoreArea]
set core_top [expr {[ord::dbu_to_microns [$core yMax]] - 1.0}]
set core_bottom [expr {[ord::dbu_to_microns [$core yMin]] + 1.0}]
set spacing $::env(SLICE_CLOCK_SPACING)

foreach iterm $slice_pins {
  set inst [$iterm getInst]
  set name [$inst getName]
  set pin_name $name/[[$iterm getMTerm] getName]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set pin_x [ord::dbu_to_microns $pin_x]
  set pin_y [ord::dbu_to_microns $pin_y]
  set target [expr {$mean(WC) - $latency(WC) - $::env(SLICE_CLOCK_LEAD)}]
  set target_bc [expr {$mean(BC) - $latency(BC) - $::env(SLICE_CLOCK_LEAD)}]

  # Repeaters down the column from the port and across to the pin, one for
  # each SLICE_CLOCK_SPACING um, the last one 2 um outside the pin.
  set end_x [expr {$pin_x < $root_x ? $pin_x + 2.0 : $pin_x - 2.0}]
  set start_y [expr {min(max($root_y, $core_bottom), $core_top)}]
  set leg_y [expr {abs($pin_y - $start_y)}]
  set leg_x [expr {abs($end_x - $root_x)}]
  set length [expr {$leg_y + $leg_x}]
  set stages [expr {max(1, int(ceil($length / $spacing)))}]
  set net $root
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / $stages}]
    if {$along <= $leg_y} {
      set x $root_x
      set y [expr {$start_y + ($pin_y > $start_y ? $along : -$along)}]
    } else {
      set x [expr {$root_x + ($end_x > $root_x ? 1 : -1) * ($along - $leg_y)}]
      set y $pin_y
    }
    set driver [add_clock_buffer $block $buffer $net "$name.clock_$stage" $x $y]
    set net [[$driver findITerm Y] getNet]
  }
  $iterm disconnect
  $iterm connect $net

  # Delay buffers ahead of the last repeater make up an early arrival, one at
  # a time while the next one would not overshoot.
  estimate_parasitics -placement
  set miss [pin_miss $pin_name $target $target_bc]
  set step 15.0
  set added 0
  while {$miss < -$step / 2.0 && $added < 24} {
    add_delay_buffer $block $delay_master $driver "$name.clock_delay_$added"
    incr added
    estimate_parasitics -placement
    set before $miss
    set miss [pin_miss $pin_name $target $target_bc]
    set step [expr {max($miss - $before, 1.0)}]
  }
  puts [format "%s: %d repeaters over %.0f um, %d delay buffers, pin arrival %.1f ps at WC against %.1f, %.1f ps at BC against %.1f" \
    $name $stages $length $added [clock_arrival $pin_name WC] $target [clock_arrival $pin_name BC] $target_bc]
}

# AXI4-LITE CLOCK
# clk_axil has a far smaller tree than clk, and the two are timed together, so
# buffers at its root delay it to the mean arrival of clk.
proc lite_mean {corner} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk_axil -clock_pins] {
    set arrival [clock_arrival [get_full_name $pin] $corner clk_axil]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$total / $count}]
}

set delay_buffer $::env(CLOCK_DELAY_BUFFER)
set lite_port [$block findBTerm clk_axil]
set root [$lite_port getNet]
set pin_box [[lindex [$lite_port getBPins] 0] getBBox]
set root_location [list [ord::dbu_to_microns [$pin_box xCenter]] [ord::dbu_to_microns [$pin_box yCenter]]]
estimate_parasitics -placement
set lite(WC) [lite_mean WC]
set early [expr {$mean(WC) - $lite(WC)}]
set added 0
while {$early > 0 && $added < 40} {
  insert_buffer -net [$root getName] -buffer_cell $delay_buffer -location $root_location \
    -buffer_name clk_axil_delay_$added -net_name clk_axil_delay_net_$added
  incr added
  estimate_parasitics -placement
  set before $lite(WC)
  set lite(WC) [lite_mean WC]
  set step [expr {$lite(WC) - $before}]
  set early [expr {$mean(WC) - $lite(WC)}]
  if {$early < $step / 2.0} break
}
set lite(BC) [lite_mean BC]
foreach corner {WC BC} {
  puts [format "clk_axil: %d delay buffers, mean arrival %.1f ps against %.1f ps of clk at %s" \
    $added $lite($corner) $mean($corner) $corner]
}

# A failed repair or legalisation leaves its database for inspection.
if {[catch {source $::env(COMMON_POST_CTS_TCL)} message]} {
  write_db $::env(RESULTS_DIR)/4_1_cts_failed.odb
  error $message
}
