# deliberate test bug: out_valid moved north until it overlaps half of the pin
# above it, still below that pin's centre, for the floorplan check
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]

set bpin [lindex [[$block findBTerm out_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set center [expr {([$box yMin] + [$box yMax]) / 2}]
set above ""
foreach bterm [$block getBTerms] {
    foreach other [$bterm getBPins] {
        set other_box [lindex [$other getBoxes] 0]
        if {[$other_box xMin] == [$box xMin] && [$other_box yMin] > $center
            && ($above eq "" || [$other_box yMin] < [$above yMin])} {
            set above $other_box
        }
    }
}
set height [expr {[$box yMax] - [$box yMin]}]
set layer [$box getTechLayer]
set x_min [$box xMin]
set x_max [$box xMax]
set y_max [expr {[$above yMin] + $height / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x_min [expr {$y_max - $height}] $x_max $y_max
puts [format "fault: out_valid moved to %.3f um, overlapping the pin above by half its height" \
    [expr {($y_max - $height / 2.0) / [$block getDbUnitsPerMicron]}]]

write_db $::env(FAULT_OUTPUT)
