# The picture is drawn from the DEF, because the .odb of the flow is not
# readable here. Errors end the session, which would otherwise wait in the GUI.
if {[catch {
    set platform $::env(PLATFORM_DIR)
    source [file dirname [info script]]/results.tcl
    read_block_lefs $platform
    read_def $::env(PICTURE_DEF)
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]

    # only the rerouted nets, highlighted, over the cells, with the used spares
    # in the first highlight colour
    set file [open $::env(PICTURE_NETS)]
    set nets [split [string trim [read $file]] \n]
    close $file
    set file [open $::env(PICTURE_SPARES)]
    set spares {}
    foreach line [split [string trim [read $file]] \n] {
        if {![string match #* $line]} {
            lappend spares [lindex $line 0]
        }
    }
    close $file
    foreach name $nets {
        select -type Net -name $name -highlight 2
    }
    foreach name $spares {
        select -type Inst -name [string map {\[ \\\[ \] \\\]} $name] -highlight 0
    }

    # the area of the used spares, with a margin of 6 um
    set xs {}
    set ys {}
    foreach name $spares {
        set box [[$block findInst $name] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set area [list [expr {[lindex $xs 0] / double($unit) - 6}] [expr {[lindex $ys 0] / double($unit) - 6}] \
        [expr {[lindex $xs end] / double($unit) + 6}] [expr {[lindex $ys end] / double($unit) + 6}]]
    puts "picture: area $area um"

    foreach layer {M1 V1 V2 V3 V4 V5 V6 V7} {
        gui::set_display_controls "Layers/$layer" visible false
    }
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    save_image -area $area -resolution 0.03 $::env(PICTURE)
} message]} {
    puts "picture: $message"
    exit 1
}
exit
