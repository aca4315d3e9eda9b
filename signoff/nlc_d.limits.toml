kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000 cells

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"                # M8 and M9 are the chip grid
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 4.0       # deep-skew deskew register file
macro_mw.fakeram7_128x64 = 4.0

# compute clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# scan shift on the same pin
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# gearbox hold
[[timing.port]]
name = "in_hold"
modes = ["func"]
input_ns = [0.0, 0.500]

# symbols, valid and frame marker
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.450]

# management ring
[[timing.port]]
name = "cfg_in_*"
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = "cfg_out_*"
modes = ["func"]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.500]

# scan shift: 40% of the period outside the block
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# one dual-polarization symbol per band per open cycle
[[goal]]
figure = "bench_symbols_per_cycle"
min = 4.0

# input port register to output port register, less the programmed skew
[[goal]]
figure = "bench_latency_cycles"
max = 23

# release 1.0's footprint: 98.82 x 197.64 um
[[goal]]
figure = "die_area_um2"
min = 19530
max = 19531
