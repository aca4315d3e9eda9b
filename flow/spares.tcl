set_thread_count $::env(NUM_CORES)
set results $::env(RESULTS_DIR)

# SPARE_START and SPARE_RESULT let a layout add modules to a later stage's
# database, SPARE_MOVED_ONLY those whose anchors SPARE_KEEPOUT_MOVE moves.
set start $results/3_place.odb
if {[info exists ::env(SPARE_START)]} {
    set start $::env(SPARE_START)
}
set result 3_spares
if {[info exists ::env(SPARE_RESULT)]} {
    set result $::env(SPARE_RESULT)
}
set moved_only [info exists ::env(SPARE_MOVED_ONLY)]
read_db $start

set db [ord::get_db]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# module contents
# The library has no multiplexer, so an AO22 with the spare inverter on its
# select serves as one.
set module_cells {
    dff0 DFFHQNx1_ASAP7_75t_L
    dff1 DFFHQNx1_ASAP7_75t_L
    nand0 NAND2x1_ASAP7_75t_L
    nand1 NAND2x1_ASAP7_75t_L
    nor0 NOR2x1_ASAP7_75t_L
    nor1 NOR2x1_ASAP7_75t_L
    inv0 INVx1_ASAP7_75t_L
    inv1 INVx1_ASAP7_75t_L
    buf0 BUFx2_ASAP7_75t_L
    mux0 AO22x1_ASAP7_75t_L
    xor0 XOR2x1_ASAP7_75t_L
    aoi0 AOI21x1_ASAP7_75t_L
    oai0 OAI21x1_ASAP7_75t_L
}

# keep-outs
# Module anchors stay clear of the SRAMs and their channels.
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [expr {4 * $unit}]
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
# SPARE_KEEPOUT_MOVE moves an anchor that falls in the coefficient SRAM's
# keep-out to the nearest point beyond it, where the grid would otherwise
# leave the registers beside that SRAM over 14 um from a spare. The deskew
# column's keep-out is covered by the strip modules instead.
set movable {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $::env(DESKEW_MACRO)} {
        set box [$inst getBBox]
        set halo [expr {4 * $unit}]
        lappend movable [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
proc moved_out {x y} {
    set core [[ord::get_db_block] getCoreArea]
    set row [expr {round(0.27 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    foreach box $::movable {
        lassign $box x0 y0 x1 y1
        if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
            continue
        }
        set best {}
        set best_distance 1e12
        foreach {nx ny} [list [expr {$x0 - 1}] $y [expr {$x1 + 1}] $y $x [expr {$y0 - 1}] $x [expr {$y1 + 1}]] {
            if {$nx < [$core xMin] || $nx > [$core xMax] || $ny < [$core yMin] || $ny > [$core yMax] - $row} {
                continue
            }
            if {[kept_out $nx $ny]} {
                continue
            }
            set distance [expr {abs($nx - $x) + abs($ny - $y)}]
            if {$distance < $best_distance} {
                set best [list $nx $ny]
                set best_distance $distance
            }
        }
        return $best
    }
    return {}
}
proc kept_out {x y} {
    foreach box $::keepouts {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# regions of the configuration unit and the control logic
# Their registers keep their names, so each region is the middle half of
# those registers in each direction.
proc register_span {patterns} {
    set xs {}
    set ys {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lassign [$inst getLocation] x y
                lappend xs $x
                lappend ys $y
                break
            }
        }
    }
    if {[llength $xs] < 10} {
        error "spares: no registers match $patterns"
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set low [expr {[llength $xs] / 4}]
    set high [expr {[llength $xs] - 1 - $low}]
    return [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}

# anchors
# An even grid over the core, then a denser grid over each region.
set anchors {}
proc grid_anchors {name x0 y0 x1 y1 columns rows} {
    set placed 0
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set x [expr {int($x0 + ($column + 0.5) * ($x1 - $x0) / $columns)}]
            set y [expr {int($y0 + ($row + 0.5) * ($y1 - $y0) / $rows)}]
            set moved 0
            if {[kept_out $x $y]} {
                if {![info exists ::env(SPARE_KEEPOUT_MOVE)]} {
                    continue
                }
                set moved_to [moved_out $x $y]
                if {$moved_to eq ""} {
                    continue
                }
                lassign $moved_to x y
                set moved 1
            }
            if {$::moved_only && !$moved} {
                continue
            }
            lappend ::anchors ${name}_${column}_${row} $x $y
            incr placed
        }
    }
    puts [format "spares: %d modules of %s over %.1f x %.1f um" $placed $name \
        [expr {double($x1 - $x0) / [[ord::get_db_block] getDbUnitsPerMicron]}] \
        [expr {double($y1 - $y0) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}
grid_anchors spare [$core xMin] [$core yMin] [$core xMax] [$core yMax] 5 10
grid_anchors spare_config {*}[register_span {u_config.*}] 2 3
grid_anchors spare_control {*}[register_span {u_marker.* u_reset.* u_sideband.*}] 2 2

# strip in front of the deskew column
# The grid's first column falls on the deskew column in a narrow outline,
# which leaves the port registers in the strip between the west edge and
# the column far from any module. SPARE_STRIP gives a step in um for modules
# along the west core edge, from one step south of the column to one step
# north of it within the core; by default there are none.
if {[info exists ::env(SPARE_STRIP)]} {
    set step [expr {round($::env(SPARE_STRIP) * $unit)}]
    set south 1e12
    set north -1e12
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::env(DESKEW_MACRO)} {
            set south [expr {min($south, [[$inst getBBox] yMin])}]
            set north [expr {max($north, [[$inst getBBox] yMax])}]
        }
    }
    set row [expr {round(0.27 * $unit)}]
    set south [expr {max([$core yMin], $south - $step)}]
    set north [expr {min([$core yMax] - $row, $north + $step)}]
    set count [expr {round(double($north - $south) / $step) + 1}]
    set pitch [expr {double($north - $south) / ($count - 1)}]
    for {set index 0} {$index < $count} {incr index} {
        lappend anchors spare_strip_0_$index [$core xMin] [expr {int($south + $index * $pitch)}]
    }
    puts [format "spares: %d modules of spare_strip, %.1f um apart along the west core edge" \
        $count [expr {$pitch / $unit}]]
}

# modules
# Every input is tied low by the module's own tie cell and every output is
# left open. The flops' clocks are tied as well, so that they cost no clock
# power and stay off the tree and the scan chains. Gates, tie cells and tie
# nets are kept from repair. Flops are not, because the tree builder stops on
# a kept register.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set count 0
set restored 0
foreach {name x y} $anchors {
    # a module that an earlier spare stage made is put back on its anchor,
    # where a placement region may have pushed it aside
    set tie [$block findInst ${name}_tie]
    if {$tie ne "NULL"} {
        $tie setLocation $x $y
        set offset 0
        foreach {kind cell} $module_cells {
            set inst [$block findInst ${name}_$kind]
            set offset [expr {$offset + [[$inst getMaster] getWidth]}]
            $inst setLocation [expr {$x + $offset}] $y
        }
        incr restored
        continue
    }
    set tie [odb::dbInst_create $block $tie_master ${name}_tie]
    set net [odb::dbNet_create $block ${name}_tie_low]
    [$tie findITerm L] connect $net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch true
    set offset 0
    foreach {kind cell} $module_cells {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} {
            error "spares: no cell $cell"
        }
        set inst [odb::dbInst_create $block $master ${name}_$kind]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$mterm getIoType] eq "INPUT"} {
                [$inst findITerm [$mterm getName]] connect $net
            }
        }
        set offset [expr {$offset + [$master getWidth]}]
        $inst setLocation [expr {$x + $offset}] $y
        $inst setPlacementStatus PLACED
        if {![string match dff* $kind]} {
            $inst setDoNotTouch true
        }
        incr count
    }
    $net setDoNotTouch true
    incr count
}
puts "spares: [expr {[llength $anchors] / 3 - $restored}] modules, $count cells"
if {$restored} {
    puts "spares: $restored modules put back on their anchors"
}

# input register regions
# They serve global placement. A later stage drops them, since the legalizer
# would keep spare modules out of them.
if {$moved_only} {
    foreach region [$block getRegions] {
        if {[string match input_registers_* [$region getName]]} {
            foreach group [$region getGroups] {
                odb::dbGroup_destroy $group
            }
            odb::dbRegion_destroy $region
        }
    }
}

# legal placement
global_connect
detailed_placement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# reports
set cells 0
foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]} {
        incr cells
    }
}
puts [format "spares: %d cells in all, %.2f%% of them spares" $cells [expr {100.0 * $count / $cells}]]

write_db $results/$result.odb
write_def $results/$result.def
write_verilog $results/$result.v
