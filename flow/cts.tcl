set_thread_count $::env(NUM_CORES)
set results $::env(RESULTS_DIR)
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/scan.tcl
# a revision may start from a later placement database of its own
set start $results/3_place.odb
if {[info exists ::env(CTS_START)]} {
    set start $::env(CTS_START)
}
read_db $start
set_layout_rules
read_constraints

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a tree of their own, clocked apart
# from the registers. They are hung on the register tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
                if {[[$iterm getNet] getName] ne "clk"} {
                    error "cts: [$inst getName] is clocked from [[$iterm getNet] getName], not clk"
                }
                dict lappend sram_pins $inst $iterm
                $iterm disconnect
            }
        }
    }
}

# clock tree
estimate_parasitics -placement
# Release 1.0 bounds skew to 25 ps and aims at 50 ps of slew at the
# registers. A revision may set its own bound in CLOCK_SKEW, in ps.
set clock_skew 25
if {[info exists ::env(CLOCK_SKEW)]} {
    set clock_skew $::env(CLOCK_SKEW)
}
build_clock_tree $clock_skew 50
set ::clock_tree_built 1

# scan chains by leaf
restitch_scan_chains clk scan_in scan_out 8

# output ports
# The last flop of each scan chain drives its scan_out port together with
# its functional loads. Such ports get a buffer of their own beside the pin.
set db [ord::get_db]
set core_left [[$block getCoreArea] xMin]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
        continue
    }
    set loads [llength [lmap iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { set iterm } else { continue }
    }]]
    if {!$loads} {
        continue
    }
    set name [$bterm getName]
    regsub -all {[][]} $name _ base
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] port_buffer_$base]
    set port_net [odb::dbNet_create $block port_net_$base]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    lassign [center [[lindex [$bterm getBPins] 0] getBBox]] x y
    $buffer setLocation [expr {$core_left + int(0.5 * $unit)}] $y
    $buffer setPlacementStatus PLACED
    puts "cts: $name buffered apart from its $loads other loads"
}
estimate_parasitics -placement
repair_design
global_connect
detailed_placement

# free tree
# Buffers that the clock reaches from its port through buffers and inverters
# alone, none behind a clock gate, with the number of inversions ahead of
# each.
proc free_tree {port} {
    set block [ord::get_db_block]
    set found {}
    set nets [list [[$block findBTerm $port] getNet] 0]
    while {[llength $nets]} {
        set nets [lassign $nets net inversions]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                dict set found $inst $inversions
                lappend nets [[$inst findITerm Y] getNet] $inversions
            } elseif {[string match INV* $master]} {
                dict set found $inst $inversions
                lappend nets [[$inst findITerm Y] getNet] [expr {$inversions + 1}]
            }
        }
    }
    return $found
}

# SRAM clocks
# Each SRAM gets a buffer of its own beside the nearest free leaf that drives
# registers, fed one level above that leaf, so that its pins are clocked
# about as early as the registers once the buffer's own delay is counted.
set tree [free_tree clk]
set leaves {}
dict for {inst inversions} $tree {
    if {$inversions % 2 || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend leaves $inst
            break
        }
    }
}
set index 0
dict for {sram pins} $sram_pins {
    lassign [center [[lindex $pins 0] getBBox]] pin_x pin_y
    set nearest ""
    set distance 1e18
    foreach leaf $leaves {
        lassign [center [$leaf getBBox]] x y
        if {abs($x - $pin_x) + abs($y - $pin_y) < $distance} {
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            set nearest $leaf
        }
    }
    set feed [[$nearest findITerm A] getNet]
    foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal]} {
            set parent [$iterm getInst]
            if {[dict exists $tree $parent] && [string match BUF* [[$parent getMaster] getName]]} {
                set feed [[$parent findITerm A] getNet]
            }
        }
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] sram_clkbuf_$index]
    set net [odb::dbNet_create $block sram_clknet_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    lassign [center [$nearest getBBox]] x y
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s hung on %s beside %s, %.1f um from its clock pins" \
        [$sram getName] [$feed getName] [$nearest getName] [expr {$distance / $unit}]]
    incr index
}
global_connect
detailed_placement

# tree evened out again
# The SRAM buffers load their feed nets, which slowed one branch of port
# registers by 40 ps before this step.
estimate_parasitics -placement
balance_clock_tree
foreach inst [$block getInsts] {
    if {[string match sram_clkbuf_* [$inst getName]]} {
        $inst setDoNotTouch true
    }
}

# clock arrival held to release 1.0's
# A revision whose tree is built anew must keep release 1.0's mean arrival
# and port register offsets, to which a top may be balanced. It sets the
# means that it needs at this stage in CLOCK_ARRIVAL and the offsets that a
# port register may keep in PORT_OFFSET (ps, slow and fast corner). Two
# buffers between the clock port and the tree, of the sizes that bring both
# means nearest their targets, set the means. The leaf buffers of port
# registers then take the size and threshold that bring their registers
# nearest the mean. A change of size or threshold leaves the wires as they
# are, so the trials are timed on the wires estimated once.
proc swap_to {inst name} {
    $inst swapMaster [[ord::get_db] findMaster $name]
}
proc arrival_error {target fast_target} {
    return [expr {max(abs([mean_clock_arrival clk func_slow] - $target),
        abs([mean_clock_arrival clk func_fast] - $fast_target))}]
}
if {[info exists ::env(CLOCK_ARRIVAL)]} {
    lassign $::env(CLOCK_ARRIVAL) target fast_target
    estimate_parasitics -placement
    set unpadded_error [arrival_error $target $fast_target]
    puts [format "cts: mean clock arrival %.1f and %.1f ps against %.1f and %.1f ps" \
        [mean_clock_arrival clk func_slow] [mean_clock_arrival clk func_fast] $target $fast_target]

    # root buffers
    # Two in series by default. ROOT_BUFFERS=1 keeps one, for a tree whose
    # means lie closer to their targets than the least delay of a pair.
    set port [$block findBTerm clk]
    set port_net [$port getNet]
    lassign [center [[lindex [$port getBPins] 0] getBBox]] x y
    set root_count 2
    if {[info exists ::env(ROOT_BUFFERS)]} {
        set root_count $::env(ROOT_BUFFERS)
    }
    set indices [expr {$root_count == 1 ? {0} : {0 1}}]
    set pads {}
    set pad_nets {}
    foreach index $indices {
        set pad [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] clock_root_pad_$index]
        set pad_net [odb::dbNet_create $block clock_root_net_$index]
        $pad_net setSigType CLOCK
        $pad setLocation [expr {$core_left + int((0.5 + 1.5 * $index) * $unit)}] $y
        $pad setPlacementStatus PLACED
        lappend pads $pad
        lappend pad_nets $pad_net
    }
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect [lindex $pad_nets end]
        }
    }
    [[lindex $pads 0] findITerm A] connect $port_net
    [[lindex $pads 0] findITerm Y] connect [lindex $pad_nets 0]
    if {$root_count == 2} {
        [[lindex $pads 1] findITerm A] connect [lindex $pad_nets 0]
        [[lindex $pads 1] findITerm Y] connect [lindex $pad_nets 1]
    }
    estimate_parasitics -placement

    # root buffer sizes
    set best {}
    set best_error 1e9
    set sizes {2 3 4f 6f 8 12f 16f 24}
    if {[info exists ::env(ROOT_BUFFER_SIZES)]} {
        set sizes $::env(ROOT_BUFFER_SIZES)
    }
    set second_sizes [expr {$root_count == 1 ? {none} : $sizes}]
    foreach first $sizes {
        foreach second $second_sizes {
            swap_to [lindex $pads 0] BUFx${first}_ASAP7_75t_L
            if {$root_count == 2} {
                swap_to [lindex $pads 1] BUFx${second}_ASAP7_75t_L
            }
            set error [arrival_error $target $fast_target]
            if {$error < $best_error} {
                set best [list BUFx$first BUFx$second]
                set best_error $error
            }
        }
    }
    lassign $best first second
    swap_to [lindex $pads 0] ${first}_ASAP7_75t_L
    if {$root_count == 2} {
        swap_to [lindex $pads 1] ${second}_ASAP7_75t_L
    } else {
        set second none
    }
    # a size given in ROOT_BUFFER_SIZES was chosen on routed wires, so it is
    # kept whatever the placement estimate says
    if {$unpadded_error <= $best_error && ![info exists ::env(ROOT_BUFFER_SIZES)]} {
        foreach iterm [[lindex $pad_nets end] getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $port_net
            }
        }
        foreach pad $pads {
            odb::dbInst_destroy $pad
        }
        foreach pad_net $pad_nets {
            odb::dbNet_destroy $pad_net
        }
        set first none
        set second none
    } else {
        foreach pad $pads {
            $pad setDoNotTouch true
        }
    }
    estimate_parasitics -placement
    puts [format "cts: root buffers %s and %s, mean clock arrival %+.1f and %+.1f ps from the targets" \
        $first $second [expr {[mean_clock_arrival clk func_slow] - $target}] \
        [expr {[mean_clock_arrival clk func_fast] - $fast_target}]]
}
if {[info exists ::env(PORT_OFFSET)]} {
    lassign $::env(PORT_OFFSET) bound fast_bound
    set mean [mean_clock_arrival clk func_slow]
    set fast_mean [mean_clock_arrival clk func_fast]

    # port registers by leaf
    set inputs [get_ports -filter "direction == input" {*}]
    set inputs [lsearch -all -inline -not -regexp [lmap port $inputs {get_full_name $port}] {^(clk|scan_en)$}]
    set leaves [dict create]
    foreach cell [lsort -unique [lmap cell [concat \
            [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] \
            [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {get_full_name $cell}]] {
        set pin [get_pins -quiet "$cell/CLK"]
        if {![llength $pin]} {
            continue
        }
        foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]
                    && ![$driver isDoNotTouch]} {
                dict lappend leaves $driver $pin
            }
        }
    }
    proc leaf_error {pins mean fast_mean bound fast_bound} {
        set error 0.0
        foreach pin $pins {
            set error [expr {max($error, abs([clock_arrival $pin func_slow] - $mean) / $bound,
                abs([clock_arrival $pin func_fast] - $fast_mean) / $fast_bound)}]
        }
        return $error
    }
    proc widest_leaf_error {leaves mean fast_mean bound fast_bound} {
        set widest 0.0
        dict for {leaf pins} $leaves {
            set widest [expr {max($widest, [leaf_error $pins $mean $fast_mean $bound $fast_bound])}]
        }
        return $widest
    }
    set changed 0
    set widest 0.0
    dict for {leaf pins} $leaves {
        set kept [[$leaf getMaster] getName]
        set best $kept
        set best_error [leaf_error $pins $mean $fast_mean $bound $fast_bound]
        if {$best_error > 1.0} {
            foreach size {2 3 4f 6f 8 12f 16f} {
                foreach threshold {L SL} {
                    swap_to $leaf BUFx${size}_ASAP7_75t_$threshold
                    set error [leaf_error $pins $mean $fast_mean $bound $fast_bound]
                    if {$error < $best_error - 0.05} {
                        set best BUFx${size}_ASAP7_75t_$threshold
                        set best_error $error
                    }
                }
            }
            swap_to $leaf $best
            if {$best ne $kept} {
                incr changed
            }
        }
        set widest [expr {max($widest, $best_error)}]
    }

    # gated leaves on another feed
    # A leaf below a clock gate that stays beyond its bounds at any size,
    # such as the root of a short gated branch, can only move with the gate.
    # With PORT_GATE_REACH (um), the gate's clock pin is tried on each leaf
    # net whose buffer lies within that distance of the gate, and hung on
    # the one that brings the branch's registers nearest the mean.
    if {[info exists ::env(PORT_GATE_REACH)]} {
        set reach [expr {$::env(PORT_GATE_REACH) * $unit}]
        set feeds {}
        foreach inst [$block getInsts] {
            if {[string match clkbuf_leaf_* [$inst getName]]} {
                lappend feeds $inst
            }
        }
        set moved 0
        dict for {leaf pins} $leaves {
            set error [leaf_error $pins $mean $fast_mean $bound $fast_bound]
            if {$error <= 1.0} {
                continue
            }
            set gate ""
            foreach iterm [[[$leaf findITerm A] getNet] getITerms] {
                if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                    set gate [$iterm getInst]
                }
            }
            if {$gate eq ""} {
                continue
            }
            set clock_pin [$gate findITerm CLK]
            set kept [$clock_pin getNet]
            set best $kept
            set best_error [widest_leaf_error $leaves $mean $fast_mean $bound $fast_bound]
            set start_error $best_error
            lassign [$gate getLocation] gate_x gate_y
            foreach feed $feeds {
                lassign [$feed getLocation] x y
                if {hypot($x - $gate_x, $y - $gate_y) > $reach} {
                    continue
                }
                set net [[$feed findITerm Y] getNet]
                $clock_pin disconnect
                $clock_pin connect $net
                estimate_parasitics -placement
                set feed_error [widest_leaf_error $leaves $mean $fast_mean $bound $fast_bound]
                if {$feed_error < $best_error - 0.05} {
                    set best $net
                    set best_error $feed_error
                }
            }
            $clock_pin disconnect
            $clock_pin connect $best
            estimate_parasitics -placement
            if {$best ne $kept} {
                incr moved
            }
            puts [format "cts: gate %s of %s on %s, all port registers from %.2f to %.2f of the bounds" \
                [$gate getName] [$leaf getName] [$best getName] $start_error $best_error]
        }
        set widest [widest_leaf_error $leaves $mean $fast_mean $bound $fast_bound]
    }
    estimate_parasitics -placement
    puts [format "cts: %d of %d port register leaves changed, port registers within %.2f of their bounds" \
        $changed [dict size $leaves] $widest]
}

# port budgets from the built tree
estimate_parasitics -placement
read_constraints
report_slacks tree
report_clock_offsets tree

# setup and hold at both corners in both modes
# Hold is repaired to the margin of timing.tcl so that sign-off reads at
# least 10 ps at the fast corner. At 15 ps and with the chains stitched by
# leaf this takes about 3,800 buffers here, against 6,800 with the chains
# stitched by location.
repair_timing -setup_margin 10 -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_cts
report_design_area
report_slacks cts

# Registers on port paths are held to 30 ps of the mean clock arrival, well
# inside sign-off's bound of 5% of the period.
set max_port_offset 30.0
set offset [report_clock_offsets cts]
if {$offset > $max_port_offset} {
    error [format "cts: a port register lies %.1f ps from the mean clock arrival" $offset]
}
foreach scene $scenes {
    report_clock_skew -scenes $scene
}
report_checks -path_delay max -scenes func_slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} > $results/4_cts_setup.rpt
report_checks -path_delay min -scenes func_fast -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} > $results/4_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/4_cts_electrical.rpt

write_db $results/4_cts.odb
write_def $results/4_cts.def
write_verilog $results/4_cts.v
