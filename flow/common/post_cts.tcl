# MACRO CLOCK PINS
# Each register file gets a clock buffer of its own, fed from the tree net
# that clocks the nearest clock gate. That puts the macro at the depth of the
# gated registers that write and read it, where the stock tree would clock it
# well ahead of them. Without gates, the leaf net of the nearest ungated flop
# feeds it.
set block [ord::get_db_block]
set parked [$block findNet macro_clock_parked]
if {$parked ne "NULL"} {
  set feeds {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend feeds [list {*}[$inst getLocation] [[$inst findITerm CLK] getNet]]
    }
  }
  if {[llength $feeds] == 0} {
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend feeds [list {*}[$inst getLocation] [[$inst findITerm CLK] getNet]]
      }
    }
  }
  set pins {}
  foreach iterm [$parked getITerms] {
    dict lappend pins [[$iterm getInst] getName] $iterm
  }
  if {![info exists ::env(MACRO_CLOCK_BUFFER)]} {
    error "MACRO_CLOCK_BUFFER names no buffer for the parked macro clock pins"
  }
  set buffer [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
  dict for {name iterms} $pins {
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set best ""
    foreach feed $feeds {
      lassign $feed feed_x feed_y net
      set distance [expr {abs($feed_x - $x) + abs($feed_y - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set chosen $net
      }
    }
    set clock_net [odb::dbNet_create $block "$name.clock"]
    $clock_net setSigType CLOCK
    set driver [odb::dbInst_create $block $buffer "$name.clock_buffer"]
    [$driver findITerm A] connect $chosen
    [$driver findITerm Y] connect $clock_net
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $clock_net
    }
    puts "$name clocked from [$chosen getName]"
  }
  odb::dbNet_destroy $parked
  global_connect
}

# CLOCK ROUTING RULES
# The tree builder gives the root net of every gated branch a double-spacing
# rule. With one branch per clock gate, global routing then drops those rules
# one net and one round at a time. Only the nets that the clock ports' own
# root buffers drive keep the rule.
set kept 0
set dropped 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set root 0
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} {
        set root 1
      }
    }
  }
  if {$root} {
    incr kept
  } else {
    $net setNonDefaultRule NULL
    incr dropped
  }
}
puts "clock routing rules: kept on $kept root nets, dropped from $dropped"

# TIMING WITH THE TREE
# Port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
if {[info exists ::env(REPAIR_SDC)]} {
  read_sdc $::env(REPAIR_SDC)
}
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -min -digits 1

# Hold repair on scan paths and macro inputs can need more buffers than the
# resizer's default share of the design. HOLD_BUFFER_PERCENT raises it.
set buffer_share {}
if {[info exists ::env(HOLD_BUFFER_PERCENT)]} {
  set buffer_share [list -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)]
}
repair_timing_helper {*}$buffer_share
detailed_placement
check_placement -verbose
