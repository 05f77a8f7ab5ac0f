# HOLD ON THE FABRIC AND SCAN INPUTS
# Routed slices met hold on their inputs in the flow and missed it in signoff
# at the fast corner by up to 14 ps, on the fabric inputs and on a scan input
# whose chain begins late on the tree. Repair therefore works to these inputs
# arriving 20 ps before the budget allows. The same margin on every input
# cost 1,500 more hold buffers. Only the flow reads this file.
set_input_delay {*}[at_mean_arrival clk] -min -20 [get_ports {fab_in_tvalid fab_in_tdata* fab_in_tdest* fab_out_tready scan_in*}]

# HOLD AT THE REGISTER FILES
# The routed slice missed hold at the register files' data inputs at the
# fast corner by up to 10 ps, behind their own late clock buffers. Repair
# works to 20 ps more hold uncertainty at their clock pins.
set register_file_clocks {}
foreach cell [get_cells -filter "ref_name == fakeregfile_128x64" *] {
  foreach name {wclk rclk} {
    lappend register_file_clocks [get_pins [get_full_name $cell]/$name]
  }
}
set_clock_uncertainty -hold 28 $register_file_clocks
