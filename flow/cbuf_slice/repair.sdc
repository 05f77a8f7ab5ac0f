# HOLD ON THE INPUTS
# The first routed slice met hold on its inputs in the flow and missed it in
# signoff at the fast corner by up to 14 ps, on the fabric inputs. Repair
# therefore works to inputs that arrive 20 ps before the budget allows.
# Only the flow reads this file.
set repair_inputs {}
foreach port [get_ports * -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name ne "clk" && ![string match ft_* $name]} {
    lappend repair_inputs $port
  }
}
set_input_delay {*}[at_mean_arrival clk] -min -20 $repair_inputs
