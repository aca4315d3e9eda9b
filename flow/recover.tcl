set_thread_count $::env(NUM_CORES)
set results $::env(RESULTS_DIR)
source [file dirname [info script]]/timing.tcl
read_db $results/4_cts.odb
set_layout_rules
set ::clock_tree_built 1
read_constraints

estimate_parasitics -placement
report_slacks before
report_design_area

# downsizing where paths have slack
# Setup is kept 30 ps in hand here. On release 1.0 the placement estimate
# after the tree read 18 ps below sign-off's extraction, so this leaves about
# +45 ps against the +25 ps that the revision keeps for the hand-off
# extraction and the spread between runs.
set recover_margin 30
if {[info exists ::env(RECOVER_MARGIN)]} {
    set recover_margin $::env(RECOVER_MARGIN)
}
recover_setup_slack $recover_margin
detailed_placement

# hold again
# Smaller drivers can shorten a hold path, so hold is repaired to the same
# margin as after the tree.
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_design_area
report_slacks recover
report_clock_offsets recover
report_checks -path_delay max -scenes func_slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} > $results/4_recover_setup.rpt
report_checks -path_delay min -scenes func_fast -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} > $results/4_recover_hold.rpt

write_db $results/4_recover.odb
