# Bad input for the scan shift simulation: the first scan input of a netlist tied low
0,/\.SI(/s/\.SI([^)]*)/.SI(1'b0)/
