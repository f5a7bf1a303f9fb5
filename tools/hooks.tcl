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
