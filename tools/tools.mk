# SIMULATION
SIM       := poppy sim --threads 4
VERILATE  := verilator

# SYNTHESIS
SYNTH     := gatesyn

# PLACE AND ROUTE
PNR       := laypnr -exit -no_splash -threads 8

# EQUIVALENCE
EQUIV     := eqcheck

# Equivalence of a placed or routed partition netlist with its RTL
EQUIV_NETLIST := tools/equiv_netlist.sh
