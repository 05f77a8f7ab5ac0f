source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(IR_STAGE).odb $::env(IR_STAGE).sdc

source $::env(PRE_FINAL_REPORT_TCL)

# MACRO AND SLICE POWER
# The SRAM views carry no power, so each macro gets the specification's
# estimate. A slice gets its eight bank macros plus an estimate for its cells
# until its own run gives a figure.
set macro_mw [dict create fakeram7_256x256 11.0 fakeregfile_128x64 3.5 fakeram7_128x64 3.0 \
  cbuf_slice [expr {8 * 3.5 + $::env(IR_SLICE_CELL_MW)}]]
set total_mw 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set mw [dict get $macro_mw $master]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$mw * 1e-3}]
    set total_mw [expr {$total_mw + $mw}]
  }
}
puts [format "macro and slice power %.1f mW" $total_mw]

source [file join [file dirname [info script]] feed_points.tcl]
set supply $::env(IR_SUPPLY)
foreach net {VDD VSS} {
  set file [open $::env(IR_DIR)/$net.loc w]
  foreach point [dict get $feed_points $net] {
    lassign $point x y
    puts $file [format "%.3f, %.3f, 1, %.3f" $x $y [expr {$net eq "VDD" ? $supply : 0.0}]]
  }
  close $file
}
set file [open $::env(IR_DIR)/feed_points.txt w]
dict for {net centres} $pads {
  foreach centre $centres { puts $file [list $net {*}$centre] }
}
close $file
puts "[llength [dict get $pads VDD]] VDD and [llength [dict get $pads VSS]] VSS pads written to $::env(IR_DIR)/feed_points.txt"

# ANALYSIS
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  check_power_grid -net $net
  analyze_power_grid -net $net -vsrc $::env(IR_DIR)/$net.loc \
    -voltage_file $::env(IR_DIR)/$net.voltage.csv -error_file $::env(IR_DIR)/$net.errors.rpt
}
