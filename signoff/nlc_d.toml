# deep-skew derivative D of the 1.0 GHz block: revision B1's function with
# skews of 0 to 128 symbols, in release 1.0's footprint, pins and LEF
include = "signoff/nlc_d.limits.toml"
design = "design_d.json"

# power is signed at TT; the integration notes also give it at SS
[vars]
power_corner = "TT"
build = "build/d"

[files]
synth = "$build/synth/nlc.v"
def = "$build/layout/6_final.def"
gds = "$build/layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nlc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nlc_shift.sdc"]

# hold target of the specification, for a block timed flat at the chip
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010

# power at most release 1.0's at TT, on which the chip's budget per
# instance rests
[[goal]]
figure = "power_mw"
max = 78.6

# setup kept for the hand-off extraction's gap and the spread between runs
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.025

# no port register further from the mean clock arrival than in release 1.0,
# whose mean the arrival check also holds
[[goal]]
figure = "port_skew_ns"
max = 0.0085516

# scan ports carry no function in func; they take the largest functional
# budget so that no path through them goes untimed
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after global placement"

# hand-off views committed for chip integration, written by make commit-views
[[rebuilt]]
committed = "views/d/nlc.lef"
built = "$build/handoff/nlc.lef"

[[rebuilt]]
committed = "views/d/nlc_*.lib"
built = "$build/handoff/nlc_*.lib"

[[rebuilt]]
committed = "views/d/pin_order.txt"
built = "$build/handoff/pin_order.txt"

[[rebuilt]]
committed = "views/d/spares.txt"
built = "$build/handoff/spares.txt"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

