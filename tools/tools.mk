# Tool commands and their options, included by the Makefile

# Synthesis
SYNTH = gatesyn tools/synth.tcl

# Floorplan, power grid, placement and views
PNR_HOOKS = tools/hooks.tcl
PNR = env ROUTER_HOOKS=$(PNR_HOOKS) laypnr -no_splash -threads $(THREADS) -exit

# Equivalence of a layout netlist with the RTL
EQUIV_SCRIPT = tools/equiv.py
EQUIV = env THREADS=4 BUDGET_S=1800 python3 $(EQUIV_SCRIPT)

# Equivalence of a mutated RTL module with the original, from reset
MUTANT_EQUIV = env THREADS=4 BUDGET_S=600 python3 tools/mutant_equiv.py

# Flat timing across the hierarchy, in the open timer, which gives a port budget with a reference
# pin the clock reconvergence credit that the router's timer leaves out
FLAT_STA = sta -no_splash -no_init -threads $(FLAT_THREADS) -exit
