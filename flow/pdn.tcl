# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core_left [expr {double([[$block getCoreArea] xMin]) / $unit}]
set column_left 1e9
set column_right -1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(DESKEW_MACRO)} {
        set column_left [expr {min($column_left, double([[$inst getBBox] xMin]) / $unit)}]
        set column_right [expr {max($column_right, double([[$inst getBBox] xMax]) / $unit)}]
    }
}

# core grid
# M7 pairs every 10.8 um carry the supply pins, with one pair centered on the
# deskew column.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
set column_pair [expr {($column_left + $column_right) / 2 - $core_left - 0.656}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 \
    -offset [format %.3f [expr {fmod($column_pair, 10.8)}]]

# denser M7 over the deskew column
# A deskew SRAM draws 9.4 mW / 0.7 V = 13.4 mA, so the column takes 0.46 mA per um. Fed every 10.8 um, n M7
# straps of 0.74 ohm/um drop 5.0 mV / n, and three at 2.7 um leave 1.7 mV of the 21 mV budget.
foreach shift {-2.7 2.7} {
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 \
        -offset [format %.3f [expr {$column_pair + $shift}]] -number_of_straps 1
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# deskew SRAMs
# M5 every 1.35 um holds each V4 pair on the M4 supply pins to 0.7 mV.
define_pdn_grid -name deskew -macro -cells $::env(DESKEW_MACRO) -halo 2 -voltage_domains CORE
add_pdn_stripe -grid deskew -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_stripe -grid deskew -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_connect -grid deskew -layers {M4 M5}
add_pdn_connect -grid deskew -layers {M5 M6}
add_pdn_connect -grid deskew -layers {M6 M7} -cut_pitch 0.078

# coefficient SRAM
# Its east edge is the core edge, so the last pair of straps must stay inside.
define_pdn_grid -name coefficient -macro -cells fakeram7_128x64 -halo 2 -voltage_domains CORE
set width [expr {double([[[ord::get_db] findMaster fakeram7_128x64] getWidth]) / $unit}]
add_pdn_stripe -grid coefficient -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0 \
    -number_of_straps [expr {int(($width - 1.0 - 0.312) / 2.7) + 1}]
add_pdn_stripe -grid coefficient -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_connect -grid coefficient -layers {M4 M5}
add_pdn_connect -grid coefficient -layers {M5 M6}
add_pdn_connect -grid coefficient -layers {M6 M7} -cut_pitch 0.078

pdngen
