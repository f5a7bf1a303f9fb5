# Wire values and constraints of a stage

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
source flow/repair.tcl
signoff_aim
set_thread_count $::env(THREADS)
