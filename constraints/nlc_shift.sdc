# shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_* */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_* */fakeram7_128x64}]

# shift mode
# scan_en is held high while the chains shift, so every scan flop takes its
# scan input and every clock gate is held open by its test enable
set_case_analysis 1 [get_ports scan_en]

# drive and load at the block edge
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clock_at [at_mean_arrival clk]

# every port, 4.0 ns outside the block
set inputs [get_ports {rst_n in_sym[*] in_valid in_frame in_hold cfg_in_data[*] cfg_in_valid cfg_in_first cfg_in_last scan_in[*]}]
set_input_delay {*}$clock_at -max 4000 $inputs
set_input_delay {*}$clock_at -min 0 $inputs
set_output_delay {*}$clock_at -max 4000 [all_outputs]
set_output_delay {*}$clock_at -min 0 [all_outputs]
