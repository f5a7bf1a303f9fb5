# Filler cells in the gaps of the rows, and the final layout for sign-off

source flow/$::env(LEVEL)/settings.tcl
set results $::env(RESULTS)
read_db $results/$::env(ROUTED).odb
source flow/spares.tcl

# Fillers only
# Decap cells break the Metal1 spacing rule of the kit (M1.b).
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
spare_report 6_final $results/reports/spares_6_final.rpt

write_db $results/6_1_fill.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
