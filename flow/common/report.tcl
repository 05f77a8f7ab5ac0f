source $::env(SCRIPTS_DIR)/load.tcl
set stem [file rootname [file tail $::env(REPORT_ODB)]]
lassign [find_sdc_file $stem.odb] stage sdc
load_design $stem.odb [file tail $sdc]
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
# Routed stages read the flow's extracted parasitics, earlier ones estimate.
set spef $::env(RESULTS_DIR)/$stem.spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted"
} elseif {$stage >= 5} {
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  estimate_parasitics -placement
  set parasitics "placement"
}

# CELLS
set block [ord::get_db_block]
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set flops 0
set gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} {
      incr slvt
    }
    if {[string match SDF* $name] || [string match DFF* $name]} {
      incr flops
    }
    if {[string match ICG* $name]} {
      incr gates
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "report %s: cells %d, cell area %.1f um2, flops %d, clock gates %d" $stem $cells $cell_area $flops $gates]
puts [format "report %s: SLVT %.1f%% of cells" $stem [expr {100.0 * $slvt / $cells}]]
puts [format "report %s: utilization %.1f%% (cells, taps and macros over %.0f um2 of core)" $stem \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}] $core_area]

# TIMING
foreach corner {WC BC} {
  puts [format "report %s: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (%s parasitics)" $stem $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] $parasitics]
}
report_checks -path_delay max -corner WC -group_path_count 5 -format end
report_checks -path_delay max -corner WC -from [all_registers] -to [all_registers] -group_path_count 5 -format end
report_checks -path_delay max -corner WC -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner BC -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
