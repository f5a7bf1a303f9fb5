# Tool commands and their options, included by the Makefile

# Synthesis
SYNTH = gatesyn tools/synth.tcl

# Floorplan, power grid, placement and views
PNR = laypnr -no_splash -threads $(THREADS) -exit
