set_thread_count $::env(NUM_CORES)
set results $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)
source [file dirname [info script]]/timing.tcl

set stage $::env(ROUTE_STAGE)
set start $results/4_cts.odb
if {[info exists ::env(GRT_START)]} {
    set start $::env(GRT_START)
}
switch $stage {
    global { read_db $start }
    detailed { read_db $results/5_1_grt.odb }
    default { error "route: no stage $stage" }
}
set_layout_rules
set ::clock_tree_built 1
read_constraints
set_global_routing_layer_adjustment M2-M7 0.25

proc report_stage {stage name} {
    report_design_area
    report_slacks $stage
    report_clock_offsets $stage
    set results $::env(RESULTS_DIR)
    report_checks -path_delay max -scenes func_slow -group_path_count 10 -format full_clock_expanded \
        -fields {slew capacitance fanout} > $results/${name}_setup.rpt
    report_checks -path_delay min -scenes func_fast -group_path_count 10 -format full_clock_expanded \
        -fields {slew capacitance fanout} > $results/${name}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/${name}_electrical.rpt
}

if {$stage eq "global"} {
    # global route
    global_route -congestion_report_file $results/5_1_grt_congestion.rpt -verbose
    estimate_parasitics -global_routing
    report_slacks routed

    # repair on the global routes
    global_route -start_incremental
    repair_design
    repair_timing -setup_margin 5 -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental
    check_placement -verbose

    # antennas
    # The kit's technology LEF states no antenna rules and the library has no
    # diode, so the check is expected to find nothing, and a finding stops
    # the run rather than going unrepaired.
    estimate_parasitics -global_routing
    set violations [check_antennas -report_file $results/5_1_grt_antenna.rpt]
    puts "grt: $violations antenna violations"
    if {$violations} {
        error "grt: antenna violations, and no diode to repair them with"
    }


    report_stage grt 5_1_grt
    write_db $results/5_1_grt.odb
    write_def $results/5_1_grt.def
    write_verilog $results/5_1_grt.v
} else {
    # detailed route
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
        -output_drc $results/5_2_route_drc.rpt -verbose 1

    # repair on extracted wires
    repair_extracted_timing $platform/rcx_patterns.rules 5 $hold_margin

    # checks of the final wires
    check_routed_rules $results/5_2_route_drc.rpt
    puts "route: [count_violations $results/5_2_route_drc.rpt] router violations, [count_wiring_faults] wiring faults"

    # results, before the extraction for reports, which drops the router's patches
    write_db $results/5_2_route.odb
    write_def $results/5_2_route.def
    write_verilog $results/5_2_route.v
    extract_for_timing $platform/rcx_patterns.rules
    report_stage route 5_2_route
}
