set results $::env(RESULTS_DIR)
set passed 0
set failed 0

proc result {ok item detail} {
    if {$ok} {
        incr ::passed
        puts "PASS $item: $detail"
    } else {
        incr ::failed
        puts "FAIL $item: $detail"
    }
}

proc microns {value} {
    return [expr {double($value) / $::unit}]
}

read_db $::env(CHECK_DATABASE)
set db [ord::get_db]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# die shape
result [expr {abs($die_height - 2 * $die_width) < 0.06}] die_shape \
    [format "%.3f x %.3f um" $die_width $die_height]

# starting utilization
# The floorplan's netlist is read from its DEF, with each flop at the size of
# its scan twin, which is how the floorplan was sized.
set starting_area 0.0
set in_components 0
set file [open $results/2_floorplan.def]
while {[gets $file line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
        set in_components 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
        break
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        regsub {^DFFHQN(x[0-9]_ASAP7_75t_)} $master_name {SDFH\1} master_name
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            result 0 starting_utilization "no master $master_name"
            continue
        }
        set starting_area [expr {$starting_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
close $file
set starting [expr {100 * $starting_area / $core_area}]
if {[info exists ::env(DIE_WIDTH)] && abs($::env(DIE_WIDTH) - 98.82) < 0.001} {
    # a faster grade keeps the outline of release 1.0 and starts fuller
    result [expr {abs($die_width - 98.82) < 0.001 && abs($die_height - 197.64) < 0.001}] die_outline \
        [format "%.3f x %.3f um, frozen at 98.820 x 197.640 um" $die_width $die_height]
    puts [format "note starting_utilization: %.2f%% of the core in the outline of release 1.0" $starting]
} elseif {[info exists ::env(DIE_WIDTH)]} {
    # a derivative with an outline of its own, 2:1 from DIE_WIDTH
    set want_width $::env(DIE_WIDTH)
    set want_height [expr {2 * $want_width}]
    result [expr {abs($die_width - $want_width) < 0.001 && abs($die_height - $want_height) < 0.001}] die_outline \
        [format "%.3f x %.3f um (%.1f um2), set at %.3f x %.3f um" $die_width $die_height \
            [expr {$die_width * $die_height}] $want_width $want_height]
    puts [format "note starting_utilization: %.2f%% of the core (%.1f um2), cells at scan size and macros" \
        $starting $core_area]
} else {
    result [expr {abs($starting - 46.0) <= 0.5}] starting_utilization \
        [format "%.2f%% of the core, target 46%%" $starting]
}

set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} {
        continue
    }
    set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "note placed_utilization: %.2f%% of the core in %s, cells, taps, spares and macros without fill" \
    [expr {100 * $placed_area / $core_area}] [file tail $::env(CHECK_DATABASE)]]

# macros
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
result [expr {[llength $deskew] == 4 && [llength $coefficient] == 1}] macro_count \
    "[llength $deskew] deskew and [llength $coefficient] coefficient SRAMs"

# side of a macro that its signal pins lie on
proc pin_side {inst} {
    set box [$inst getBBox]
    set transform [$inst getTransform]
    set x_sum 0.0
    set count 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                set shape [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
                $transform apply $shape
                set x_sum [expr {$x_sum + ([$shape xMin] + [$shape xMax]) / 2.0}]
                incr count
            }
        }
    }
    set x [expr {$x_sum / $count}]
    if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
        return west
    }
    return east
}

foreach inst $deskew {
    set box [$inst getBBox]
    set side [pin_side $inst]
    result [expr {$side eq "east"}] macro_orientation \
        "[$inst getName] [$inst getOrient], pins face $side"
    set column_x [expr {[info exists ::env(COLUMN_X)] ? $::env(COLUMN_X) : 10.0}]
    result [expr {abs([microns [$box xMin]] - $column_x) <= 1.0}] deskew_column \
        [format "%s west edge %.3f um from the die edge" [$inst getName] [microns [$box xMin]]]
}
set names [lmap inst $deskew {$inst getName}]
set by_height [lmap inst [lsort -command {apply {{a b} {
    expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $deskew] {$inst getName}]
set numbers [lmap name $by_height {regexp -all -inline {[0-9]+} $name}]
set band_order 0
for {set field 0} {$field < [llength [lindex $numbers 0]]} {incr field} {
    if {[lmap list $numbers {lindex $list $field}] eq {0 1 2 3}} {
        set band_order 1
    }
}
result $band_order deskew_band_order "north to south: $by_height"

foreach inst $coefficient {
    set box [$inst getBBox]
    set side [pin_side $inst]
    set center [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    result [expr {$side eq "west"}] macro_orientation \
        "[$inst getName] [$inst getOrient], pins face $side"
    result [expr {[microns [expr {[$core xMax] - [$box xMax]}]] < 0.054
                  && abs($center - $die_height / 2) <= 2.16}] coefficient_place \
        [format "%s east edge %.3f um inside the core, center at %.3f um of %.3f" [$inst getName] \
            [microns [expr {[$core xMax] - [$box xMax]}]] $center $die_height]
}

# macro pins on M4 tracks
set m4 [[$db getTech] findLayer M4]
set grid [$block findTrackGrid $m4]
set track_origin [lindex [$grid getGridPatternY 0] 0]
set track_step [lindex [$grid getGridPatternY 0] 2]
foreach inst [concat $deskew $coefficient] {
    set off 0
    set transform [$inst getTransform]
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                set shape [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
                $transform apply $shape
                if {(([$shape yMin] + [$shape yMax]) / 2 - $track_origin) % $track_step} {
                    incr off
                }
            }
        }
    }
    result [expr {$off == 0}] macro_on_track "[$inst getName]: $off signal pins off the M4 tracks"
}

# halos
set halo [expr {2 * $unit}]
foreach inst [concat $deskew $coefficient] {
    set box [$inst getBBox]
    set keepout [odb::Rect \
        [expr {max([$core xMin], [$box xMin] - $halo)}] \
        [expr {max([$core yMin], [$box yMin] - $halo)}] \
        [expr {min([$core xMax], [$box xMax] + $halo)}] \
        [expr {min([$core yMax], [$box yMax] + $halo)}]]
    set covered 0
    foreach blockage [$block getBlockages] {
        set region [$blockage getBBox]
        if {![$blockage isSoft] && [$region xMin] <= [$keepout xMin] && [$region yMin] <= [$keepout yMin]
            && [$region xMax] >= [$keepout xMax] && [$region yMax] >= [$keepout yMax]} {
            set covered 1
        }
    }
    result $covered halo_blockage "[$inst getName] has a 2 um placement blockage"
    set intruders {}
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock]} {
            continue
        }
        set other_box [$other getBBox]
        if {[$other_box xMax] > [$keepout xMin] && [$other_box xMin] < [$keepout xMax]
            && [$other_box yMax] > [$keepout yMin] && [$other_box yMin] < [$keepout yMax]} {
            lappend intruders [$other getName]
        }
    }
    result [expr {![llength $intruders]}] halo_clear \
        "[$inst getName]: [llength $intruders] cells within 2 um [lrange $intruders 0 4]"
}

# pins
set north {in_sym in_valid in_frame in_hold cfg_in_data cfg_in_valid cfg_in_first cfg_in_last
           rst_n clk scan_en scan_in}
set south {scan_out cfg_out_data cfg_out_valid cfg_out_first cfg_out_last out_valid out_sym}
set expected {}
foreach base [concat $north $south] {
    set bits {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] eq $base} {
            lappend bits [list 0 $bterm]
        } elseif {[regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> name bit] && $name eq $base} {
            lappend bits [list $bit $bterm]
        }
    }
    if {![llength $bits]} {
        result 0 pin_order "no port $base"
    }
    foreach pair [lsort -integer -index 0 $bits] {
        lappend expected [list [lindex $pair 1] [expr {$base in $north ? "INPUT" : "OUTPUT"}]]
    }
}
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
result [expr {$signal_ports == [llength $expected]}] pin_count \
    "[llength $expected] ports in the order list, $signal_ports in the design"

set midline [expr {[$die dy] / 2.0}]
set last_y [expr {[$die yMax] + 1}]
set last_bottom [expr {[$die yMax] + 1}]
set misses {}
foreach pair $expected {
    lassign $pair bterm direction
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        lappend misses "$name has [llength $bpins] pins"
        continue
    }
    set boxes [[lindex $bpins 0] getBoxes]
    set box [lindex $boxes 0]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {[llength $boxes] != 1 || [[$box getTechLayer] getName] ne "M4"} {
        lappend misses "$name is not one M4 shape"
    }
    if {[$box xMin] != [$die xMin]} {
        lappend misses "$name is not on the west edge"
    }
    if {[$bterm getIoType] ne $direction} {
        lappend misses "$name is [$bterm getIoType]"
    }
    if {($direction eq "INPUT") != ($y > $midline)} {
        lappend misses [format "%s at %.3f um is on the wrong side of the midline" $name [microns $y]]
    }
    if {$y >= $last_y} {
        lappend misses [format "%s at %.3f um is out of order" $name [microns $y]]
    } elseif {[$box yMax] > $last_bottom} {
        lappend misses [format "%s at %.3f um overlaps the pin above it" $name [microns $y]]
    }
    set last_y $y
    set last_bottom [$box yMin]
}
result [expr {![llength $misses]}] pin_order \
    "[llength $misses] misses on the west edge [lrange $misses 0 4]"

# routing layers
set limits [open signoff/nlc.limits.toml]
regexp {\ntop_layer\s*=\s*"(\w+)"} [read $limits] -> top_layer
close $limits
set tech [$db getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set min_level [$block getMinRoutingLayer]
set max_level [$block getMaxRoutingLayer]
result [expr {$min_level >= 1 && $max_level == $top_level}] signal_layers \
    "M$min_level to M$max_level, top layer $top_layer"
set clock_max [$block getMaxLayerForClock]
result [expr {$clock_max > 0 && $clock_max <= $top_level}] clock_layers "up to M$clock_max"
set high_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getRoutingLevel] > $top_level} {
                incr high_shapes
            }
        }
    }
}
result [expr {$high_shapes == 0}] grid_layers "$high_shapes supply shapes above $top_layer"

# scan chains
# Each chain is followed from its scan input through buffers and inverters
# to one scan input pin of a flop, and on from that flop's output, to its
# scan output. Timing repair can turn a buffer on a chain into a pair of
# inverters, and functional outputs reached on the way are passed by.
proc buffered_loads {net} {
    set loads {}
    set ports {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                lappend loads $iterm
            }
        }
    }
    return [list $loads $ports]
}

# spare cells
# Where SPARE_LIST names a list, exactly its flops are exempt from the
# chains, and with SPARE_USED_LIST those of the spares that a change in the
# metal layers uses as well. Each listed cell must be in the database as
# listed, so that a stale list fails. A used spare is checked as a spare by
# the name that it had before the change. SPARE_LATE_MODULES names modules
# that a stage after the clock tree places: on a database before that stage
# their cells must be absent, and are counted as not yet placed.
proc read_spares {path used} {
    set found {}
    set misses {}
    set listed 0
    if {[catch {open $path} file]} {
        return [list 0 {} [list "cannot read $path"]]
    }
    set pattern {^(\S+)\s+(\S+)\s+-?[0-9]+\.[0-9]{3}\s+-?[0-9]+\.[0-9]{3}\s+\S+$}
    if {$used} {
        set pattern {^(\S+)\s+(\S+)\s+-?[0-9]+\.[0-9]{3}\s+-?[0-9]+\.[0-9]{3}\s+\S+\s+(\S+)(?:\s+[^\s=|]+=\S+)*\s+\|\s+\S.*$}
    }
    set number 0
    while {[gets $file line] >= 0} {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        incr listed
        set original ""
        if {![regexp $pattern $line -> name cell original]} {
            lappend misses "line $number cannot be read"
            continue
        }
        if {!$used} {
            set original $name
        }
        set inst [$::block findInst $name]
        set module [lindex [split $line] end]
        if {$inst eq "NULL" && !$used && [lsearch -exact $::late_modules $module] >= 0} {
            incr ::late_cells
            dict set ::late_found $module 1
        } elseif {$inst eq "NULL"} {
            lappend misses "$name is not in the database"
        } elseif {[lsearch -exact $::late_modules $module] >= 0 && !$used} {
            lappend misses "$name of late module $module is already placed"
        } elseif {[[$inst getMaster] getName] ne $cell} {
            lappend misses "$name is [[$inst getMaster] getName], listed as $cell"
        } elseif {![regexp {^(DFFHQNx|NAND[0-9]|NOR[0-9]|INVx|BUFx|AO22x|XN?OR2x|AOI[0-9]|OAI[0-9]|TIELOx)\w*_ASAP7_75t_} $cell]} {
            lappend misses "$name is a $cell, of no spare kind"
        } elseif {![regexp {^spare(_[a-z]+)*_[0-9]+_[0-9]+_[a-z]+[0-9]*$} $original]} {
            lappend misses [expr {$used ? "$name was $original, not named as a spare" : "$name is not named as a spare"}]
        } else {
            dict set found $name 1
        }
    }
    close $file
    if {!$listed} {
        lappend misses "no cells in $path"
    }
    return [list $listed $found $misses]
}

set spare_list [expr {[info exists ::env(SPARE_LIST)] ? $::env(SPARE_LIST) : ""}]
set late_modules [expr {[info exists ::env(SPARE_LATE_MODULES)] ? $::env(SPARE_LATE_MODULES) : ""}]
set late_cells 0
set late_found {}
set spare_used_list [expr {[info exists ::env(SPARE_USED_LIST)] ? $::env(SPARE_USED_LIST) : ""}]
set spares {}
set spare_misses {}
set listed 0
if {$spare_list ne ""} {
    lassign [read_spares $spare_list 0] listed spares spare_misses
    foreach module $late_modules {
        if {![dict exists $late_found $module]} {
            lappend spare_misses "late module $module is not in $spare_list"
        }
    }
}
set used_spares {}
set used_misses {}
set used_listed 0
if {$spare_used_list ne ""} {
    lassign [read_spares $spare_used_list 1] used_listed used_spares used_misses
    if {$spare_list eq ""} {
        lappend used_misses "no SPARE_LIST beside it"
    }
    foreach name [dict keys $used_spares] {
        if {[dict exists $spares $name]} {
            lappend used_misses "$name is in both lists"
        }
    }
}

set flops {}
set plain_flops {}
set exempt 0
set used_exempt 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} {
        dict set flops [$inst getName] 0
    } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master_name]} {
        if {[dict exists $spares [$inst getName]]} {
            incr exempt
        } elseif {[dict exists $used_spares [$inst getName]]} {
            incr used_exempt
        } else {
            lappend plain_flops [$inst getName]
        }
    }
}
if {$spare_list ne ""} {
    result [expr {$listed && ![llength $spare_misses]}] spare_list \
        "[dict size $spares] of $listed listed cells found as listed[expr {$late_cells ? ", $late_cells of late modules not yet placed" : ""}], $exempt spare flops exempted from the chains [lrange $spare_misses 0 3]"
}
if {$spare_used_list ne ""} {
    result [expr {$used_listed && ![llength $used_misses]}] spare_used_list \
        "[dict size $used_spares] of $used_listed used spares found as listed, $used_exempt of them flops exempted from the chains [lrange $used_misses 0 3]"
}
result [expr {![llength $plain_flops]}] scan_flops \
    "[dict size $flops] scan flops, [llength $plain_flops] others [lrange $plain_flops 0 4]"

set lengths {}
set chain_misses {}
for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend chain_misses "no scan_in\[$chain\]"
        continue
    }
    set net [$bterm getNet]
    set length 0
    while {1} {
        lassign [buffered_loads $net] loads ports
        set inputs {}
        foreach iterm $loads {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend inputs $iterm
            }
        }
        if {[llength $ports] || ![llength $inputs]} {
            if {[llength $ports] != 1 || [lindex $ports 0] ne "scan_out\[$chain\]" || [llength $inputs]} {
                lappend chain_misses "chain $chain ends at {$ports} after $length flops"
            }
            break
        }
        if {[llength $inputs] > 1} {
            lappend chain_misses "chain $chain forks after $length flops"
            break
        }
        set inst [[lindex $inputs 0] getInst]
        set name [$inst getName]
        if {![dict exists $flops $name] || [dict get $flops $name]} {
            lappend chain_misses "chain $chain meets $name twice or off the scan flops"
            break
        }
        dict set flops $name 1
        incr length
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend chain_misses "chain $chain stops at $name"
            break
        }
    }
    lappend lengths $length
}
set unchained [llength [lsearch -all [dict values $flops] 0]]
result [expr {![llength $chain_misses] && !$unchained}] scan_chains \
    "lengths {$lengths}, $unchained flops outside the chains [lrange $chain_misses 0 3]"
result [expr {[llength $lengths] == 8 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] \
    scan_balance "eight chains within one flop of each other"

set enable_misses 0
lassign [buffered_loads [[$block findBTerm scan_en] getNet]] loads ports
set enabled [dict create]
foreach iterm $loads {
    if {[[$iterm getMTerm] getName] eq "SE"} {
        dict set enabled [[$iterm getInst] getName] 1
    }
}
foreach name [dict keys $flops] {
    if {![dict exists $enabled $name]} {
        incr enable_misses
    }
}
result [expr {$enable_misses == 0}] scan_enable "$enable_misses scan flops off scan_en"

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
