# boundary slacks of one corner, flat from a netlist and its parasitics or
# through the block's timing view inside a wrapper, written as a table
set corner $::env(VIEW_CORNER)
set session $::env(VIEW_SESSION)
set table $::env(VIEW_TABLE)
set sdc $::env(VIEW_SDC)
set platform $::env(PLATFORM_DIR)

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

# clock arrival at a pin, early and late, in ps
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at $pin"
    }
    return [list $early $late]
}

if {$session eq "flat"} {
    foreach lef [list asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram7_128x64 $::env(DESKEW_MACRO)] {
        read_lef $platform/lef/$lef.lef
    }
    read_verilog $::env(VIEW_NETLIST)
    link_design nlc
    read_spef $::env(VIEW_SPEF)
    set ::clock_tree_built 1
    read_sdc $sdc

    # the register that the port budgets count from
    set written $::env(VIEW_TABLE).sdc
    write_sdc -no_timestamp $written
    set text [read [open $written]]
    if {![regexp {set_input_delay [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text -> reference]} {
        error "the constraints give the port budgets no reference pin"
    }
    lassign [clock_arrival $reference] early late
    set mean [mean_clock_arrival clk]
} else {
    read_lef $::env(VIEW_LEF)
    read_liberty $::env(VIEW_LIB)

    # wrapper with the block's ports
    set ports {}
    set wires {}
    set widths [dict create]
    foreach line [split [read [open $::env(VIEW_PINS)]] \n] {
        if {[string match "#*" $line] || [lindex $line 0] eq "pin" || [llength $line] < 2} continue
        lassign $line pin direction
        if {[regexp {^(\w+)\[(\d+)\]$} $pin -> base bit]} {
            if {![dict exists $widths $base] || [dict get $widths $base] < $bit} {
                dict set widths $base $bit
            }
            dict set kinds $base [string tolower $direction]
        } else {
            dict set widths $pin -1
            dict set kinds $pin [string tolower $direction]
        }
    }
    set wrapper $::env(VIEW_TABLE).v
    set out [open $wrapper w]
    puts $out "module nlc_top ([join [dict keys $widths] {, }]);"
    dict for {base msb} $widths {
        set range [expr {$msb >= 0 ? "\[$msb:0\] " : ""}]
        puts $out "  [dict get $kinds $base] $range$base;"
    }
    puts $out "  nlc u_nlc ([join [lmap base [dict keys $widths] {string cat .$base ( $base )}] {, }]);"
    puts $out "endmodule"
    close $out
    read_verilog $wrapper
    link_design nlc_top
    set ::clock_tree_built 1
    read_sdc $sdc

    # The wrapper has no registers, so the budgets count from the clock at the
    # block's pin. Each is moved by the flat arrival of the register that the
    # block's own budgets count from.
    set flat [split [read [open $::env(VIEW_FLAT_TABLE)]] \n]
    if {![regexp {^# reference \S+ early ([-0-9.]+) late ([-0-9.]+)} [lindex $flat 0] -> early late]} {
        error "no reference arrival in $::env(VIEW_FLAT_TABLE)"
    }
    set written $::env(VIEW_TABLE).sdc
    write_sdc -no_timestamp $written
    set moved 0
    foreach line [split [read [open $written]] \n] {
        if {![regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{clk\}\] (-min|-max) -add_delay (\[get_ports \{[^\}]+\}\])$} \
                $line -> kind value bound target]} continue
        set shift [expr {$bound eq "-max" ? $late : $early}]
        if {$kind eq "output"} {
            set shift [expr {$bound eq "-max" ? -$early : -$late}]
        }
        set_${kind}_delay [expr {$value + $shift}] -clock [get_clocks clk] $bound [subst $target]
        incr moved
    }
    if {$moved == 0} {
        error "no port budget found in the constraints"
    }
    set reference "u_nlc/clk"
    set mean 0.0
}

# slack of every port but the clock
set out [open $table w]
puts $out [format "# reference %s early %.3f late %.3f setup %.3f hold %.3f mean %.3f" $reference $early $late \
    [worst_slack -max] [worst_slack -min] $mean]
set lines {}
foreach object [get_ports *] {
    set port [get_full_name $object]
    if {$port eq "clk"} continue
    lappend lines [format "%s\t%s\t%.3f\t%.3f" $port [get_property $object direction] \
        [get_property $object slack_max] [get_property $object slack_min]]
}
puts $out [join [lsort $lines] \n]
close $out
puts "view timing $session $corner: [file tail $table] written"
