# The first scan flop of the netlist takes its scan input from a tie-low, so
# its chain is cut there.
0,/\.SI(/s/\.SI([^)]*)/.SI(1'b0)/
