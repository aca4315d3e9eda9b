source [file dirname [info script]]/scan.tcl
set_thread_count $::env(NUM_CORES)

# libraries and netlist
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/$::env(DESKEW_MACRO).lef
read_lef $platform/lef/fakeram7_128x64.lef
read_verilog $::env(SYNTH_NETLIST)
link_design nlc

set db [ord::get_db]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# area to place
# Flops count at the size of their scan twins, which replace them before
# placement.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# die and core
# The die is twice as high as wide. The core width is a whole number of
# 0.27 um steps, so both core sides fall on the site and row grid.
set utilization 0.46
set core_margin 1.08
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {(sqrt($core_margin ** 2 + 2 * $core_area) - $core_margin) / 2}]
set core_width [expr {0.27 * round($core_width / 0.27)}]
if {[info exists ::env(DIE_WIDTH)]} {
    set core_width [expr {$::env(DIE_WIDTH) - 2 * $core_margin}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {2 * $die_width}]
set core_box [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] -core_area $core_box
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $die_width $die_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * ($die_height - 2 * $core_margin))}]]

# macros by master
set deskew {}
set coefficient {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name eq $::env(DESKEW_MACRO)} {
        lappend deskew $inst
    } elseif {$master_name eq "fakeram7_128x64"} {
        lappend coefficient $inst
    }
}
if {[llength $deskew] != 4 || [llength $coefficient] != 1} {
    error "floorplan: expected four deskew SRAMs and one coefficient SRAM"
}

# band of each deskew SRAM
# The band is the one number in the instance names that runs 0 to 3 over the
# four SRAMs.
set numbers [lmap inst $deskew {regexp -all -inline {[0-9]+} [$inst getName]}]
set band_field -1
for {set field 0} {$field < [llength [lindex $numbers 0]]} {incr field} {
    if {[lsort -integer [lmap list $numbers {lindex $list $field}]] eq {0 1 2 3}} {
        set band_field $field
        break
    }
}
if {$band_field < 0} {
    error "floorplan: no band number in [lmap inst $deskew {$inst getName}]"
}
set bands {}
foreach inst $deskew list $numbers {
    lappend bands [list [lindex $list $band_field] $inst]
}

# deskew column
# Each SRAM is mirrored so that its pins face east. Heights are multiples of
# 2.16 um, which keeps the M4 pins on track and the edges on row boundaries.
# COLUMN_X and COLUMN_TOP give the column's west edge from the die's west
# edge and its top from the die's top, and BAND_PITCH the step from band to
# band, in um; the defaults are release 1.0's.
proc setting {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}
set column_x [expr {$core_margin + 0.054 * round(([setting COLUMN_X 10.0] - $core_margin) / 0.054)}]
set column_top [expr {$die_height - [setting COLUMN_TOP 10.0]}]
set band_pitch [setting BAND_PITCH 30.24]
foreach pair [lsort -integer -index 0 $bands] {
    lassign $pair band inst
    set height [expr {double([[$inst getMaster] getHeight]) / $unit}]
    set y [expr {2.16 * floor(($column_top - $height) / 2.16) - $band * $band_pitch}]
    place_macro -macro_name [$inst getName] -location [list $column_x $y] -orientation MY
}

# M5 kept off the deskew pins
# The 128x64 register file's M4 supply stripes end 0.024 um from its signal
# pins, so a via dropped onto a pin brings its M4 enclosure within spacing of
# a stripe end. PIN_EDGE_BLOCKAGE, in um beyond the pin edge, blocks M5 along
# that edge, and the router then leaves each pin on M4 before it turns up.
if {[info exists ::env(PIN_EDGE_BLOCKAGE)]} {
    set m5 [[$db getTech] findLayer M5]
    foreach inst $deskew {
        set box [$inst getBBox]
        set edge [$box xMax]
        odb::dbObstruction_create $block $m5 [expr {$edge - round(0.15 * $unit)}] [$box yMin] \
            [expr {$edge + round($::env(PIN_EDGE_BLOCKAGE) * $unit)}] [$box yMax]
    }
}

# coefficient SRAM on the east core edge at mid height, pins facing west
set inst [lindex $coefficient 0]
set width [expr {double([[$inst getMaster] getWidth]) / $unit}]
set height [expr {double([[$inst getMaster] getHeight]) / $unit}]
set x [expr {$core_margin + 0.054 * floor(($core_width - $width) / 0.054)}]
set y [expr {2.16 * round(($die_height - $height) / 2 / 2.16)}]
place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0

# halos
proc box_microns {inst} {
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {double($value) / $unit}
    }]
}
set halo 2.0
lassign $core_box core_x0 core_y0 core_x1 core_y1
foreach inst [concat $deskew $coefficient] {
    $inst setPlacementStatus FIRM
    lassign [box_microns $inst] x0 y0 x1 y1
    create_blockage -inst [$inst getName] -region [list \
        [expr {max($core_x0, $x0 - $halo)}] [expr {max($core_y0, $y0 - $halo)}] \
        [expr {min($core_x1, $x1 + $halo)}] [expr {min($core_y1, $y1 + $halo)}]]
    puts [format "floorplan: %s %s at (%.3f %.3f)" [$inst getName] [$inst getOrient] $x0 $y0]
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# room in front of the SRAM pins
# Every SRAM input needs about 50 ps of hold at each corner, a few buffers
# each, once the clock tree is built. A strip along each pin edge is kept
# free of placement for them and for the pin escapes. The blockage is soft
# because it holds taps.
set strip 6.0
foreach inst $deskew {
    lassign [box_microns $inst] x0 y0 x1 y1
    create_blockage -soft -region [list \
        [expr {$x1 + $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo + $strip}] [expr {$y1 + $halo}]]
}
lassign [box_microns [lindex $coefficient 0]] x0 y0 x1 y1
create_blockage -soft -region [list \
    [expr {$x0 - $halo - $strip}] [expr {$y0 - $halo}] [expr {$x0 - $halo}] [expr {$y1 + $halo}]]

source [file dirname [info script]]/pins.tcl
source [file dirname [info script]]/pdn.tcl

# results
set results $::env(RESULTS_DIR)
write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
write_verilog $results/2_floorplan.v
