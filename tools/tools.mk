# SIMULATION
SIM       := poppy sim --threads 4
VERILATE  := verilator

# SYNTHESIS
SYNTH     := gatesyn

# PLACE AND ROUTE
PNR       := laypnr -exit -no_splash -threads 8

# EQUIVALENCE
EQUIV     := eqcheck
