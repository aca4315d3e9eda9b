# deliberate test bug: a plain flop on the block clock, on no scan chain and
# in no spare list, placed in the fill of a copy of the final database for
# the floorplan check
read_db $::env(FAULT_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]
set master [$db findMaster DFFHQNx1_ASAP7_75t_L]

# room for the flop, taken from a run of abutting fillers in one row
set fillers {}
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        lappend fillers [list {*}[$inst getLocation] $inst]
    }
}
set fillers [lsort -integer -index 1 [lsort -integer -index 0 $fillers]]
set run {}
set run_end -1
foreach filler $fillers {
    lassign $filler x y inst
    if {![llength $run] || $y != [lindex $run 0 1] || $x != $run_end} {
        set run {}
    }
    lappend run $filler
    set run_end [expr {$x + [[$inst getMaster] getWidth]}]
    if {$run_end - [lindex $run 0 0] >= [$master getWidth]} {
        break
    }
}
if {![llength $run] || $run_end - [lindex $run 0 0] < [$master getWidth]} {
    puts "fault: no run of fillers wide enough for [$master getName]"
    exit 1
}
lassign [lindex $run 0] x y first
set orient [$first getOrient]
foreach filler $run {
    odb::dbInst_destroy [lindex $filler 2]
}

set inst [odb::dbInst_create $block $master unlisted_flop]
$inst setOrient $orient
$inst setLocation $x $y
$inst setPlacementStatus PLACED
[$inst findITerm CLK] connect [[$block findBTerm clk] getNet]
[$inst findITerm D] connect [[$block findBTerm rst_n] getNet]
puts [format "fault: unlisted_flop placed at %.3f %.3f um in place of %d fillers, clocked by clk" \
    [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}] \
    [llength $run]]

write_db $::env(FAULT_OUTPUT)
