set database $::env(LAYOUT_DATABASE)
set limit $::env(SLVT_LIMIT_PCT)

if {![file exists $database]} {
    puts "FAIL slvt share: no layout database $database"
    exit 1
}
read_db $database

# Taps, fill and decaps are left out by their LEF class, and macros with them.
# Every other cell must carry a Vt tag, so that none is counted by default.
set cells 0
set slvt 0
set untagged {}
set left_out [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type in {CORE_WELLTAP CORE_SPACER} || [string match BLOCK* $type]
        || [string match ENDCAP* $type] || [string match PAD* $type]} {
        dict incr left_out $type
        continue
    }
    if {![regexp {_ASAP7_75t_(L|SL|R|SRAM)$} [$master getName] -> vt]} {
        lappend untagged [$master getName]
        continue
    }
    incr cells
    if {$vt eq "SL"} {
        incr slvt
    }
}

set excluded [join [lmap {type count} $left_out {format "%d %s" $count $type}] ", "]
if {[llength $untagged]} {
    puts "FAIL slvt share: [llength $untagged] cells without a Vt tag, such as [lsort -unique [lrange $untagged 0 4]]"
    exit 1
}
if {$cells == 0} {
    puts "FAIL slvt share: no standard cells in $database"
    exit 1
}
set share [expr {100.0 * $slvt / $cells}]
set figure [format "%.2f%% (%d of %d standard cells, limit %s%%; left out %s)" \
    $share $slvt $cells $limit $excluded]
if {$share <= $limit} {
    puts "PASS slvt share: $figure"
    exit 0
}
puts "FAIL slvt share: $figure"
exit 1
