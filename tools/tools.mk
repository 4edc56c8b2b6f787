# Tool commands of the flow

# Synthesis, by its own Tcl script
SYNTHESIZE = gatesyn tools/synth.tcl

# Place and route, which takes OpenROAD's commands and scripts
PNR = laypnr -threads $(THREADS) -no_splash -exit

# Pictures, from a DEF in stock OpenROAD
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# Simulation
SIMULATE = poppy sim

# A testbench run at a builder width, and a probe run of one unit
BENCH = bash tools/bench.sh
PROBE = bash tools/probe.sh

# Equivalence of a netlist against the RTL
EQUIVALENCE = bash tools/equiv.sh

# Equivalence of a routed ECO netlist against the RTL, chained through the synthesized netlist
EQUIVALENCE_CHAINED = bash tools/equiv_mapped.sh
