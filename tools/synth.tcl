lassign $argv out threads top sdc
set sources [lrange $argv 4 end]
if {$sdc eq "" || ![llength $sources]} {
    error "usage: gatesyn tools/synth.tcl OUT THREADS TOP SDC RTL.."
}
if {![info exists env(FLOW_HOME)]} {
    error "FLOW_HOME is not set, so the ASAP7 libraries cannot be found"
}
file mkdir $out
set_thread_count [expr {min($threads, 8)}]

# slow corner, LVT first so that flops and buffers default to it
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT SLVT} {
    lappend libraries \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
lappend libraries $lib_dir/$env(DESKEW_MACRO).lib $lib_dir/fakeram7_128x64.lib
read_liberty $libraries

# cells
# every flop needs an SDFH twin for the scan swap after the floorplan, so
# DFFHQx4, DFFLQx4 and DFFASRHQNx1 are barred; the fractional sizes are
# barred as in the platform, for pin access
set_dont_use {*xp*_ASAP7_75t_* *x1p*_ASAP7_75t_* DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF*}
set_clock_gating -off

# registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top $sources
read_sdc -read_dir /opt/signoff $sdc

# instantiated clock gates stay, also where the enable is constant
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell liberty_cell]
    if {$master ne "" && [string match ICGx* [get_name $master]]} {
        set_dont_touch $cell
    }
}

# layout estimate
# a bit that drives 16 or more data pins, such as a write-mask half of a
# deskew SRAM (32 pins), gets its buffers here so that the timing reports
# show no unbuffered net; a late derate 5% beyond the constraints leaves
# placement room on the register paths
set_layout_estimate -figures {pin_trees 16 derate 0.05}

synthesize -stages $out/stages

# reports
report_results > $out/results.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 200 > $out/timing.rpt
report_checks -path_count 5000 -format end > $out/endpoints.rpt
report_cell_usage -flat > $out/cells.rpt
write_netlist -flat $out/$top.v

set listing [open $out/liberty.txt w]
puts $listing [join $libraries \n]
close $listing

# counts and threshold-voltage mix
set cells 0
set buffers 0
set ties 0
set macros 0
set registers 0
set slvt 0
set area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr cells
    set area [expr {$area + [get_property $cell area]}]
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
    } elseif {[get_property $cell is_buffer]} {
        incr buffers
    } elseif {[string match TIE* $master]} {
        incr ties
    }
    if {[string match DFF* $master]} {
        incr registers
    }
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
}
set standard [expr {$cells - $macros}]
set share [expr {100.0 * $slvt / max($standard, 1)}]
set summary [open $out/summary.txt w]
puts $summary "cells $cells"
puts $summary "logic_cells [expr {$cells - $buffers - $ties}]"
puts $summary "buffers $buffers"
puts $summary "ties $ties"
puts $summary "macros $macros"
puts $summary "registers $registers"
puts $summary [format "area_um2 %.1f" $area]
puts $summary [format "cell_area_um2 %.1f" [expr {$area - $macro_area}]]
puts $summary "slvt_cells $slvt"
puts $summary [format "slvt_pct %.1f" $share]
puts $summary [format "setup_slack_ps %.1f" [worst_slack -max]]
close $summary

# the leakage budget allows at most 35% SLVT cells
if {$share > 35.0} {
    error [format "SLVT cells are %.1f%% of the standard cells, over 35%%" $share]
}
