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

# symbol input registers beside their pins
# INPUT_REGISTER_BANDS lists bands whose 32 symbol input registers are held
# in the strip west of the deskew column, level with their pins. Left free,
# the placer draws them toward their band's memory, and the input nets of a
# memory far south of its pins run long enough that the timing views read
# their hold some 8 ps better than flat timing. INPUT_REGISTER_REACH lets the
# region reach that many um south of the lowest pin. The region is made after
# the scan swap, which replaces the register instances.
if {[info exists ::env(INPUT_REGISTER_BANDS)]} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set column_left 1e12
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::env(DESKEW_MACRO)} {
            set column_left [expr {min($column_left, [[$inst getBBox] xMin])}]
        }
    }
    foreach band $::env(INPUT_REGISTER_BANDS) {
        set registers {}
        set low 1e12
        set high -1e12
        for {set bit [expr {32 * $band}]} {$bit < 32 * ($band + 1)} {incr bit} {
            set register [$block findInst "u_port_in.symbol\\\[$bit\\\]\$_DFF_P_"]
            set pin [$block findBTerm "in_sym\[$bit\]"]
            if {$register eq "NULL" || $pin eq "NULL"} {
                error "place: no input register or pin for in_sym\[$bit\]"
            }
            lappend registers $register
            set box [$pin getBBox]
            set low [expr {min($low, [$box yMin])}]
            set high [expr {max($high, [$box yMax])}]
        }
        set margin [expr {round(2.0 * $unit)}]
        set reach $margin
        if {[info exists ::env(INPUT_REGISTER_REACH)]} {
            set reach [expr {round($::env(INPUT_REGISTER_REACH) * $unit)}]
        }
        set low [expr {max([[$block getCoreArea] yMin], $low - $reach)}]
        set high [expr {$high + $margin}]
        set region [odb::dbRegion_create $block input_registers_$band]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region [[$block getCoreArea] xMin] $low \
            [expr {$column_left - round(2.0 * $unit)}] $high
        set group [odb::dbGroup_create $region input_registers_$band]
        foreach register $registers {
            $group addInst $register
        }
        puts [format "place: band %d input registers held from %.1f to %.1f um" $band \
            [expr {double($low) / $unit}] [expr {double($high) / $unit}]]
    }
}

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
