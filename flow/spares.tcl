set_thread_count $::env(NUM_CORES)
set results $::env(RESULTS_DIR)
read_db $results/3_place.odb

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
            if {[kept_out $x $y]} {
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
foreach {name x y} $anchors {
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
puts "spares: [expr {[llength $anchors] / 3}] modules, $count cells"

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

write_db $results/3_spares.odb
write_def $results/3_spares.def
write_verilog $results/3_spares.v
