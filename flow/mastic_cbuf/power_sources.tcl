read_db $::env(SOURCES_ODB)
source [file join [file dirname [info script]] feed_points.tcl]

# SIGN-OFF SOURCES
# The lines for the [power] table of the top's sign-off configuration, one
# list of feed points for each rail.
set out [open $::env(SOURCES_TOML) w]
foreach net {VDD VSS} {
  set entries {}
  foreach point [dict get $feed_points $net] {
    lassign $point x y
    lappend entries [format {["M9", %.3f, %.3f]} $x $y]
  }
  puts $out "sources.$net = \[[join $entries {, }]\]"
  puts "$net: [llength [dict get $pads $net]] pads, [llength $entries] feed points"
}
close $out
puts "written to $::env(SOURCES_TOML)"
