set_thread_count $::env(NUM_CORES)
set results $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/results.tcl

# the changed layout, with every held wire as it was
read_block_lefs $platform
read_def $results/6_eco_spliced.def
set_layout_rules
set ::clock_tree_built 1
read_constraints

# router and wiring checks
check_routed_rules $results/6_final_drc.rpt
set violations [count_violations $results/6_final_drc.rpt]
set faults [count_wiring_faults]
set antennas [check_antennas -report_file $results/6_final_antenna.rpt]
puts "final: $violations router violations, $faults wiring faults, $antennas antenna violations"

# results, then timing on extracted wires
write_final_results $results $platform $scenes
