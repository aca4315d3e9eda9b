set_thread_count $::env(NUM_CORES)
set results $::env(RESULTS_DIR)
read_db $results/5_2_route.odb
set block [ord::get_db_block]
set db [ord::get_db]

# slower clock leaves
# Each register of ECO_SLOWER_LEAVES takes its clock later: the leaf buffer
# that drives its clock pin goes from the SLVT to the LVT cell of the same
# size. Both have one footprint and one set of pins, so the wires stay as
# routed.
set by_name [dict create]
foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
foreach name $::env(ECO_SLOWER_LEAVES) {
    if {![dict exists $by_name $name]} {
        error "eco: no register $name"
    }
    set register [dict get $by_name $name]
    set net [[$register findITerm CLK] getNet]
    set leaf ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf [$iterm getInst]
        }
    }
    if {$leaf eq ""} {
        error "eco: no driver on the clock net of $name"
    }
    set master [$leaf getMaster]
    if {![regsub {_SL$} [$master getName] _L slower]} {
        error "eco: the leaf [$leaf getName] of $name is [$master getName], not an SLVT cell"
    }
    set slower_master [$db findMaster $slower]
    if {$slower_master eq "NULL" || [$slower_master getWidth] != [$master getWidth]
            || [$slower_master getHeight] != [$master getHeight]} {
        error "eco: $slower does not share the footprint of [$master getName]"
    }
    $leaf swapMaster $slower_master
    puts "eco: [$leaf getName] [$master getName] to $slower, the leaf of $name and [expr {[llength [$net getITerms]] - 1}] registers"
}

# faster drivers
# Each cell of ECO_FASTER_DRIVERS goes from the LVT to the SLVT cell of the
# same size, for a net whose slew the sign-off finds over its limit. The
# scan enable's buffers are such cells: the functional and shift
# constraints both hold scan_en constant, so the flow's repairs after
# placement do not see their slew, while the sign-off's electrical check
# does.
if {[info exists ::env(ECO_FASTER_DRIVERS)]} {
    foreach name $::env(ECO_FASTER_DRIVERS) {
        if {![dict exists $by_name $name]} {
            error "eco: no cell $name"
        }
        set driver [dict get $by_name $name]
        set master [$driver getMaster]
        if {![regsub {_L$} [$master getName] _SL faster]} {
            error "eco: $name is [$master getName], not an LVT cell"
        }
        set faster_master [$db findMaster $faster]
        if {$faster_master eq "NULL" || [$faster_master getWidth] != [$master getWidth]
                || [$faster_master getHeight] != [$master getHeight]} {
            error "eco: $faster does not share the footprint of [$master getName]"
        }
        $driver swapMaster $faster_master
        puts "eco: $name [$master getName] to $faster"
    }
}

write_db $results/5_3_eco.odb
