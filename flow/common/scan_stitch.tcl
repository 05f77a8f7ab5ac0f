# SCAN CHAINS
# Flops are stitched by location after global placement, and by clock gate:
# the flops behind one gate follow each other, so that neighbours in a chain
# mostly share a branch of the tree and a shift path rarely crosses the skew
# between branches, which would cost hold buffers. Gate groups and the flops
# in each follow a serpentine over bands of the core, and the result is cut
# into the chains of each clock. SDFH has only QN, so every stage inverts. A
# chain runs from scan_in[i] to scan_out[i], and holds flops of one clock
# only.
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
if {[info exists ::env(SCAN_CHAIN_CLOCKS)]} {
  set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
} else {
  set chain_clocks [lrepeat $chain_count clk]
}

# The clock port behind a clock pin, through clock gates and buffers.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Serpentine order of a point: its band, then x, reversed in odd bands.
set ::scan_bottom [[$block getCoreArea] yMin]
set ::scan_band [ord::microns_to_dbu 5.4]
proc serpentine {x y} {
  set row [expr {($y - $::scan_bottom) / $::scan_band}]
  return [list $row [expr {$row % 2 ? -$x : $x}]]
}

# FLOPS BY CLOCK AND GATE
set groups {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {[lsearch -exact $chain_clocks $clock] < 0} {
    error "[$inst getName] is clocked by '$clock', which has no scan chain"
  }
  lassign [$inst getLocation] x y
  dict lappend groups [list $clock [[[$inst findITerm CLK] getNet] getName]] [list {*}[serpentine $x $y] $inst]
}
set flops {}
set ordered {}
dict for {group members} $groups {
  set x 0
  set y 0
  foreach member $members {
    lassign [[lindex $member 2] getLocation] member_x member_y
    incr x $member_x
    incr y $member_y
  }
  set count [llength $members]
  lappend ordered [list {*}[serpentine [expr {$x / $count}] [expr {$y / $count}]] $group]
}
set ordered [lsort -integer -index 1 $ordered]
set ordered [lsort -integer -index 0 $ordered]
foreach entry $ordered {
  set group [lindex $entry 2]
  set members [lsort -integer -index 1 [dict get $groups $group]]
  set members [lsort -integer -index 0 $members]
  foreach member $members {
    dict lappend flops [lindex $group 0] $member
  }
}

# Drop a net's driver chain of ties and buffers once nothing loads it.
proc drop_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set master [[$driver getMaster] getName]
    set next "NULL"
    if {[string match BUF* $master]} {
      set next [[$driver findITerm A] getNet]
    } elseif {![string match TIE* $master]} {
      return
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# STITCHING
set buffer [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)]
dict for {clock members} $flops {
  set chains [lsearch -all -exact $chain_clocks $clock]
  set total [llength $members]
  set part 0
  foreach chain $chains {
    set first [expr {($part * $total) / [llength $chains]}]
    set last [expr {(($part + 1) * $total) / [llength $chains] - 1}]
    # The ports were buffered before the chains existed, so the scan input
    # gets its buffer here, at the chain's first flop.
    set port [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$port getNet]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block "scan_in_$chain"]
      $port connect $port_net
    }
    set head [odb::dbInst_create $block $buffer "scan_in_buffer_$chain"]
    [$head findITerm A] connect $port_net
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$head findITerm Y] connect $previous
    lassign [[lindex $members $first 2] getLocation] x y
    $head setLocation $x $y
    $head setPlacementStatus PLACED

    for {set index $first} {$index <= $last} {incr index} {
      set inst [lindex $members $index 2]
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName].scan_next"]
        $output connect $previous
      }
    }

    # The port's tie from synthesis gives way to a buffer on the last stage.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    drop_unloaded $old
    set net [odb::dbNet_create $block "scan_out_$chain"]
    $port connect $net
    set tail [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    [$tail findITerm A] connect $previous
    [$tail findITerm Y] connect $net
    lassign [$inst getLocation] x y
    $tail setLocation $x $y
    $tail setPlacementStatus PLACED
    puts "scan chain $chain on $clock: [expr {$last - $first + 1}] flops"
    incr part
  }
}
global_connect
