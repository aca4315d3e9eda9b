source [file dirname [info script]]/scan.tcl
set_thread_count $::env(NUM_CORES)
set results $::env(RESULTS_DIR)

# slow corner and floorplan
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/$::env(DESKEW_MACRO).lib
read_liberty $lib_dir/fakeram7_128x64.lib
read_db $results/2_floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*xp*_ASAP7_75t_* *x1p*_ASAP7_75t_* DFFHQx4_* DFFLQ* DFFASRHQN* SDFL* ICG* DHL* DLL*}
set_routing_layers -signal M2-M7 -clock M4-M7

# taps
tapcell -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -distance 25 -halo_width_x 2 -halo_width_y 2

# scan flops
swap_scan_flops scan_en
global_connect

# global placement
# A compact outline takes a density of its own; the placer raises a density
# below what the free rows need with a warning only, which a layout that
# sets PLACE_DENSITY treats as a failure of its placement.
set density 0.6
if {[info exists ::env(PLACE_DENSITY)]} {
    set density $::env(PLACE_DENSITY)
}
global_placement -timing_driven -routability_driven -density $density

# scan chains
stitch_scan_chains scan_in scan_out 8

# electrical repair
# The functional constraints hold scan_en at 0, which hides its fanout from
# the repair. It is freed for this step alone, so that it gets a buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
report_scan_enable scan_en

# legal placement
detailed_placement
check_placement -verbose

# supplies of the added cells
check_power_grid -net VDD
check_power_grid -net VSS

# reports
estimate_parasitics -placement
report_design_area
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match TAPCELL* $master] && ![[$inst getMaster] isBlock]} {
        incr cells
        incr slvt [string match *_ASAP7_75t_SL $master]
    }
}
puts [format "place: setup WNS %.1f ps, TNS %.1f ps at SS, %d cells, %.1f%% SLVT" \
    [worst_slack -max] [total_negative_slack -max] $cells [expr {100.0 * $slvt / $cells}]]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} > $results/3_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/3_place_electrical.rpt

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
