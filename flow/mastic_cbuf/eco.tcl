# THRESHOLD SWAPS
# Sourced by the generated swap list (eco_swaps.tcl) ahead of fill. A swap
# keeps the cell's outline, pins and wires, so nothing is rerouted. A cell
# that is missing or has another master stops the stage, since the list then
# no longer fits the database.
set block [ord::get_db_block]

proc unrouted_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}

set unrouted_before [unrouted_nets $block]
foreach {name from to} $swaps {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "ECO: no cell $name"
  }
  set master [[$inst getMaster] getName]
  if {$master ne $from} {
    error "ECO: $name is $master, not $from"
  }
  set new [[ord::get_db] findMaster $to]
  if {$new eq "NULL" || ![$inst swapMaster $new]} {
    error "ECO: $name cannot take $to"
  }
}

set unrouted [unrouted_nets $block]
if {$unrouted != $unrouted_before} {
  error "ECO: $unrouted nets without wires after the swaps, $unrouted_before before"
}
puts "ECO: [expr {[llength $swaps] / 3}] threshold swaps, $unrouted nets without wires before and after"
