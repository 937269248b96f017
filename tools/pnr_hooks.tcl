# register ends that miss, with where their time goes (logic, wire, skew)
proc hook_failing_paths {file} {
    report_failing_paths -format tsv -bits -max_count 200 -file $file
}

# crowded places that routing will meet, from a trial route of a copy
proc hook_routability {file} {
    check_routability -report_file $file
}

# estimates of unrouted wires that foretell the extraction of the routed ones, from its rules
proc hook_estimates {rules} {
    set_extraction_rules_file $rules
}

# the repair's buffering of nets that switching neighbours could disturb: 1 on, 0 off
proc hook_crosstalk_repair {on} {
    set_signoff_parts -noise_cures $on
}

# setup repair a few cells at a time, with any further options of repair_timing
proc hook_setup_repair_few_cells {margin args} {
    repair_timing -setup -setup_margin $margin -few_cells {*}$args
}

# setup repair that only sizes cells where they stand
proc hook_setup_repair_in_place {margin} {
    repair_timing -setup -setup_margin $margin -skip_cell_moves -skip_placing_again -skip_last_gasp \
        -skip_buffer_removal -skip_buffering -few_cells
}

# hold repair of the ends under the margin alone
proc hook_hold_repair_missed {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}
