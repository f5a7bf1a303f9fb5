# Hand-off views of a level at one corner, from its routed layout

set level $::env(LEVEL)
set corner $::env(CORNER)
set out $::env(OUT)
read_db $::env(RESULTS)/6_1_fill.odb
source flow/libraries.tcl
set_thread_count $::env(THREADS)

# Constraints without port drivers
# The model would otherwise count the port driver into every arc, and the level above would see a
# slower clock-to-output than the layout has, so a copy without set_driving_cell is read.
set file [open $::env(SDC_FILE)]
set text [read $file]
close $file
file mkdir $out/model
set copy $out/model/[file rootname [file tail $::env(SDC_FILE)]]_$corner.sdc
set file [open $copy w]
foreach line [split $text \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} { puts $file $line }
}
close $file
set ::clock_tree_built 1
read_sdc $copy
set_propagated_clock [all_clocks]

# Plain tables
# The flow's repairs read timing as sign-off foretells it, which the database keeps. A view must
# carry the cells' own delays.
source flow/repair.tcl
signoff_aim_off

# Extraction
# The kit's rules hold one model, so the SPEF files of the three corners carry the same wires and
# only the cell views differ.
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $out/${level}_$corner.spef
read_spef $out/${level}_$corner.spef

# Timing model, and the slack at this corner for the log
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
report_worst_slack -max
report_worst_slack -min

# Abstract and netlist, once
# Cells without a signal pin (fillers) are left out of the netlist.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef

    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals 0
            foreach term [$master getMTerms] {
                if {[$term getSigType] ni {POWER GROUND}} { incr signals }
            }
            if {!$signals} { lappend physical [$master getName] }
        }
    }
    write_verilog -remove_cells $physical $out/$level.v
}
