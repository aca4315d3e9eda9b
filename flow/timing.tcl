source $::env(LAYOUT_PROCS)

# libraries of the slow and fast corners
# The slow cells are read first, so that pins, functions and units come from
# them. The SRAMs have one typical view, which serves both corners.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set macro_libs [list $lib_dir/$::env(DESKEW_MACRO).lib $lib_dir/fakeram7_128x64.lib]
foreach {corner tag} {slow SS fast FF} {
    set corner_libs($corner) {}
    foreach vt {LVT SLVT} {
        lappend corner_libs($corner) \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    }
    foreach file $corner_libs($corner) {
        read_liberty $file
    }
    lappend corner_libs($corner) {*}$macro_libs
}
foreach file $macro_libs {
    read_liberty $file
}

# hold repair margin
# Release 1.0 repairs hold to 15 ps against the +10 ps target at the fast
# corner. A grade can set its own margin in HOLD_MARGIN, in ps.
set hold_margin 15
if {[info exists ::env(HOLD_MARGIN)]} {
    set hold_margin $::env(HOLD_MARGIN)
}

# modes and scenes
# Shift mode is timed beside the functional one, because its short scan
# paths need hold repair of their own.
set scenes {}
proc read_constraints {} {
    read_sdc -mode func $::env(SDC_FILE)
    read_sdc -mode shift $::env(SHIFT_SDC_FILE)
    if {![llength $::scenes]} {
        foreach mode {func shift} {
            foreach corner {slow fast} {
                define_scene ${mode}_$corner -mode $mode -liberty $::corner_libs($corner)
                lappend ::scenes ${mode}_$corner
            }
        }
    }
    set_scene func_slow
}

# wires and cells, once the database is read
proc set_layout_rules {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_dont_use {*xp*_ASAP7_75t_* *x1p*_ASAP7_75t_* DFFHQx4_* DFFLQ* DFFASRHQN* SDFL* ICG* DHL* DLL*}
}

# one line of slacks per scene, in ps
proc report_slacks {stage} {
    foreach scene $::scenes {
        puts [format "%s: %-10s setup WNS %7.1f TNS %9.1f, hold WNS %6.1f TNS %8.1f ps" $stage $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
}

# clock arrival at a pin, midway between early and late
proc clock_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin] in $scene"
    }
    return [expr {($early + $late) / 2}]
}

# clock offsets
# Registers on port paths must stay near the mean clock arrival, and so must
# the SRAM clock pins, whose inputs need hold. The widest offsets of each
# kind are printed for every functional scene, and the widest port register
# offset is returned.
proc report_clock_offsets {stage} {
    set block [ord::get_db_block]
    set macro_pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
                    lappend macro_pins [get_pins "[get_full_name [get_cells [$inst getName]]]/[[$iterm getMTerm] getName]"]
                }
            }
        }
    }
    set inputs [get_ports -filter "direction == input" {*}]
    set inputs [lsearch -all -inline -not -regexp [lmap port $inputs {get_full_name $port}] {^(clk|scan_en)$}]
    set registers [concat \
        [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] \
        [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
    set clock_pins {}
    foreach cell [lsort -unique [lmap cell $registers {get_full_name $cell}]] {
        set pin [get_pins -quiet "$cell/CLK"]
        if {[llength $pin]} {
            lappend clock_pins $pin
        }
    }
    set widest 0.0
    foreach scene {func_slow func_fast} {
        set mean [mean_clock_arrival clk $scene]
        set port_offset 0.0
        foreach pin $clock_pins {
            set offset [expr {[clock_arrival $pin $scene] - $mean}]
            if {abs($offset) > abs($port_offset)} {
                set port_offset $offset
            }
        }
        set sram_offsets [lmap pin $macro_pins {
            format %+.0f [expr {[clock_arrival $pin $scene] - $mean}]
        }]
        puts [format "%s: %-10s mean clock arrival %.1f ps, %d port registers within %+.1f ps, SRAM clock pins %s" \
            $stage $scene $mean [llength $clock_pins] $port_offset [join $sram_offsets " "]]
        set widest [expr {max($widest, abs($port_offset))}]
    }
    return $widest
}

# markers in a report of the router's checker
proc count_violations {report} {
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}
