# SIMULATION
SIM       := poppy sim --threads 4
VERILATE  := verilator

# SYNTHESIS
SYNTH     := gatesyn

# PLACE AND ROUTE
PNR       := laypnr -exit -no_splash -threads 8

# The top's repair prices area against slack. At the default it left the
# top's worst logic path on single-drive cells that each drove 0.10 to
# 0.17 pF (0.9 to 1.3 ns a stage) and reported that further steps gained
# less than they cost (RSZ-9933), with 2.8 mm2 of the core free.
TOP_PNR_SETTINGS := PNR_AREA_PER_PERIOD=20

# EXTRACTION
# The open extractor that sign-off runs. The router's own extraction gave the
# partition 2.4% more wire capacitance on the same DEF and rules, so the
# levels' parasitics come from this one (README.rst, Extraction).
EXTRACT   := openroad -exit -no_splash -threads 4
export EXTRACT

# EQUIVALENCE
EQUIV     := eqcheck

# Equivalence of a placed or routed partition netlist with its RTL
EQUIV_NETLIST := tools/equiv_netlist.sh


# Every program the build calls must be installed.
TOOLS_USED := signoff gatesyn laypnr poppy eqcheck verilator openroad klayout

.PHONY: tools-present
tools-present:
	@for tool in $(TOOLS_USED); do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
