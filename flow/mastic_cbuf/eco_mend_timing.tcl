# TIMING FOR THE MENDING STEP (eco_mend.tcl)
# Run by eco_mend.tcl in a session of its own on the written database and its
# extraction, so that the edits come after all of it is read. Writes the
# cells, nets and pins to mend to MEND_OUT as Tcl.
source $::env(SCRIPTS_DIR)/load.tcl
# THE PROJECT'S CONSTRAINTS ON THE ROUTED TREE
# The flow's written constraints (5_1_grt.sdc) keep the port delays' reference
# register of the tree stage. The project's constraints name the register
# nearest the clock's mean arrival, and on the routed tree that is another
# one: in top-r16 the sign-off's reference for crd_ready was 3.6 ps later
# than top-r15's, and the paths from crd_ready to two clock gates missed
# setup by 6.7 ps where this step had read them as within its margin. So the
# design is loaded with no constraints, and the project's are read after the
# extraction, with the tree built, as the sign-off reads them. They carry
# the sign-off's hold constraints too.
set empty_sdc $::env(RESULTS_DIR)/5_3_mend_empty.sdc
close [open $empty_sdc w]
load_design [file tail $::env(EXTRACT_ODB)] [file tail $empty_sdc]
read_spef $::env(EXTRACT_SPEF)
set ::clock_tree_built 1
# The stage's environment no longer names SDC_FILE.
read_sdc [file normalize [file join [file dirname [info script]] .. .. constraints mastic_cbuf.sdc]]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# SLEW FROM SLICE OUTPUTS
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set slew_nets {}
# SLEW AT SLICE INPUTS
# Nets that the top's cells drive, with a slice input over the limit. The
# slices' timing models had no slew limit until model_limits.tcl gave them
# one, so neither the flow's repairs nor the passes saw these: 142 slice input pins in top-r15,
# on 52 nets that reach two to four slices (the configuration write data,
# the refill and allocation responses), worst 769 ps at SS.
set slice_input_nets {}
foreach line [split $text \n] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {$pin eq ""} {
    error "ECO mend: no pin $name"
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] isBlock]} {
    dict set slew_nets [$net getName] slew
  } elseif {$driver ne "NULL"} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} {
      set slice [[$iterm getInst] getName]
      if {![dict exists $slice_input_nets [$net getName]]
          || [lsearch -exact [dict get $slice_input_nets [$net getName]] $slice] < 0} {
        dict lappend slice_input_nets [$net getName] $slice
      }
    }
  }
}

# HOLD AT SLICE OUTPUTS
# Registers fed straight from a slice output and short of hold, with the
# slices' early delays derated by a further 3% (as in the second pass). In
# top-r15 the four found here (-7.3 to -0.1 ps) include the three that
# missed at the sign-off's fast corner.
set slices [get_cells -filter "ref_name == cbuf_slice" *]
set_timing_derate -early -cell_delay 0.92 $slices
set hold_pins {}
foreach end [sta::find_timing_paths -path_delay min -group_path_count 100000 -slack_max 0] {
  set pin [$end pin]
  if {[$pin is_top_level_port]} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[$iterm getMTerm] getName] ne "D"} continue
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock]} continue
  dict set hold_pins [[$iterm getInst] getName] [format %.1f [expr {[$end slack] * 1e12}]]
}

# SETUP THROUGH SLICE OUTPUTS
# No buffer: in top-r17 and top-r18 a BUFx4f on the NE slice's ft_col_o[0],
# on the paths from crd_ready to two clock gates, added 33 to 34 ps, and the
# sign-off still read 29.7 to 32 fF on the slice's output, with 2.5 um of
# wire to the buffer in top-r18. Those paths missed setup by 30.7 and 33.8
# ps, against 6.7 ps without the buffer (top-r16).

# CLOCK PIN SLEW
# A register's clock pin may have 60 ps of slew at the typical corner. In
# top-r15 two had 73.8 and 67.3 ps there (78.1 and 73.1 ps at SS, where the
# next was 69.8 ps): the far sinks of two leaf nets of the spill read data
# tree, whose buffers stand at a corner of their sinks' box. Such a leaf
# buffer moves to the centre of its sinks, on the slow corner's figure.
set clock_moves {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [sta::get_property $pin slew_max]
  if {$slew eq "" || $slew <= 71} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} continue
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set xs 0
  set ys 0
  set sinks 0
  foreach sink [$net getITerms] {
    if {$sink eq $driver} continue
    lassign [$sink getAvgXY] found x y
    incr xs $x
    incr ys $y
    incr sinks
  }
  dict set clock_moves [[$driver getInst] getName] [list [expr {$xs / $sinks}] [expr {$ys / $sinks}] $slew]
}

# SETUP BY SIZING
# Sizing only (up, and down for side loads), on the extracted routes; the edits are made in the edit
# session. Resizing calls back the global router, which is started for it.
global_route -start_incremental
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin 3 -sequence "sizeup,sizedown" -skip_pin_swap -verbose
set resize {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    dict set resize $name [[$inst getMaster] getName]
  }
}

set out [open $::env(MEND_OUT) w]
puts $out [list set mend_slew_nets $slew_nets]
puts $out [list set mend_slice_input_nets $slice_input_nets]
puts $out [list set mend_hold $hold_pins]
puts $out [list set mend_clock_moves $clock_moves]
puts $out [list set mend_resize $resize]
close $out
