read_db $::env(PARASITICS_ODB)

set level $::env(PARASITICS_LEVEL)
set folder $::env(PARASITICS_DIR)
set corners $::env(PARASITICS_CORNERS)
file mkdir $folder

# ROUTED OR PLACED
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# EXTRACTION
# The rules hold no via resistance, so each cut gets the platform's figure,
# which its RC settings give in kilohms.
if {$routed} {
  set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
  set text [read $settings]
  close $settings
  set cuts 0
  foreach {line layer kilohms} [regexp -all -inline -line {^set_layer_rc -via (V\d+) -resistance (\S+)} $text] {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
  if {$cuts == 0} {
    error "no via resistance found in $::env(PLATFORM_DIR)/setRC.tcl"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set source extracted
  set first $folder/${level}_[lindex $corners 0].spef
  write_spef $first

# ESTIMATE
# A database without wires gets estimates from placement, which the reports
# then name as such.
} elseif {[info exists ::env(PARASITICS_ESTIMATE)] && $::env(PARASITICS_ESTIMATE)} {
  foreach library $::env(PARASITICS_LIBS) {
    read_liberty $library
  }
  source $::env(PARASITICS_RC)
  set source estimated
  set first $folder/${level}_[lindex $corners 0].spef
  estimate_parasitics -placement -spef_file $first
} else {
  error "$::env(PARASITICS_ODB) has no routed signal net"
}

# ONE FILE A CORNER
# The kit has one set of extraction rules, so every corner gets the same RC.
foreach corner [lrange $corners 1 end] {
  file copy -force $first $folder/${level}_$corner.spef
}
set record [open $folder/$level.source w]
puts $record "$source $::env(PARASITICS_ODB)"
close $record
puts "PARASITICS $level $source [file size $first] bytes"
