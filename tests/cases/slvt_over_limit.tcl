# deliberate test bug: LVT cells swapped for their SLVT twins until SLVT cells
# are 36% of the standard cells, just over the 35% limit of the slvt share check
read_db $::env(FAULT_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]

# standard cells, counted as the check counts them
set cells 0
set slvt 0
set swappable {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type in {CORE_WELLTAP CORE_SPACER} || [string match BLOCK* $type]
        || [string match ENDCAP* $type] || [string match PAD* $type]} {
        continue
    }
    incr cells
    set name [$master getName]
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    } elseif {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin_name]} {
        set twin [$db findMaster $twin_name]
        if {$twin ne "NULL"} {
            lappend swappable [list [$inst getName] $inst $twin]
        }
    }
}

set wanted [expr {int(ceil(0.36 * $cells)) - $slvt}]
if {$wanted > [llength $swappable]} {
    puts "fault: only [llength $swappable] cells can be swapped, $wanted are needed"
    exit 1
}
foreach entry [lrange [lsort -index 0 $swappable] 0 [expr {$wanted - 1}]] {
    lassign $entry name inst twin
    if {![$inst swapMaster $twin]} {
        puts "fault: $name cannot take [$twin getName]"
        exit 1
    }
}
puts "fault: $wanted cells swapped to SLVT, [expr {$slvt + $wanted}] of $cells standard cells"

write_db $::env(FAULT_OUTPUT)
