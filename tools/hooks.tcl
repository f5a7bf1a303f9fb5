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
proc routed_repair {rules drc_report {options {}}} {
    repair_routed_timing -extract_args [list -ext_model_file $rules] \
        -route_args [list -output_drc $drc_report -top_routing_layer Metal5] {*}$options
}

# Timing that foretells sign-off's reading of the same layout, for every repair and report of
# the flow. The setting is saved with the database, so views and checks that must read plain
# tables turn it off.
proc signoff_aim {} {
    if {[info exists ::env(SIGNOFF_AIM)] && !$::env(SIGNOFF_AIM)} return
    # Sign-off wants a buffer on every port that switches, which the aim would otherwise drop
    # where the port's outside is given.
    set_opt_config -keep_port_buffers 1
    set_signoff_aim
}

proc signoff_aim_off {} {
    set_signoff_aim -off
}

# Part of a dump that read_vcd takes, in the dump's own time steps
proc dump_window_options {begin end} {
    list -begin_time $begin -end_time $end
}
