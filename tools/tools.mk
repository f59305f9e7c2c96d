# Tool commands of the flow

# Thread count of every tool call
THREADS ?= 4

# Synthesis
SYNTH = gatesyn tools/synth.tcl

# Layout, one session a script
PNR = laypnr -threads $(THREADS) -no_splash -exit

# Equivalence of the placed netlist against the RTL
EQCHECK = eqcheck
EQ_REF = gatesyn ref --threads $(THREADS)
