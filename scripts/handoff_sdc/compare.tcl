# compare.tcl LEVEL MODE CONSTRAINTS_SLACK HANDOFF_SLACK
lassign $argv level mode reference handoff
set tolerance 0.1

proc read_slack {path} {
  if {![file exists $path]} {
    return -code error "no slack in $path, since its session failed"
  }
  set in [open $path]
  set found {}
  foreach line [split [string trim [read $in]] \n] {
    set words [split $line]
    if {[llength $words] < 7 || [llength $words] % 2 == 0} {
      return -code error "$path: line not understood: $line"
    }
    dict set found [lindex $words 2] [lrange $words 3 end]
  }
  close $in
  if {![dict size $found]} {
    return -code error "$path is empty"
  }
  return $found
}

if {[catch {
  set expected [read_slack $reference]
  set got [read_slack $handoff]
} message]} {
  puts "FAIL handoff-sdc $level $mode: $message"
  exit 1
}

set failures 0
puts [format "%-12s %-6s %-7s %-13s %12s %12s %9s" level mode corner check constraints handoff difference]
dict for {corner slacks} $expected {
  if {![dict exists $got $corner]} {
    puts "FAIL handoff-sdc $level $mode: no $corner corner in $handoff"
    incr failures
    continue
  }
  dict for {check value} $slacks {
    if {![dict exists $got $corner $check]} {
      puts "FAIL handoff-sdc $level $mode: no $check at $corner in $handoff"
      incr failures
      continue
    }
    set other [dict get $got $corner $check]
    if {$value eq "none" || $other eq "none"} {
      puts [format "%-12s %-6s %-7s %-13s %12s %12s" $level $mode $corner $check $value $other]
      if {$value ne $other} {
        puts "FAIL handoff-sdc $level $mode: $check at $corner is $other with the hand-off SDC and $value with the constraints"
        incr failures
      }
      continue
    }
    set difference [expr {$other - $value}]
    puts [format "%-12s %-6s %-7s %-13s %12.2f %12.2f %9.2f" $level $mode $corner $check $value $other $difference]
    if {abs($difference) > $tolerance} {
      puts "FAIL handoff-sdc $level $mode: $check at $corner is $other ps with the hand-off SDC and $value ps with the constraints"
      incr failures
    }
  }
}
if {[dict size $got] != [dict size $expected]} {
  puts "FAIL handoff-sdc $level $mode: corners [dict keys $got] against [dict keys $expected]"
  incr failures
}
if {$failures} {
  exit 1
}
puts "PASS handoff-sdc $level $mode"
