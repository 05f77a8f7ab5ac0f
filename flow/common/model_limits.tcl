# SLEW LIMIT OF A PARTITION'S TIMING MODEL
# write_timing_model writes no slew limit into the model, so a parent timed
# against it has none at the model's pins: in top-r15 the sign-off's
# electrical check passed while 142 slice input pins had more than 320 ps of
# slew at SS (769 ps at the NE slice's rfl_seg[5]), where inside the slice
# each of them drives standard cells whose inputs allow 320 ps. The model
# gets the standard cells' own limit as its default, so that the parent's
# design repair and its sign-off see it at every pin of the model.
#
# model_limits <lib>: adds "default_max_transition" to the library group and
# "max_transition" to each pin and bus, in the model's time unit, unless the
# file has a default already. The pins need their own: OpenSTA takes the
# library's default for a cell's outputs only, and with the default alone
# the sign-off view of top-r15 still had just its 2 slew pins. Used by
# abstract.tcl and abstract_placed.tcl after write_timing_model, and alone as
#   tclsh model_limits.tcl <lib> ...
namespace eval model_limits {
  # The ASAP7 standard cells' default_max_transition, at every corner (ps).
  variable limit_ps 320
}

proc model_limits {path} {
  set in [open $path]
  set text [read $in]
  close $in
  if {[regexp {\mdefault_max_transition\M} $text]} {
    return
  }
  if {![regexp {\n\s*time_unit\s*:\s*"1(ps|ns)"\s*;} $text -> unit]} {
    error "model_limits: no time_unit of 1ps or 1ns in $path"
  }
  set limit [expr {$unit eq "ps" ? $model_limits::limit_ps : $model_limits::limit_ps / 1000.0}]
  if {![regexp -indices {\n(\s*)time_unit\s*:[^\n]*\n} $text line]} {
    error "model_limits: no time_unit line in $path"
  }
  set at [expr {[lindex $line 1] + 1}]
  set text "[string range $text 0 [expr {$at - 1}]]  default_max_transition : $limit;\n[string range $text $at end]"
  set lines {}
  set pins 0
  foreach row [split $text \n] {
    lappend lines $row
    if {[regexp {^(\s*)direction\s*:\s*(input|output|inout)\s*;\s*$} $row -> indent]} {
      lappend lines "${indent}max_transition : $limit;"
      incr pins
    }
  }
  if {$pins == 0} {
    error "model_limits: no pin directions in $path"
  }
  set text [join $lines \n]
  set out [open $path w]
  puts -nonewline $out $text
  close $out
}

if {[info exists ::argv0] && [file tail $::argv0] eq "model_limits.tcl"} {
  if {[llength $::argv] == 0} {
    puts stderr "usage: tclsh model_limits.tcl <lib> ..."
    exit 2
  }
  foreach path $::argv {
    model_limits $path
  }
}
