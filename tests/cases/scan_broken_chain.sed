# Partition netlist: the first scan flop's scan input tied low, which cuts
# its chain.
0,/\.SCD([^)]*)/s//.SCD(1'b0)/
