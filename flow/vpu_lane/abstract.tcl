# Lane abstract for the top, with the timing view of one corner

source flow/$::env(LEVEL)/settings.tcl
set results $::env(RESULTS)
set corner $::env(CORNER)
set out $results/abstract
file mkdir $out
read_db $results/$::env(ABSTRACT_SOURCE).odb

source flow/libraries.tcl
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Constraints without port drivers
# The view would otherwise count the driving cell into every arc, which shows up at the top as
# a slower clock-to-output, so a copy of the SDC without set_driving_cell is read instead.
foreach sdc $::env(SDC_FILES) {
    set file [open $sdc]
    set text [read $file]
    close $file
    set copy $out/[file rootname [file tail $sdc]]_$corner.sdc
    set file [open $copy w]
    foreach line [split $text \n] {
        if {![string match "set_driving_cell *" [string trim $line]]} { puts $file $line }
    }
    close $file
    read_sdc $copy
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_timing_model -library_name vpu_lane_$corner -cell_name vpu_lane $out/vpu_lane_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/vpu_lane.lef
}
