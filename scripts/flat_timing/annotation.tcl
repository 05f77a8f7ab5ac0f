# Drivers without parasitics that have a load. The flat netlists leave tree
# load cells and unused macro outputs without a wire, and those are dropped.
proc loaded_unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
    error "parasitic annotation report not understood"
  }
  set loaded {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name] || [string match "*:" $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "unannotated driver $name not found"
    }
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {$other ne $pin && [$other is_leaf] && [$other is_load]} {
        lappend loaded $name
        break
      }
    }
    $connected finish
  }
  return [list $count $loaded]
}
