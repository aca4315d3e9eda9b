proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
        return SDFHx${drive}_ASAP7_75t_$vt
    }
    return ""
}

proc is_scan_flop {master_name} {
    return [string match SDFH*_ASAP7_75t_* $master_name]
}

# every register must have a scan twin: only clock gates and macros may stay
proc swap_scan_flops {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set flops {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[scan_twin $master_name] ne ""} {
            lappend flops $inst
        } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
            error "[$inst getName] ($master_name) has no scan twin"
        }
    }

    foreach inst $flops {
        set name [$inst getName]
        set twin [$db findMaster [scan_twin [[$inst getMaster] getName]]]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $twin $name]
        foreach {pin net} $connections {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SE] connect $enable_net
    }
    puts "scan: [llength $flops] flops swapped for their scan twins"
}

# The chains fan out from the scan pins at the west midline. Each chain takes
# an equal share of the flops by angle around that point, runs out along the
# northern half of its sector and back along the southern half, with a
# serpentine across each half in rings of ring_width microns.
proc stitch_scan_chains {in_port out_port chain_count {ring_width 3.0}} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]

    set scan_x 0.0
    set scan_y 0.0
    set scan_pins 0
    foreach bterm [$block getBTerms] {
        if {[regexp "^(${in_port}|${out_port})\\\[" [$bterm getName]]} {
            lassign [bterm_center $bterm] x y
            set scan_x [expr {$scan_x + $x}]
            set scan_y [expr {$scan_y + $y}]
            incr scan_pins
        }
    }
    if {$scan_pins != 2 * $chain_count} {
        error "scan: expected [expr {2 * $chain_count}] scan ports, found $scan_pins"
    }
    set scan_x [expr {$scan_x / $scan_pins}]
    set scan_y [expr {$scan_y / $scan_pins}]

    set flops {}
    foreach inst [$block getInsts] {
        if {[is_scan_flop [[$inst getMaster] getName]]} {
            if {![$inst isPlaced]} {
                error "scan: [$inst getName] is not placed"
            }
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit - $scan_x}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit - $scan_y}]
            lappend flops [list $inst [expr {atan2($y, $x)}] [expr {hypot($x, $y)}] $x $y]
        }
    }
    set flops [lsort -real -decreasing -index 1 $flops]
    set flop_count [llength $flops]
    if {$flop_count < $chain_count} {
        error "scan: only $flop_count flops for $chain_count chains"
    }

    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $flop_count / $chain_count}]
        set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
        set sector [lrange $flops $first $last]
        set half [expr {[llength $sector] / 2}]
        set order [concat \
            [serpentine [lrange $sector 0 [expr {$half - 1}]] $ring_width increasing] \
            [serpentine [lrange $sector $half end] $ring_width decreasing]]

        set net [[$block findBTerm "${in_port}\[$chain\]"] getNet]
        set x 0.0
        set y 0.0
        set length 0.0
        foreach flop $order {
            lassign $flop inst angle radius flop_x flop_y
            set length [expr {$length + abs($flop_x - $x) + abs($flop_y - $y)}]
            set x $flop_x
            set y $flop_y
            [$inst findITerm SI] connect $net
            set output [$inst findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_[$inst getName]"]
                $output connect $net
            }
        }
        connect_scan_out [$block findBTerm "${out_port}\[$chain\]"] $net
        set length [expr {$length + abs($x) + abs($y)}]
        puts [format "scan: chain %d has %d flops and %.0f um of wire" $chain [llength $order] $length]
    }
}

proc bterm_center {bterm} {
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
}

# rings by distance from the scan pins, each crossed in turn by angle
proc serpentine {flops ring_width direction} {
    set rings [dict create]
    foreach flop $flops {
        dict lappend rings [expr {int([lindex $flop 2] / $ring_width)}] $flop
    }
    set keys [lsort -integer [dict keys $rings]]
    if {$direction eq "decreasing"} {
        set keys [lreverse $keys]
    }
    set order {}
    set turn 0
    foreach key $keys {
        set sorted [lsort -real -index 1 [dict get $rings $key]]
        if {$turn % 2} {
            set sorted [lreverse $sorted]
        }
        lappend order {*}$sorted
        incr turn
    }
    return $order
}

# The RTL ties the scan outputs low. The tie and any buffers that served only
# the port are removed, and the port joins the last flop's output net.
proc connect_scan_out {bterm net} {
    set old_net [$bterm getNet]
    $bterm disconnect
    while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 \
           && [llength [$old_net getITerms]] == 1} {
        set output [lindex [$old_net getITerms] 0]
        if {![$output isOutputSignal]} {
            break
        }
        set driver [$output getInst]
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs [$iterm getNet]
            }
        }
        if {[llength $inputs] > 1} {
            break
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
        set old_net [expr {[llength $inputs] ? [lindex $inputs 0] : "NULL"}]
    }
    $bterm connect $net
}

proc report_scan_enable {enable_port} {
    set nets [list [[[ord::get_db_block] findBTerm $enable_port] getNet]]
    set buffers 0
    set loads 0
    set fanout 0
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr sinks
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                incr buffers
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                incr loads
            }
        }
        set fanout [expr {max($fanout, $sinks)}]
    }
    puts "scan: $enable_port reaches $loads pins through $buffers buffers, at most $fanout on a net"
}

# Chains stitched by location link flops on different clock-tree leaves,
# whose clock paths part high in the tree, so on-chip variation leaves the
# shift path short of hold. Once the tree is built, the chains are taken
# apart and stitched again leaf by leaf, the leaves in the order of a walk
# down the tree, so that a chain leaves a leaf mostly for a sibling. The
# walk is cut into equal chains.
proc restitch_scan_chains {clock_port in_port out_port chain_count} {
    set block [ord::get_db_block]

    # old chains, with the buffers that served them alone
    set flops {}
    set old_nets {}
    foreach inst [$block getInsts] {
        if {[is_scan_flop [[$inst getMaster] getName]]} {
            lappend flops $inst
            set iterm [$inst findITerm SI]
            lappend old_nets [$iterm getNet]
            $iterm disconnect
        }
    }
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set bterm [$block findBTerm "${out_port}\[$chain\]"]
        lappend old_nets [$bterm getNet]
        $bterm disconnect
    }
    set removed 0
    foreach net [lsort -unique $old_nets] {
        incr removed [remove_dead_drivers $net]
    }

    # walk of the tree
    set position [bterm_center [$block findBTerm "${in_port}\[0\]"]]
    set order {}
    walk_clock_tree [[$block findBTerm $clock_port] getNet] position order
    if {[llength $order] != [llength $flops]} {
        error "scan: the walk of the tree reached [llength $order] of [llength $flops] scan flops"
    }

    # equal chains, matched to the ports from north to south
    set flop_count [llength $order]
    set segments {}
    set ports {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $flop_count / $chain_count}]
        set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
        set segment [lrange $order $first $last]
        set y 0.0
        foreach inst $segment {
            set y [expr {$y + [lindex [inst_center $inst] 1]}]
        }
        lappend segments [list [expr {$y / [llength $segment]}] $segment]
        lappend ports [list [lindex [bterm_center [$block findBTerm "${in_port}\[$chain\]"]] 1] $chain]
    }
    foreach segment [lsort -real -decreasing -index 0 $segments] port [lsort -real -decreasing -index 0 $ports] {
        set chain [lindex $port 1]
        set net [[$block findBTerm "${in_port}\[$chain\]"] getNet]
        set leaf_changes 0
        set leaf ""
        foreach inst [lindex $segment 1] {
            [$inst findITerm SI] connect $net
            set clock_net [[$inst findITerm CLK] getNet]
            if {$leaf ne "" && $clock_net ne $leaf} {
                incr leaf_changes
            }
            set leaf $clock_net
            set output [$inst findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_[$inst getName]"]
                $output connect $net
            }
        }
        [$block findBTerm "${out_port}\[$chain\]"] connect $net
        puts [format "scan: chain %d restitched with %d flops and %d changes of leaf" \
            $chain [llength [lindex $segment 1]] $leaf_changes]
    }
    puts "scan: $removed buffers of the old chains removed"
}

# A net left without loads loses its buffer, and so on back to a register
# or a port. Returns the number of buffers removed.
proc remove_dead_drivers {net} {
    set removed 0
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return $removed
            }
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return $removed
        }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
    return $removed
}

# Scan flops of each leaf are taken nearest first from the last one taken,
# and the branches below a net in the same way, nearest first.
proc walk_clock_tree {net position_name order_name} {
    upvar 1 $position_name position $order_name order
    set flops {}
    set branches {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_scan_flop $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend flops $inst
        } elseif {[regexp {^(BUF|INV|ICG)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend branches [list $inst [$output getNet]]
                }
            }
        }
    }
    while {[llength $flops]} {
        set index [nearest $flops $position]
        set inst [lindex $flops $index]
        set flops [lreplace $flops $index $index]
        lappend order $inst
        set position [inst_center $inst]
    }
    while {[llength $branches]} {
        set index [nearest [lmap branch $branches {lindex $branch 0}] $position]
        set branch [lindex $branches $index]
        set branches [lreplace $branches $index $index]
        walk_clock_tree [lindex $branch 1] position order
    }
}

proc nearest {insts position} {
    lassign $position x y
    set best 0
    set distance Inf
    set index 0
    foreach inst $insts {
        lassign [inst_center $inst] inst_x inst_y
        set here [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$here < $distance} {
            set distance $here
            set best $index
        }
        incr index
    }
    return $best
}

proc inst_center {inst} {
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
}
