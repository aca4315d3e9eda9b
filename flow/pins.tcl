# pin order
# Ports are listed north to south by name, each bus with its bits ascending.
# The symbol buses hold the corners and the scan ports meet at the midline.
set north_ports {in_sym in_valid in_frame in_hold cfg_in_data cfg_in_valid cfg_in_first
                 cfg_in_last rst_n clk scan_en scan_in}
set south_ports {scan_out cfg_out_data cfg_out_valid cfg_out_first cfg_out_last out_valid out_sym}

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die_height [expr {double([[$block getDieArea] yMax]) / $unit}]

set bits [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set base [$bterm getName]
    set bit 0
    regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> base bit
    dict lappend bits $base [list $bit $bterm]
}

proc edge_order {bits names direction} {
    set order {}
    foreach name $names {
        if {![dict exists $bits $name]} {
            error "pins: no port $name"
        }
        foreach pair [lsort -integer -index 0 [dict get $bits $name]] {
            set bterm [lindex $pair 1]
            if {[$bterm getIoType] ne $direction} {
                error "pins: [$bterm getName] is not an $direction"
            }
            lappend order $bterm
        }
    }
    return $order
}
set inputs [edge_order $bits $north_ports INPUT]
set outputs [edge_order $bits $south_ports OUTPUT]
foreach name [concat $north_ports $south_ports] {
    set bits [dict remove $bits $name]
}
if {[dict size $bits]} {
    error "pins: ports [dict keys $bits] have no place in the order"
}

# spread over each half on M4 tracks
proc place_edge_pins {bterms top bottom} {
    set pitch [expr {($top - $bottom) / [llength $bterms]}]
    set index 0
    foreach bterm $bterms {
        set y [expr {$top - ($index + 0.5) * $pitch}]
        set y [expr {0.012 + 0.048 * round(($y - 0.012) / 0.048)}]
        place_pin -pin_name [$bterm getName] -layer M4 -location [list 0 $y] \
            -force_to_die_boundary
        incr index
    }
}
place_edge_pins $inputs $die_height [expr {$die_height / 2}]
place_edge_pins $outputs [expr {$die_height / 2}] 0
puts [format "pins: %d inputs and %d outputs on the west edge, %.3f and %.3f um apart" \
    [llength $inputs] [llength $outputs] \
    [expr {$die_height / 2 / [llength $inputs]}] [expr {$die_height / 2 / [llength $outputs]}]]
