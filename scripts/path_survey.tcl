# Setup endpoints of a routed layout at the slow corner, in one list
# Reads the database SURVEY_DATABASE with the parasitics SURVEY_SPEF and the
# functional constraints SDC_FILE, and writes SURVEY_OUT: one line for each
# endpoint whose setup slack is below SURVEY_SLACK_PS, with its slack in ps,
# the endpoint, the startpoint, the number of cells on the path, the number
# of SLVT cells among them, and the arrival at the first point of the path.
source $::env(LAYOUT_PROCS)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT} {
    foreach file [list \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz] {
        read_liberty $file
    }
}
read_liberty $lib_dir/$::env(DESKEW_MACRO).lib
read_liberty $lib_dir/fakeram7_128x64.lib
read_db $::env(SURVEY_DATABASE)
# the tree is built, so the port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
# read after the constraints, so that the port loads count
read_spef $::env(SURVEY_SPEF)

# times are in the libraries' unit, ps
set limit $::env(SURVEY_SLACK_PS)
set out [open $::env(SURVEY_OUT) w]
puts $out "# slack_ps endpoint startpoint cells slvt_cells start_arrival_ps"
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit -sort_by_slack]
foreach end $ends {
    set slack [get_property $end slack]
    set points [get_property $end points]
    set cells 0
    set slvt 0
    set seen {}
    foreach point $points {
        set pin [get_property $point pin]
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        incr cells
        if {[string match *_SL [get_property $cell ref_name]]} {
            incr slvt
        }
    }
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set launch [get_property [lindex $points 0] arrival]
    puts $out [format "%.1f %s %s %d %d %.1f" $slack $finish $start $cells $slvt $launch]
}
close $out
puts "survey: [llength $ends] endpoints below $::env(SURVEY_SLACK_PS) ps in $::env(SURVEY_OUT)"
