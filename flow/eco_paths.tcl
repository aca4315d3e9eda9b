set_thread_count $::env(NUM_CORES)
set platform $::env(PLATFORM_DIR)
source [file dirname [info script]]/timing.tcl
read_db $::env(PATHS_DATABASE)
set_layout_rules
set ::clock_tree_built 1
read_constraints
extract_for_timing $platform/rcx_patterns.rules

proc worst {kind scene args} {
    set paths [find_timing_paths -path_delay $kind -scenes $scene {*}$args]
    if {![llength $paths]} {
        return "-"
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

# slack of the registers on the clock leaf, and through each changed net
# A net that this layout lacks is left out.
set block [ord::get_db_block]
set table [open $::env(PATHS_TABLE) w]
puts $table "# kind name scene setup_ps hold_ps"
set leaf [$block findNet $::env(PATHS_LEAF)]
foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    set cell [get_cells [$iterm getInst]]
    set name [get_full_name $cell]
    foreach scene $scenes {
        set pins [get_pins -quiet -of_objects $cell -filter "direction == input"]
        puts $table [format "register %s %s %s %s" $name $scene \
            [worst max $scene -to $pins] [worst min $scene -to $pins]]
        puts $table [format "launch %s %s %s %s" $name $scene \
            [worst max $scene -from $cell] [worst min $scene -from $cell]]
    }
}
set listing [open $::env(PATHS_NETS)]
foreach name [split [string trim [read $listing]] \n] {
    set net [get_nets -quiet $name]
    if {![llength $net]} {
        continue
    }
    foreach scene $scenes {
        puts $table [format "net %s %s %s %s" $name $scene \
            [worst max $scene -through $net] [worst min $scene -through $net]]
    }
}
close $listing
close $table
puts "paths: written $::env(PATHS_TABLE)"
