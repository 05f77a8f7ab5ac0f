# LIBRARIES AND DESIGN
set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $library
  }
}
if {[info exists ::env(HANDOFF_ODB)]} {
  read_db $::env(HANDOFF_ODB)
} else {
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $::env(HANDOFF_DESIGN)
}
if {[info exists ::env(HANDOFF_SPEF)]} {
  read_spef $::env(HANDOFF_SPEF)
}

# CONSTRAINTS
# The constraints in the repository are read as the sign-off reads them, with
# the tree built and scan_en held in the functional mode. The hand-off SDC is
# read as it stands.
set way $::env(HANDOFF_WAY)
if {$way eq "constraints"} {
  unset -nocomplain ::env(SCAN_ENABLE_FREE)
  set ::clock_tree_built [expr {$::env(HANDOFF_CLOCKS) eq "propagated"}]
  read_sdc $::env(HANDOFF_SDC)
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
} elseif {$way eq "handoff"} {
  if {[llength [info commands mean_clock_arrival]]} {
    error "the sign-off Tcl is loaded before the hand-off SDC"
  }
  read_sdc $::env(HANDOFF_SDC)
  if {[llength [info commands mean_clock_arrival]]} {
    error "the hand-off SDC loads the sign-off Tcl"
  }
} else {
  error "HANDOFF_WAY is $way, not constraints or handoff"
}

# SLACK
# Worst slack overall, and on the paths between ports and registers, where
# the port delays count from their reference pins.
proc worst {corner side args} {
  set paths [find_timing_paths -corner $corner -path_delay $side -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    return none
  }
  return [format %.3f [lindex [lsort -real [lmap path $paths { get_property $path slack }]] 0]]
}

set inputs [list -from [all_inputs -no_clocks] -to [all_registers -data_pins]]
set outputs [list -from [all_registers -clock_pins] -to [all_outputs]]
set out [open $::env(HANDOFF_SLACK) w]
foreach corner $corners {
  set line [format "%s %s %s setup %.3f hold %.3f" $way $::env(HANDOFF_MODE) $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
  foreach {name side ends} [list input_setup max $inputs input_hold min $inputs output_setup max $outputs output_hold min $outputs] {
    append line " $name [worst $corner $side {*}$ends]"
  }
  puts $line
  puts $out $line
}
close $out
