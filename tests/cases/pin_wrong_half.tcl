# deliberate test bug: out_valid mirrored about the die's midline, so an output
# pin stands in the north half among the inputs, for the floorplan check
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]

set bpin [lindex [[$block findBTerm out_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x_min [$box xMin]
set x_max [$box xMax]
set y_min [expr {[$die yMin] + [$die yMax] - [$box yMax]}]
set y_max [expr {[$die yMin] + [$die yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x_min $y_min $x_max $y_max
puts [format "fault: out_valid moved to %.3f um" \
    [expr {($y_min + $y_max) / 2.0 / [$block getDbUnitsPerMicron]}]]

write_db $::env(FAULT_OUTPUT)
