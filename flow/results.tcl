# procedures of the final stages and the pictures, which read a layout from
# its DEF or write its final results

# the kit's technology and cell LEFs and the SRAMs' abstracts
proc read_block_lefs {platform} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    read_lef $platform/lef/$::env(DESKEW_MACRO).lef
    read_lef $platform/lef/fakeram7_128x64.lef
}

# the final database, DEF and netlist, then timing on extracted wires with
# the reports that the final stage keeps
proc write_final_results {results platform scenes} {
    write_db $results/6_final.odb
    write_def $results/6_final.def
    write_verilog $results/6_final.v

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
}
