# compute clock, 1.2 GHz grade
# This file is the functional constraints of release 1.0 (nlc_func.sdc) with
# the compute clock's period at 833 ps. Every port budget is absolute and
# stays as in 1.0. make check-grade-sdc holds the two files to that one line.
create_clock -name clk -period 833 [get_ports clk]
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

# functional mode
# scan_en is held low in functional operation, so the flops take their data
# inputs and the clock gates follow their functional enables
set_case_analysis 0 [get_ports scan_en]

# drive and load at the block edge
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clock_at [at_mean_arrival clk]

# symbol stream
set_input_delay {*}$clock_at -max 400 [get_ports {in_sym[*] in_valid in_frame}]
set_input_delay {*}$clock_at -min 0 [get_ports {in_sym[*] in_valid in_frame}]
set_input_delay {*}$clock_at -max 500 [get_ports in_hold]
set_input_delay {*}$clock_at -min 0 [get_ports in_hold]
set_output_delay {*}$clock_at -max 450 [get_ports {out_sym[*] out_valid}]
set_output_delay {*}$clock_at -min 0 [get_ports {out_sym[*] out_valid}]

# reset
set_input_delay {*}$clock_at -max 500 [get_ports rst_n]
set_input_delay {*}$clock_at -min 0 [get_ports rst_n]

# configuration ring
set_input_delay {*}$clock_at -max 550 [get_ports {cfg_in_data[*] cfg_in_valid cfg_in_first cfg_in_last}]
set_input_delay {*}$clock_at -min 0 [get_ports {cfg_in_data[*] cfg_in_valid cfg_in_first cfg_in_last}]
set_output_delay {*}$clock_at -max 550 [get_ports {cfg_out_data[*] cfg_out_valid cfg_out_first cfg_out_last}]
set_output_delay {*}$clock_at -min 0 [get_ports {cfg_out_data[*] cfg_out_valid cfg_out_first cfg_out_last}]

# scan ports
# nothing uses the scan ports while scan_en is low; they take the largest
# functional budget so that no path through them goes untimed in this mode
set_input_delay {*}$clock_at -max 550 [get_ports {scan_in[*]}]
set_input_delay {*}$clock_at -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$clock_at -max 550 [get_ports {scan_out[*]}]
set_output_delay {*}$clock_at -min 0 [get_ports {scan_out[*]}]
