# The picture is drawn from the DEF, because the .odb of the flow is not
# readable here. Errors end the session, which would otherwise wait in the GUI.
if {[catch {
    set platform $::env(PLATFORM_DIR)
    source [file dirname [info script]]/results.tcl
    read_block_lefs $platform

    # The routed picture shows the signal wires over the cells, without M1,
    # the vias, the supply nets and the fill.
    if {[info exists ::env(PICTURE_DEF)]} {
        read_def $::env(PICTURE_DEF)
        set hidden {M1 V1 V2 V3 V4 V5 V6 V7}
        gui::set_display_controls "Instances/Physical/Fill cell" visible false
        gui::set_display_controls "Nets/Power" visible false
        gui::set_display_controls "Nets/Ground" visible false
    } else {
        read_def $::env(RESULTS_DIR)/3_place.def
        set hidden {M1 M2 M3 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7}
    }

    foreach layer $hidden {
        gui::set_display_controls "Layers/$layer" visible false
    }
    gui::set_display_controls "Misc/Instances/Names" visible false
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
        expr {double($value) / $unit}
    }]
    save_image -area $area -resolution 0.24 $::env(PICTURE)
} message]} {
    puts "picture: $message"
    exit 1
}
exit
