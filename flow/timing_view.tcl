set_thread_count $::env(NUM_CORES)
set results $::env(RESULTS_DIR)
set views $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)

# libraries of one corner
# Each corner's view is written in a session of its own, because with
# several corners loaded the fast view would take the slow clock-to-output.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $lib_dir/$::env(DESKEW_MACRO).lib
read_liberty $lib_dir/fakeram7_128x64.lib

# routed block and the hand-off parasitics
read_db $results/6_final.odb
read_spef $views/nlc.spef
set ::clock_tree_built 1
read_sdc $views/nlc_func_view.sdc

write_timing_model -library_name nlc_${corner} $views/nlc_${corner}.raw.lib
puts [format "view %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner [worst_slack -max] [worst_slack -min]]
