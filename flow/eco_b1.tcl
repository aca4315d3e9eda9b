set_thread_count $::env(NUM_CORES)
set results $::env(RESULTS_DIR)
set start $::env(ECO_START)
source [file dirname [info script]]/timing.tcl
read_db $start.odb
set_layout_rules

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set changed_nets {}

# registers by their name in the RTL
# Synthesis appends the kind of flop after a dollar sign, so the part before
# it names the register. The database escapes the brackets of bus bits.
array set register {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set base [lindex [split $name \$] 0]
    if {$base ne $name && [[$inst getMaster] getName] ne "TIELOx1_ASAP7_75t_L"} {
        set register($base) $inst
    }
}
proc register_pin {base pin} {
    if {![info exists ::register($base)]} {
        error "eco: no register $base"
    }
    set iterm [$::register($base) findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: $base has no connected pin $pin"
    }
    return $iterm
}

proc distance {x0 y0 x1 y1} {
    return [expr {(abs($x0 - $x1) + abs($y0 - $y1)) / double($::unit)}]
}
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# terms of the change
# Each term is a register input or output that revision B has. The queue's
# first stage packs opcode, status, argument, data and length from bit 33
# down, so the reply's status is bits 29:27, its argument bits 26:19 and its
# data bits 18:3. Length bit 0 is set for an ok register read (opcode 2).
set queue u_config.u_queue
set tap_pins(valid) [register_pin $queue.delay_valid D]
set tap_pins(read_ok) [register_pin "$queue.delay_entry\[0\]" D]
foreach bit {0 1 2} {
    set tap_pins(status$bit) [register_pin "$queue.delay_entry\[[expr {27 + $bit}]\]" D]
}
foreach bit {0 1 2 3 4 5 6 7} {
    set tap_pins(argument$bit) [register_pin "$queue.delay_entry\[[expr {19 + $bit}]\]" D]
}
set tap_pins(word_valid_n) [register_pin u_config.in_valid QN]
set tap_pins(word_first_n) [register_pin u_config.in_first QN]
set tap_pins(open_n) [register_pin u_config.u_parser.open QN]
set data_pins(refused) [register_pin "$queue.delay_entry\[14\]" D]
set data_pins(dropped) [register_pin "$queue.delay_entry\[15\]" D]
foreach name [array names tap_pins] {
    set signal($name) [$tap_pins($name) getNet]
    set places($name) [list [centre [$tap_pins($name) getInst]]]
}

# reset
# The configuration unit's reset is the registered rst_n, whose QN is active
# low. It is taken from the copy in its buffer tree that lies nearest the
# queue's first stage.
set target [centre [$data_pins(refused) getInst]]
set reset_nets [list [[register_pin u_port_in.reset QN] getNet]]
set best ""
for {set index 0} {$index < [llength $reset_nets]} {incr index} {
    set net [lindex $reset_nets $index]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUFx* [[$inst getMaster] getName]]} {
            lappend reset_nets [[$inst findITerm Y] getNet]
        }
        set far [distance {*}[centre $inst] {*}$target]
        if {$best eq "" || $far < $best} {
            set best $far
            set signal(reset_n) $net
            set places(reset_n) [list [centre $inst]]
        }
    }
}
puts [format "eco: reset taken from %s, %.1f um from the queue" [$signal(reset_n) getName] $best]

# constant data bits
# Bits 12:11 of every reply are 0 in revision B: the registers' read data
# there are constant registers.
foreach bit {11 12} {
    set net [[register_pin "u_config.u_registers.reply_data\[$bit\]" D] getNet]
    set drivers [lmap iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        [[$iterm getInst] getMaster] getName
    }]
    if {$drivers ne "TIELOx1_ASAP7_75t_L"} {
        error "eco: reply_data\[$bit\] is driven by $drivers, not by a tie cell"
    }
}

# clock leaf
# The flag registers join the leaf of the first stage's data bits, which
# must reach the clock port through buffers only.
set leaf [[[$data_pins(refused) getInst] findITerm CLK] getNet]
set net $leaf
while {[$net getBTerms] eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match {*BUF*} [[$driver getMaster] getName]]} {
        error "eco: clock net [$net getName] is not an ungated leaf"
    }
    set net [[$driver findITerm A] getNet]
}
puts "eco: clock leaf [$leaf getName], [llength [$leaf getITerms]] pins"

# spare cells
# Each module has a tie cell whose net holds every input low. The gates of
# the change are given by function, and each is taken from the free spare
# cell nearest its terms that can serve: a NOR from an AOI21 with both AND
# inputs joined, a NAND from an AOI21 or OAI21 with one input left tied, an
# AND or OR from the AO22.
array set spare_kind {}
array set spare_module {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare\w*_\d+_\d+)_([a-z]+)\d*$} [$inst getName] -> module kind] && $kind ne "tie"} {
        set spare_kind($inst) $kind
        set spare_module($inst) $module
    }
}

# pins for each function, by kind of spare: inputs in order, then output
set forms {
    NOR2  nor  {A B Y}
    NOR2  aoi  {{A1 A2} B Y}
    NAND2 nand {A B Y}
    NAND2 aoi  {A1 A2 Y}
    NAND2 oai  {A2 B Y}
    INV   inv  {A Y}
    AND2  mux  {A1 A2 Y}
    OR2   mux  {{A1 A2} {B1 B2} Y}
    OAI21 oai  {A1 A2 B Y}
    FLOP  dff  {D QN}
}

# the change, in the order its terms are formed
# Each flag is a spare flop without reset, so reset, set and clear reach it
# through gates as a function of its own output. The clear and the sampling
# of the flags into data bits 12:11 happen on the same edge.
set gates {
    argument_13_zero     NOR2  {argument1 argument3}
    argument_45_zero     NOR2  {argument4 argument5}
    argument_67_zero     NOR2  {argument6 argument7}
    argument_02_n        NAND2 {argument0 argument2}
    read_ok_n            NAND2 {valid read_ok}
    read_five_low        NOR2  {argument_02_n read_ok_n}
    argument_high_n      NAND2 {argument_13_zero argument_45_zero}
    read_five_n          NAND2 {read_five_low argument_67_zero}
    status_read          NOR2  {read_five_n argument_high_n}
    status_read_n        INV   {status_read}
    status_any_low       OR2   {status0 status1}
    refused_set_n        OAI21 {status_any_low status2 valid}
    refused_kept         OAI21 {refused_flag_n status_read refused_set_n}
    refused_next         AND2  {refused_kept reset_n}
    refused_flag_n       FLOP  {refused_next}
    refused_data         NOR2  {refused_flag_n status_read_n}
    word_late_n          NAND2 {word_first_n open_n}
    dropped_set_n        OR2   {word_valid_n word_late_n}
    dropped_kept         OAI21 {dropped_flag_n status_read dropped_set_n}
    dropped_next         AND2  {dropped_kept reset_n}
    dropped_flag_n       FLOP  {dropped_next}
    dropped_data         NOR2  {dropped_flag_n status_read_n}
}

# flag registers
# Both come from the module nearest the data bits that they feed.
set best ""
foreach inst [array names spare_kind] {
    if {$spare_kind($inst) ne "dff" || ![string match *_dff0 [$inst getName]]} {
        continue
    }
    set far [distance {*}[centre $inst] {*}$target]
    if {$best eq "" || $far < $best} {
        set best $far
        set flop_module $spare_module($inst)
    }
}
foreach {flag suffix} {refused 0 dropped 1} {
    set inst [$block findInst ${flop_module}_dff$suffix]
    set cell(${flag}_flag_n) $inst
    set places(${flag}_flag_n) [list [centre $inst]]
    unset spare_kind($inst)
}
set places(refused_data) [list [centre [$data_pins(refused) getInst]]]
set places(dropped_data) [list [centre [$data_pins(dropped) getInst]]]
set places(refused_next) $places(refused_flag_n)
set places(dropped_next) $places(dropped_flag_n)
puts [format "eco: flags in module %s, %.1f um from the queue" $flop_module $best]

# gates, nearest first
# A spare of the function's own kind is preferred by 2 um over a substitute.
set own_kind {NOR2 nor NAND2 nand INV inv AND2 mux OR2 mux OAI21 oai}
foreach {name function inputs} $gates {
    if {$function eq "FLOP"} {
        continue
    }
    set best ""
    foreach {form kind pins} $forms {
        if {$form ne $function} {
            continue
        }
        set penalty [expr {$kind eq [dict get $own_kind $function] ? 0.0 : 2.0}]
        foreach inst [array names spare_kind] {
            if {$spare_kind($inst) ne $kind} {
                continue
            }
            lassign [centre $inst] x y
            set cost $penalty
            foreach term [concat $inputs $name] {
                if {[info exists places($term)]} {
                    foreach place $places($term) {
                        set cost [expr {$cost + [distance $x $y {*}$place]}]
                    }
                }
            }
            if {$best eq "" || $cost < $best} {
                set best $cost
                set cell($name) $inst
                set form_pins($name) $pins
            }
        }
    }
    if {$best eq ""} {
        error "eco: no free spare serves $function for $name"
    }
    unset spare_kind($cell($name))
    foreach term [concat $inputs $name] {
        lappend places($term) [centre $cell($name)]
    }
}

# what each used spare now serves
set serves {
    argument_13_zero "STATUS read decode, argument bits 1 and 3 low"
    argument_45_zero "STATUS read decode, argument bits 4 and 5 low"
    argument_67_zero "STATUS read decode, argument bits 6 and 7 low"
    argument_02_n    "STATUS read decode, argument bits 0 and 2 high, low active"
    read_ok_n        "STATUS read decode, ok register read entering the queue, low active"
    read_five_low    "STATUS read decode, ok read with argument bits 0 and 2 high"
    argument_high_n  "STATUS read decode, argument bits 1, 3, 4 and 5 low, low active"
    read_five_n      "STATUS read decode, low active"
    status_read      "STATUS read entering the queue, clears and samples both flags"
    status_read_n    "STATUS read entering the queue, low active"
    status_any_low   "refused set, status bit 0 or 1"
    refused_set_n    "refused set, reply not ok entering the queue, low active"
    refused_kept     "refused flag, set or kept"
    refused_next     "refused flag, next state with reset"
    refused_flag_n   "refused flag register, STATUS bit 11"
    refused_data     "refused flag into the reply's data bit 11"
    word_late_n      "dropped set, word first or packet open, low active"
    dropped_set_n    "dropped set, word dropped by the parser, low active"
    dropped_kept     "dropped flag, set or kept"
    dropped_next     "dropped flag, next state with reset"
    dropped_flag_n   "dropped flag register, STATUS bit 12"
    dropped_data     "dropped flag into the reply's data bit 12"
}

# nets of the change
foreach {name function inputs} $gates {
    set signal($name) [odb::dbNet_create $block b1_$name]
    lappend changed_nets $signal($name)
}
foreach name [array names tap_pins] {
    lappend changed_nets $signal($name)
}
lappend changed_nets $signal(reset_n) $leaf
proc rewire {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch false
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::changed_nets $old
        set old_kept [$old isDoNotTouch]
        $old setDoNotTouch false
        $iterm disconnect
        $old setDoNotTouch $old_kept
    }
    $iterm connect $net
    $inst setDoNotTouch $kept
}

# connections
# Inputs that a form leaves out stay on the module's tie net.
set form_pins(refused_flag_n) {D QN}
set form_pins(dropped_flag_n) {D QN}
foreach {name function inputs} $gates {
    set inst $cell($name)
    set pins $form_pins($name)
    foreach input $inputs group [lrange $pins 0 end-1] {
        foreach pin $group {
            rewire [$inst findITerm $pin] $signal($input)
        }
    }
    rewire [$inst findITerm [lindex $pins end]] $signal($name)
}
foreach flag {refused dropped} {
    rewire [$cell(${flag}_flag_n) findITerm CLK] $leaf
    rewire $data_pins($flag) $signal(${flag}_data)
}

# flag registers under the names that synthesis gives the patched RTL
set file [open $::env(ECO_SYNTH)]
set netlist [read $file]
close $file
set used [open $results/6_final_eco_spares.txt w]
puts $used "# instance original_instance function"
foreach {name function inputs} $gates {
    set inst $cell($name)
    set original [$inst getName]
    if {$function eq "FLOP"} {
        set flag [lindex [split $name _] 0]
        if {![regexp "\\\\($queue\\.${flag}_flag\\\$\\S*)" $netlist -> register_name]} {
            error "eco: the synthesized netlist has no register $queue.${flag}_flag"
        }
        $inst rename $register_name
    }
    puts $used "[$inst getName] $original [dict get $serves $name]"
}
close $used

# rerouted nets
set changed_nets [lsort -unique $changed_nets]
set listing [open $results/6_eco_nets.txt w]
foreach net $changed_nets {
    puts $listing [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
close $listing
puts "eco: [llength [array names cell]] spare cells used, [llength $changed_nets] nets to route"
write_def $results/6_eco_patched.def

# every other wire held
# The router moves neighbouring wires and clock trunks otherwise. Each routed
# net outside the change becomes a special net whose shapes are special
# wires, so the router routes around them. This session is a scratch copy:
# only the wiring of the changed nets is taken from it.
set held 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [lsearch -exact $changed_nets $net] >= 0} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco: $held nets held as special wiring"

# route the change
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $results/6_eco_drc.rpt -verbose 1
puts "eco: [count_violations $results/6_eco_drc.rpt] router violations"
write_def $results/6_eco_routed.def
