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
