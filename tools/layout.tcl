# commands of the layout tool that OpenROAD lacks, behind the names that the
# layout scripts call

# clock tree, bounded in skew and in slew at the register pins
proc build_clock_tree {max_skew max_slew} {
    clock_tree_synthesis -max_skew $max_skew -max_slew $max_slew
}

# standing tree evened out after a change of its loads
proc balance_clock_tree {} {
    repair_clock_tree
}

# setup and hold repair on extracted wires, with the routes redone
proc repair_extracted_timing {rules setup_margin hold_margin} {
    set_extraction_rules_file $rules
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules]
}

# parasitics for timing reports
proc extract_for_timing {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# design rule check of the routed wires, written to report
proc check_routed_rules {report} {
    detailed_route -check_only -output_drc $report
}

# opens, dead ends and loops of the signal wiring; returns their count
proc count_wiring_faults {} {
    check_wiring
}

# setup repair that gives the slack beyond the margin back for area and
# power, by downsizing and threshold swaps
proc recover_setup_slack {setup_margin} {
    set_opt_config -spend_slack 1
    repair_timing -setup -setup_margin $setup_margin
    set_opt_config -spend_slack 0
}

# whether the placed and routed guides will route clean in detail, with the
# crowded places written to report; returns 1 or 0
proc check_detailed_routability {report} {
    return [check_routability -report_file $report]
}
