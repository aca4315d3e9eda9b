# stand-in for a change in the metal layers, for the spare lists and checks:
# in a copy of revision B's final database, the spare module nearest the
# response queue's registers takes a flop, an AO22 and an inverter into use
# without routing them, and the list of used spares is written beside it
read_db $::env(MOCK_INPUT)
set block [ord::get_db_block]
set folder $::env(MOCK_OUTPUT)
file mkdir $folder

# queue registers and the nearest spare module
set registers {}
foreach inst [$block getInsts] {
    if {[string match {u_config.u_queue.*} [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend registers $inst
    }
}
if {[llength $registers] < 2} {
    puts "mock: fewer than two response queue registers"
    exit 1
}
lassign $registers first second
lassign [$first getLocation] first_x first_y
set module ""
set best 0
foreach inst [$block getInsts] {
    if {[regexp {^(spare_[0-9]+_[0-9]+)_dff0$} [$inst getName] -> name]} {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $first_x) + abs($y - $first_y)}]
        if {$module eq "" || $distance < $best} {
            set module $name
            set best $distance
        }
    }
}
if {$module eq ""} {
    puts "mock: no spare module"
    exit 1
}

# Spares and their tie nets are kept from timing repair by dont_touch, which
# also stops rewiring, so it is lifted for the change and put back on the net.
proc rewire {inst pin net} {
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $kept
    }
    if {$net ne "NULL"} {
        $iterm connect $net
    }
}

# the complement of A1 & A2 of two queue registers into the flag, clocked as the first
# The AO22's B inputs stay on the tie net, so that half of it is off.
set flop [$block findInst ${module}_dff0]
set and [$block findInst ${module}_mux0]
set inverter [$block findInst ${module}_inv0]
set and_net [odb::dbNet_create $block eco_mock_and]
set next_net [odb::dbNet_create $block eco_mock_next]
rewire $and A1 [[$first findITerm QN] getNet]
rewire $and A2 [[$second findITerm QN] getNet]
rewire $and Y $and_net
rewire $inverter A $and_net
rewire $inverter Y $next_net
rewire $flop D $next_net
rewire $flop CLK [[$first findITerm CLK] getNet]
set flag {u_config.u_queue.refused_flag$_SDFF_PP0_}
$flop rename $flag

set list [open $folder/6_final_eco_spares.txt w]
puts $list "# spares used by the stand-in change"
puts $list "$flag ${module}_dff0 flag register, D from ${module}_inv0"
puts $list "${module}_mux0 ${module}_mux0 AND of [$first getName] and [$second getName] on A1 and A2 # B1 and B2 tied"
puts $list "${module}_inv0 ${module}_inv0 complement of the AND into the flag register"
close $list
puts "mock: $module takes $flag ([[$flop getMaster] getName]) on [[[$first findITerm CLK] getNet] getName], ${module}_mux0 and ${module}_inv0"

write_db $folder/6_final.odb
write_def $folder/6_final.def
write_verilog $folder/6_final.v
