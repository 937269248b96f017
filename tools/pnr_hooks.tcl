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
