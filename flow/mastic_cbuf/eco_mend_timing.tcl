# TIMING FOR THE MENDING STEP (eco_mend.tcl)
# Run by eco_mend.tcl in a session of its own on the written database and its
# extraction, so that the edits come after all of it is read. Writes the
# cells, nets and pins to mend to MEND_OUT as Tcl.
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(EXTRACT_ODB)] 5_1_grt.sdc
set_propagated_clock [all_clocks]
read_spef $::env(EXTRACT_SPEF)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
# The sign-off's constraints for hold, as in the second pass.
source [file join [file dirname [info script]] hold_constraints.tcl]

# SLEW FROM SLICE OUTPUTS
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set slew_nets {}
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
    dict set slew_nets [$net getName] 1
  }
}

# HOLD AT SLICE OUTPUTS
set slices [get_cells -filter "ref_name == cbuf_slice" *]
set_timing_derate -early -cell_delay 0.92 $slices
set hold_pins {}
foreach end [sta::find_timing_paths -path_delay min -group_path_count 100000 -slack_max 4] {
  set pin [$end pin]
  if {[$pin is_top_level_port]} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[$iterm getMTerm] getName] ne "D"} continue
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock]} continue
  dict set hold_pins [[$iterm getInst] getName] [format %.1f [expr {[$end slack] * 1e12}]]
}

set out [open $::env(MEND_OUT) w]
puts $out [list set mend_slew_nets $slew_nets]
puts $out [list set mend_hold $hold_pins]
close $out
