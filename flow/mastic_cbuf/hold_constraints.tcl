# SIGN-OFF CONSTRAINTS FOR HOLD
# Sourced by the routed ECO's second pass (eco_pass2.tcl); the mending step
# reads the project's constraints instead (eco_mend_timing.tcl). The flow's
# repair constraints (REPAIR_SDC) add 24 ps of hold uncertainty from
# clk_axil to clk and bring the memory read inputs 20 ps early, for the
# difference between estimated and routed clock trees. On extracted routes
# the sign-off's own values stand in for them.
set_clock_uncertainty -hold 8 -from [get_clocks clk_axil] -to [get_clocks clk]
set grt_sdc [open $::env(RESULTS_DIR)/5_1_grt.sdc]
set text [read $grt_sdc]
close $grt_sdc
foreach line [split $text \n] {
  if {[regexp {^set_input_delay -20\.0+ (-clock \[get_clocks \{clk\}\]) -min -add_delay (-reference_pin \[get_pins \{[^\}]+\}\]) \[get_ports \{(mem_r[a-z]+\[[0-9]+\])\}\]} $line -> clock_words ref_words port]} {
    set_input_delay 0 -clock [get_clocks clk] -min \
      -reference_pin [get_pins [lindex [regexp -inline {\{([^\}]+)\}} $ref_words] 1]] [get_ports $port]
  }
}
