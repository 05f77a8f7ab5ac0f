source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ABSTRACT_ODB)
source $::env(LAYER_PARASITICS_FILE)

# CONSTRAINTS WITHOUT PORT DRIVERS
# write_timing_model would count the clock port's driving cell into every
# arc, so the view is written from a copy of the constraints without them.
set constraints [open $::env(CONSTRAINTS_SDC)]
set text [read $constraints]
close $constraints
set copy $::env(OBJECTS_DIR)/abstract_placed_$::env(CORNERS).sdc
set out [open $copy w]
foreach line [split $text "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $out $line
  }
}
close $out
read_sdc $copy

# PLACED VIEW
# Before the clock tree the view has ideal clocks and wire estimates from the
# placement, so the top placed against it is an estimate.
estimate_parasitics -placement
set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib
source [file join [file dirname [info script]] model_limits.tcl]
model_limits $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
