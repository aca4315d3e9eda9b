source [file dirname [info script]]/../flow/timing.tcl
set_thread_count $::env(NUM_CORES)

# global route with the settings of the route stage, guides kept
read_db $::env(ROUTE_ODB)
set_layout_rules
set ::clock_tree_built 1
read_constraints
set_global_routing_layer_adjustment M2-M7 0.25
global_route -guide_file $::env(ROUTE_GUIDE) -verbose

# the router's own view of what detailed routing will fill, where asked
if {[info exists ::env(ROUTABILITY_REPORT)]} {
    puts "routability: [expr {[check_detailed_routability $::env(ROUTABILITY_REPORT)] ? {will route} : {will not route}}]"
}
