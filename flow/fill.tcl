# Filler cells in the gaps of the rows, and the final layout for sign-off

source flow/$::env(LEVEL)/settings.tcl
set results $::env(RESULTS)
read_db $results/$::env(ROUTED).odb

# Fillers only
# Decap cells break the Metal1 spacing rule of the kit (M1.b).
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $results/6_1_fill.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
