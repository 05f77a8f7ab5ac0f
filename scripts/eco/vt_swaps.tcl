# Threshold swaps for a routed level, tried in a timing session of one
# sign-off corner and mode. Run with openroad -no_init -exit:
#   ECO_FROM     sta.tcl of a sign-off timing folder (libraries, database,
#                parasitics and mode are taken from it)
#   ECO_SWAPS    list of "instance from to" lines applied first (optional)
#   ECO_STEP     setup: move every L or R cell on paths under ECO_SLACK ps to SL
#                check: list the swapped cells on paths under ECO_SLACK ps on
#                ECO_SIDE (max or min)
#                slow: move every SL or L cell on hold paths under ECO_SLACK ps
#                one step slower (clock cells excepted, and flops unless
#                ECO_FLOPS=1)
#                slew: move the L or R drivers of the pins listed in ECO_PINS
#                (a sign-off max_slew.rpt) to SL
#                write: write the applied list as a flow hook to ECO_OUT
#   ECO_OUT      output file
namespace eval ::so {}
set source_file [open $::env(ECO_FROM)]
foreach line [split [read $source_file] \n] {
  if {[regexp {^set ::so::(libs|odb|spef|vars|root|sdc) } $line]} {
    eval $line
  }
}
close $source_file
set out_path [file normalize $::env(ECO_OUT)]
set swaps_path [expr {[info exists ::env(ECO_SWAPS)] ? [file normalize $::env(ECO_SWAPS)] : ""}]
set step $::env(ECO_STEP)

# TIMING SESSION
# Set up as sign-off does: pin latencies ignored, propagated clocks, OCV,
# gated clock checks, and the extracted parasitics.
suppress_message STA 1212
foreach lib $::so::libs {
  read_liberty $lib
}
read_db $::so::odb
# The parasitics are read before the constraints as well, as sign-off reads
# them, because the top's constraints pick the port delays' reference
# register from the clock arrivals. Without them it picked a register 6.3 ps
# later on top-r33 at SS.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
foreach {name value} $::so::vars {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1
rename ::sta::set_clock_latency_cmd ::sta::real_clock_latency_cmd
proc ::sta::set_clock_latency_cmd {clock pin args} {
  if {$pin eq "NULL"} {
    real_clock_latency_cmd $clock $pin {*}$args
  }
}
foreach command {port_ext_pin_cap port_ext_wire_cap} {
  rename ::sta::set_$command ::sta::real_$command
  proc ::sta::set_$command {port args} [format {if {[port_direction $port] ni {power ground}} { real_%s $port {*}$args }} $command]
}
cd $::so::root
foreach sdc_file $::so::sdc {
  source $sdc_file
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /

proc find_cell {name} {
  set inst [get_cells -quiet $name]
  if {$inst eq ""} {
    set inst [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq ""} {
    error "no cell $name"
  }
  return $inst
}

proc slack_ps {side} {
  format %.1f [expr {[sta::worst_slack_cmd $side] * 1e12}]
}

proc failing_ends {side slack} {
  sta::find_timing_paths -path_delay $side -group_path_count 1000000 -slack_max $slack
}

# SWAPS SO FAR
set applied {}
if {$swaps_path ne ""} {
  set list_file [open $swaps_path]
  foreach line [split [read $list_file] \n] {
    if {[llength $line] != 3 || [string match #* $line]} {
      continue
    }
    lassign $line name from to
    set inst [find_cell $name]
    set master [[$inst liberty_cell] name]
    if {$master ne $from} {
      error "$name is $master, not $from"
    }
    replace_cell $inst [get_lib_cells */$to]
    lappend applied $name $from $to
  }
  close $list_file
}
set corner "$::env(SIGNOFF_MODE) $::env(SIGNOFF_CORNER)"
puts "$corner: [expr {[llength $applied] / 3}] swaps applied, setup [slack_ps max] ps, hold [slack_ps min] ps,\
  [llength [failing_ends max 0]] setup and [llength [failing_ends min 0]] hold endpoints failing"

set out [open $out_path w]
switch $step {
  setup {
    # Clock tree cells and clock gates keep their threshold, so that the
    # tree's skew stays as built.
    set picked {}
    foreach end [failing_ends max $::env(ECO_SLACK)] {
      foreach pin [[$end path] pins] {
        if {[$pin is_top_level_port] || ![[$pin instance] is_leaf]} {
          continue
        }
        set inst [$pin instance]
        set name [sta::get_full_name $inst]
        set master [[$inst liberty_cell] name]
        if {[regexp {^(clkbuf|delaybuf|clkload)|clock_} $name] || [string match ICG* $master]
            || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]
            || [dict exists $picked $name] || $name in $applied
            || [[sta::sta_to_db_inst $inst] isDoNotTouch]} {
          continue
        }
        dict set picked $name [list $master ${stem}SL]
      }
    }
    dict for {name masters} $picked {
      replace_cell [find_cell $name] [get_lib_cells */[lindex $masters 1]]
      puts $out [list $name {*}$masters]
    }
    puts "$corner: [dict size $picked] new swaps, setup [slack_ps max] ps, [llength [failing_ends max 0]] setup endpoints failing"
  }
  slow {
    set picked {}
    foreach end [failing_ends min $::env(ECO_SLACK)] {
      foreach pin [[$end path] pins] {
        if {[$pin is_top_level_port] || ![[$pin instance] is_leaf]} {
          continue
        }
        set inst [$pin instance]
        set name [sta::get_full_name $inst]
        set master [[$inst liberty_cell] name]
        if {[regexp {^(clkbuf|delaybuf|clkload)|clock_} $name] || [regexp {^(ICG|DHL|DLL)} $master]
            || ([regexp {^(SDF|DFF)} $master] && !([info exists ::env(ECO_FLOPS)] && $::env(ECO_FLOPS)))
            || ![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem vt]
            || [dict exists $picked $name] || [lsearch -exact $applied $name] >= 0
            || [[sta::sta_to_db_inst $inst] isDoNotTouch]} {
          continue
        }
        dict set picked $name [list $master $stem[expr {$vt eq "SL" ? "L" : "R"}]]
      }
    }
    dict for {name masters} $picked {
      replace_cell [find_cell $name] [get_lib_cells */[lindex $masters 1]]
      puts $out [list $name {*}$masters]
    }
    puts "$corner: [dict size $picked] new swaps, hold [slack_ps min] ps, [llength [failing_ends min 0]] hold endpoints failing"
  }
  slew {
    set picked {}
    set report [open $::env(ECO_PINS)]
    foreach line [split [read $report] \n] {
      if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
        continue
      }
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
      }
      if {$pin eq ""} {
        error "no pin $pin_name"
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [$driver instance]
        set name [sta::get_full_name $inst]
        set master [[$inst liberty_cell] name]
        if {[regexp {^(clkbuf|delaybuf|clkload)|clock_} $name] || [string match ICG* $master]
            || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]
            || [dict exists $picked $name] || [lsearch -exact $applied $name] >= 0
            || [[sta::sta_to_db_inst $inst] isDoNotTouch]} {
          continue
        }
        dict set picked $name [list $master ${stem}SL]
      }
    }
    close $report
    dict for {name masters} $picked {
      replace_cell [find_cell $name] [get_lib_cells */[lindex $masters 1]]
      puts $out [list $name {*}$masters]
    }
    puts "$corner: [dict size $picked] new swaps for slew"
  }
  check {
    # Swapped cells on the paths that fail on ECO_SIDE (max or min).
    set found {}
    foreach end [failing_ends $::env(ECO_SIDE) $::env(ECO_SLACK)] {
      foreach pin [[$end path] pins] {
        if {[$pin is_top_level_port]} {
          continue
        }
        set name [sta::get_full_name [$pin instance]]
        if {[lsearch -exact $applied $name] >= 0 && $name ni $found} {
          lappend found $name
          puts $out $name
        }
      }
    }
    puts "$corner: [llength $found] swapped cells on $::env(ECO_SIDE) paths under $::env(ECO_SLACK) ps"
  }
  write {
    puts $out "# Generated by scripts/eco/vt_swaps.tcl (ECO_STEP=write) from the sign-off"
    puts $out "# timing of $::env(ECO_RUN). Each line: cell, master in the routed database, new master."
    puts $out "set swaps {"
    foreach {name from to} $applied {
      puts $out [format "  %-60s %-28s %s" [list $name] $from $to]
    }
    puts $out "}"
    puts $out {source [file join [file dirname [info script]] eco.tcl]}
  }
}
close $out
