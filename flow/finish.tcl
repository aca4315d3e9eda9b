set_thread_count $::env(NUM_CORES)
set results $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/results.tcl
set start $results/5_2_route.odb
if {[info exists ::env(FINAL_START)]} {
    set start $::env(FINAL_START)
}
read_db $start
set_layout_rules
set ::clock_tree_built 1
read_constraints

# fill
# Plain fillers of both thresholds only: decap cells carry M1 inside and
# would be placed under finished wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# every row filled
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set row_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
puts [format "final: rows %.1f um2, cells and fill %.1f um2, %.3f%% left empty" \
    [expr {$row_area / $unit / $unit}] [expr {$cell_area / $unit / $unit}] \
    [expr {100 * (1 - $cell_area / $row_area)}]]

# router and wiring checks on the filled layout
check_routed_rules $results/6_final_drc.rpt
set violations [count_violations $results/6_final_drc.rpt]
set faults [count_wiring_faults]
set antennas [check_antennas -report_file $results/6_final_antenna.rpt]
puts "final: $violations router violations, $faults wiring faults, $antennas antenna violations"

# supply feed points
# The chip grid's M8 pairs cross the block's M7 straps every 10.8 um, VSS
# below VDD at the spacing of the M7 pairs, the first pair 5.4 um above the
# die's lower edge. Each crossing feeds the M7 strap of its own net.
set sources [open $results/6_final_sources.toml w]
foreach {name shift} {VSS 0.0 VDD 0.768} {
    set points {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
            for {set y [expr {5.4 + $shift}]} {$y * $unit < [$box yMax]} {set y [expr {$y + 10.8}]} {
                if {$y * $unit > [$box yMin]} {
                    lappend points [list $x $y]
                }
            }
        }
    }
    set points [lsort -real -index 0 [lsort -real -index 1 $points]]
    set entries [lmap point $points {format {["M7", %.3f, %.3f]} {*}$point}]
    puts $sources "sources.$name = \[[join $entries {, }]\]"
    puts "final: [llength $points] feed points on $name"
}
close $sources

# results, then timing on extracted wires
write_final_results $results $platform $scenes
