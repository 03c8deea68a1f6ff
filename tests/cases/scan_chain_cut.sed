# Bad input for the scan shift check: the scan input of the first scan
# flip-flop in the netlist is tied low, which cuts its chain
0,/\.SI([^)]*)/s//.SI(1'b0)/
