source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
if {[file exists $::env(RESULTS_DIR)/6_final.spef]} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  error "no 6_final.spef to time the views with"
}
source $::env(LAYER_PARASITICS_FILE)

# CONSTRAINTS WITHOUT PORT DRIVERS
# write_timing_model would count the clock port's driving cell into every
# arc, so the view is written from a copy of the constraints without them.
set constraints [open $::env(CONSTRAINTS_SDC)]
set text [read $constraints]
close $constraints
set copy $::env(OBJECTS_DIR)/abstract_$::env(CORNERS).sdc
set out [open $copy w]
foreach line [split $text "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $out $line
  }
}
close $out
set ::clock_tree_built 1
read_sdc $copy
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
source [file join [file dirname [info script]] model_limits.tcl]
model_limits $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
if {[info exists ::env(SUPPLY_PIECE_UM)]} {
  source [file join [file dirname [info script]] supply_pieces.tcl]
  cut_supply_pins $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef $::env(SUPPLY_PIECE_UM) $::env(SUPPLY_PIECE_OVERLAP_UM)
}
