# mean clock arrival and widest port register offset of one corner, flat
# from a final netlist and its parasitics, written as a table
set corner $::env(ARRIVAL_CORNER)
set netlist $::env(ARRIVAL_NETLIST)
set spef $::env(ARRIVAL_SPEF)
set sdc $::env(ARRIVAL_SDC)
set table $::env(ARRIVAL_TABLE)
set platform $::env(PLATFORM_DIR)

foreach file [list $netlist $spef $sdc] {
    if {![file exists $file]} {
        puts "FAIL clock arrival $corner: no file $file"
        exit 1
    }
}

# kit libraries of the corner
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $lib_dir/$::env(DESKEW_MACRO).lib
read_liberty $lib_dir/fakeram7_128x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [list asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram7_128x64 $::env(DESKEW_MACRO)] {
    read_lef $platform/lef/$lef.lef
}

# design, parasitics and propagated clock
read_verilog $netlist
link_design nlc
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc

# clock arrival at a pin, midway between early and late, in ps
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at $pin"
    }
    return [expr {($early + $late) / 2}]
}

# port registers, each with the ports it is timed against
# The ports are walked one at a time, so that every register keeps the names
# of its ports. scan_en and clk are left out, as in the flow's own offsets.
set ports_of [dict create]
foreach object [get_ports *] {
    set port [get_full_name $object]
    if {$port in {clk scan_en}} continue
    if {[get_property $object direction] eq "input"} {
        set cells [get_fanout -from $object -endpoints_only -only_cells]
    } else {
        set cells [get_fanin -to $object -startpoints_only -only_cells]
    }
    foreach cell $cells {
        set name [get_full_name $cell]
        if {$name eq "" || ![llength [get_pins -quiet "$name/CLK"]]} continue
        dict lappend ports_of $name $port
    }
}
if {[dict size $ports_of] == 0} {
    puts "FAIL clock arrival $corner: no port register found"
    exit 1
}

# widest offset from the mean
set mean [mean_clock_arrival clk]
set widest_offset 0.0
set widest_register ""
foreach register [lsort [dict keys $ports_of]] {
    set offset [expr {[clock_arrival [get_pins "$register/CLK"]] - $mean}]
    if {$widest_register eq "" || abs($offset) > abs($widest_offset)} {
        set widest_offset $offset
        set widest_register $register
    }
}
set widest_ports [join [lsort -unique [dict get $ports_of $widest_register]] ,]

set out [open $table w]
puts $out "# $netlist $spef $sdc"
puts $out [join {corner mean_ps port_registers offset_ps abs_offset_ps register ports} \t]
puts $out [join [list $corner [format %.3f $mean] [dict size $ports_of] [format %+.3f $widest_offset] \
    [format %.3f [expr {abs($widest_offset)}]] $widest_register $widest_ports] \t]
close $out
puts [format "clock arrival %s: mean %.3f ps, %d port registers, widest %+.3f ps at %s (%s)" \
    $corner $mean [dict size $ports_of] $widest_offset $widest_register $widest_ports]
