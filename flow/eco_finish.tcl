set_thread_count $::env(NUM_CORES)
set results $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)
source [file dirname [info script]]/timing.tcl

# the changed layout, with every held wire as it was
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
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

# results, before extraction
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

# timing on extracted wires
extract_for_timing $platform/rcx_patterns.rules
report_design_area
report_slacks final
report_clock_offsets final
foreach scene $scenes {
    report_clock_skew -scenes $scene
}
report_checks -path_delay max -scenes func_slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} > $results/6_final_setup.rpt
report_checks -path_delay min -scenes func_fast -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} > $results/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/6_final_electrical.rpt
