# Router hooks that the layout scripts call where OpenROAD has no command of its own

# Trials that can be taken back
proc trial_begin {} {
    begin_trial
}

proc trial_end {keep} {
    if {$keep} {
        end_trial -keep
    } else {
        end_trial -undo
    }
}

# Skew bound of the tree builder, which else spends skew on timing
proc tree_skew_options {skew} {
    list -max_skew $skew
}

# Opens, dead ends and loops in the routed wires, by metal alone
proc wiring_faults {} {
    check_wiring
}

# Timing repair on extracted wires, routing and extracting again after each round and taking
# back rounds that lose
proc routed_repair {rules drc_report} {
    repair_routed_timing -extract_args [list -ext_model_file $rules] \
        -route_args [list -output_drc $drc_report -top_routing_layer Metal5]
}
