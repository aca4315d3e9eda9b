# deliberate test bug: the fast timing view written in a session that loads the
# slow libraries after the fast ones, so that the cells take their delays from
# the slow corner and the fast view gets the slow clock-to-output
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach corner {FF SS} {
    foreach vt {LVT SLVT} {
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    }
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib

read_db $::env(FAULT_INPUT)
read_spef $::env(FAULT_HANDOFF)/nlc.spef
set ::clock_tree_built 1
read_sdc $::env(FAULT_HANDOFF)/nlc_func_view.sdc
write_timing_model -library_name nlc_FF $::env(FAULT_OUTPUT)
puts "fault: fast view written with the slow delays"
