# The specification's limit on idle standard-cell power, as a share of full load
set limit_pct 15.0
set folder [lindex $argv 0]

foreach window {steady idle} {
  set path $folder/$window.power
  if {![file exists $path]} {
    puts "FAIL idle-power: no result $path"
    exit 1
  }
  set handle [open $path]
  set fields [split [string trim [read $handle]]]
  close $handle
  if {[llength $fields] != 6 || [lindex $fields 0] ne $window
      || ![string is double -strict [lindex $fields 1]] || [lindex $fields 1] <= 0} {
    puts "FAIL idle-power: $path not understood"
    exit 1
  }
  lassign $fields - cells($window) total($window) macro($window) from($window) to($window)
}

set ratio_pct [expr {100.0 * $cells(idle) / $cells(steady)}]
puts [format "steady %9.3f to %9.3f ns  cells %8.3f mW  (total %8.3f mW, macros %8.3f mW)" \
  $from(steady) $to(steady) [expr {$cells(steady) * 1e3}] [expr {$total(steady) * 1e3}] [expr {$macro(steady) * 1e3}]]
puts [format "idle   %9.3f to %9.3f ns  cells %8.3f mW  (total %8.3f mW, macros %8.3f mW)" \
  $from(idle) $to(idle) [expr {$cells(idle) * 1e3}] [expr {$total(idle) * 1e3}] [expr {$macro(idle) * 1e3}]]
if {$ratio_pct <= $limit_pct} {
  puts [format "PASS idle-power: idle cells at %.2f%% of full load (limit %.0f%%)" $ratio_pct $limit_pct]
} else {
  puts [format "FAIL idle-power: idle cells at %.2f%% of full load (limit %.0f%%)" $ratio_pct $limit_pct]
  exit 1
}
