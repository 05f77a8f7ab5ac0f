# THRESHOLD SWAPS
# Sourced by the generated swap list (eco_swaps.tcl) ahead of fill. The last
# misses of the routed slice are mended by threshold swaps alone. A swap keeps
# the cell's outline, pins and wires, so nothing is rerouted and the extracted
# parasitics stay valid. Rerouting the nets of a resized or buffered cell did
# not converge, and the resizer's own swaps released the wires of their nets.
# Each swap is chosen from the sign-off timing of the routed slice and checked
# in fresh timing sessions at SS, TT and FF in both modes. A cell that is
# missing or has another master stops the stage, since the list then no
# longer fits the database.

set block [ord::get_db_block]
set unrouted_before 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted_before
  }
}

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
  puts "ECO swap $name $from -> $to"
}

# Every net that was routed must still be.
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
if {$unrouted != $unrouted_before} {
  error "ECO: $unrouted nets without wires after the swaps, $unrouted_before before"
}
puts "ECO: [expr {[llength $swaps] / 3}] threshold swaps, $unrouted nets without wires before and after"
