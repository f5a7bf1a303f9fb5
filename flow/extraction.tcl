# Extraction of the routed wires at each corner

# Corner rules
# Sign-off extracts the kit's one model and reads it with every capacitance scaled at the slow and
# fast corners (max and min RC), and as it is at the typical one. A level that sets
# EXTRACTION_SCALE_SLOW and EXTRACTION_SCALE_FAST extracts the same way, from a copy of the rules
# in the build folder whose capacitance columns are scaled. Resistance tables stay as they are.
proc corner_rules {corner} {
    set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
    set key EXTRACTION_SCALE_[string toupper $corner]
    if {![info exists ::env($key)] || $::env($key) == 1} { return $rules }
    set factor $::env($key)
    set scaled $::env(RESULTS)/rules_$corner.rules
    set in [open $rules]
    set out [open $scaled w]
    set resistance 0
    while {[gets $in line] >= 0} {
        if {[string match "Metal *" $line]} { set resistance [string match *RESOVER* $line] }
        # Table rows are distance, coupling, ground and resistance.
        set words [regexp -all -inline {\S+} $line]
        if {!$resistance && [llength $words] == 4 && [string is double -strict [lindex $words 0]]} {
            lset words 1 [expr {[lindex $words 1] * $factor}]
            lset words 2 [expr {[lindex $words 2] * $factor}]
            set line [join $words]
        }
        puts $out $line
    }
    close $in
    close $out
    return $scaled
}

# Wires of a stage
# STAGE.spef holds the wires as extracted, which the typical corner and the checks that read one
# file for every corner take. STAGE_slow.spef and STAGE_fast.spef carry each corner's capacitance.
proc extract_corners {stage} {
    set results $::env(RESULTS)
    set kit [corner_rules typ]
    extract_parasitics -ext_model_file $kit
    write_spef $results/$stage.spef
    foreach corner {slow fast} {
        set rules [corner_rules $corner]
        if {$rules eq $kit} {
            file copy -force $results/$stage.spef $results/${stage}_$corner.spef
            continue
        }
        extract_parasitics -ext_model_file $rules
        write_spef $results/${stage}_$corner.spef
    }
    read_corner_wires $stage
}

# A layout from before the corner files is read from its one file.
proc read_corner_wires {stage} {
    set results $::env(RESULTS)
    if {![file exists $results/${stage}_slow.spef]} {
        read_spef $results/$stage.spef
    } elseif {[info exists ::env(FAST_LIB_FILES)] && $::env(FAST_LIB_FILES) ne ""} {
        read_spef -corner slow $results/${stage}_slow.spef
        read_spef -corner fast $results/${stage}_fast.spef
    } else {
        read_spef $results/${stage}_slow.spef
    }
}
