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

# feed points where the chip's M8 pairs cross the block's M7 straps, every
# 10.8 um, release 1.0's; written by the finishing stage of the layout flow
# into build/d/layout/6_final_sources.toml and copied here
[power]
corner = "$power_corner"
sources.VSS = [["M7", 2.714, 5.400], ["M7", 2.714, 16.200], ["M7", 2.714, 27.000], ["M7", 2.714, 37.800], ["M7", 2.714, 48.600], ["M7", 2.714, 59.400], ["M7", 2.714, 70.200], ["M7", 2.714, 81.000], ["M7", 2.714, 91.800], ["M7", 2.714, 102.600], ["M7", 2.714, 113.400], ["M7", 2.714, 124.200], ["M7", 2.714, 135.000], ["M7", 2.714, 145.800], ["M7", 2.714, 156.600], ["M7", 2.714, 167.400], ["M7", 2.714, 178.200], ["M7", 2.714, 189.000], ["M7", 10.814, 5.400], ["M7", 10.814, 16.200], ["M7", 10.814, 27.000], ["M7", 10.814, 37.800], ["M7", 10.814, 48.600], ["M7", 10.814, 59.400], ["M7", 10.814, 70.200], ["M7", 10.814, 81.000], ["M7", 10.814, 91.800], ["M7", 10.814, 102.600], ["M7", 10.814, 113.400], ["M7", 10.814, 124.200], ["M7", 10.814, 135.000], ["M7", 10.814, 145.800], ["M7", 10.814, 156.600], ["M7", 10.814, 167.400], ["M7", 10.814, 178.200], ["M7", 10.814, 189.000], ["M7", 13.514, 5.400], ["M7", 13.514, 16.200], ["M7", 13.514, 27.000], ["M7", 13.514, 37.800], ["M7", 13.514, 48.600], ["M7", 13.514, 59.400], ["M7", 13.514, 70.200], ["M7", 13.514, 81.000], ["M7", 13.514, 91.800], ["M7", 13.514, 102.600], ["M7", 13.514, 113.400], ["M7", 13.514, 124.200], ["M7", 13.514, 135.000], ["M7", 13.514, 145.800], ["M7", 13.514, 156.600], ["M7", 13.514, 167.400], ["M7", 13.514, 178.200], ["M7", 13.514, 189.000], ["M7", 16.214, 5.400], ["M7", 16.214, 16.200], ["M7", 16.214, 27.000], ["M7", 16.214, 37.800], ["M7", 16.214, 48.600], ["M7", 16.214, 59.400], ["M7", 16.214, 70.200], ["M7", 16.214, 81.000], ["M7", 16.214, 91.800], ["M7", 16.214, 102.600], ["M7", 16.214, 113.400], ["M7", 16.214, 124.200], ["M7", 16.214, 135.000], ["M7", 16.214, 145.800], ["M7", 16.214, 156.600], ["M7", 16.214, 167.400], ["M7", 16.214, 178.200], ["M7", 16.214, 189.000], ["M7", 24.314, 5.400], ["M7", 24.314, 16.200], ["M7", 24.314, 27.000], ["M7", 24.314, 37.800], ["M7", 24.314, 48.600], ["M7", 24.314, 59.400], ["M7", 24.314, 70.200], ["M7", 24.314, 81.000], ["M7", 24.314, 91.800], ["M7", 24.314, 102.600], ["M7", 24.314, 113.400], ["M7", 24.314, 124.200], ["M7", 24.314, 135.000], ["M7", 24.314, 145.800], ["M7", 24.314, 156.600], ["M7", 24.314, 167.400], ["M7", 24.314, 178.200], ["M7", 24.314, 189.000], ["M7", 35.114, 5.400], ["M7", 35.114, 16.200], ["M7", 35.114, 27.000], ["M7", 35.114, 37.800], ["M7", 35.114, 48.600], ["M7", 35.114, 59.400], ["M7", 35.114, 70.200], ["M7", 35.114, 81.000], ["M7", 35.114, 91.800], ["M7", 35.114, 102.600], ["M7", 35.114, 113.400], ["M7", 35.114, 124.200], ["M7", 35.114, 135.000], ["M7", 35.114, 145.800], ["M7", 35.114, 156.600], ["M7", 35.114, 167.400], ["M7", 35.114, 178.200], ["M7", 35.114, 189.000], ["M7", 45.914, 5.400], ["M7", 45.914, 16.200], ["M7", 45.914, 27.000], ["M7", 45.914, 37.800], ["M7", 45.914, 48.600], ["M7", 45.914, 59.400], ["M7", 45.914, 70.200], ["M7", 45.914, 81.000], ["M7", 45.914, 91.800], ["M7", 45.914, 102.600], ["M7", 45.914, 113.400], ["M7", 45.914, 124.200], ["M7", 45.914, 135.000], ["M7", 45.914, 145.800], ["M7", 45.914, 156.600], ["M7", 45.914, 167.400], ["M7", 45.914, 178.200], ["M7", 45.914, 189.000], ["M7", 56.714, 5.400], ["M7", 56.714, 16.200], ["M7", 56.714, 27.000], ["M7", 56.714, 37.800], ["M7", 56.714, 48.600], ["M7", 56.714, 59.400], ["M7", 56.714, 70.200], ["M7", 56.714, 81.000], ["M7", 56.714, 91.800], ["M7", 56.714, 102.600], ["M7", 56.714, 113.400], ["M7", 56.714, 124.200], ["M7", 56.714, 135.000], ["M7", 56.714, 145.800], ["M7", 56.714, 156.600], ["M7", 56.714, 167.400], ["M7", 56.714, 178.200], ["M7", 56.714, 189.000], ["M7", 67.514, 5.400], ["M7", 67.514, 16.200], ["M7", 67.514, 27.000], ["M7", 67.514, 37.800], ["M7", 67.514, 48.600], ["M7", 67.514, 59.400], ["M7", 67.514, 70.200], ["M7", 67.514, 81.000], ["M7", 67.514, 91.800], ["M7", 67.514, 102.600], ["M7", 67.514, 113.400], ["M7", 67.514, 124.200], ["M7", 67.514, 135.000], ["M7", 67.514, 145.800], ["M7", 67.514, 156.600], ["M7", 67.514, 167.400], ["M7", 67.514, 178.200], ["M7", 67.514, 189.000], ["M7", 78.314, 5.400], ["M7", 78.314, 16.200], ["M7", 78.314, 27.000], ["M7", 78.314, 37.800], ["M7", 78.314, 48.600], ["M7", 78.314, 59.400], ["M7", 78.314, 70.200], ["M7", 78.314, 81.000], ["M7", 78.314, 91.800], ["M7", 78.314, 102.600], ["M7", 78.314, 113.400], ["M7", 78.314, 124.200], ["M7", 78.314, 135.000], ["M7", 78.314, 145.800], ["M7", 78.314, 156.600], ["M7", 78.314, 167.400], ["M7", 78.314, 178.200], ["M7", 78.314, 189.000], ["M7", 89.114, 5.400], ["M7", 89.114, 16.200], ["M7", 89.114, 27.000], ["M7", 89.114, 37.800], ["M7", 89.114, 48.600], ["M7", 89.114, 59.400], ["M7", 89.114, 70.200], ["M7", 89.114, 81.000], ["M7", 89.114, 91.800], ["M7", 89.114, 102.600], ["M7", 89.114, 113.400], ["M7", 89.114, 124.200], ["M7", 89.114, 135.000], ["M7", 89.114, 145.800], ["M7", 89.114, 156.600], ["M7", 89.114, 167.400], ["M7", 89.114, 178.200], ["M7", 89.114, 189.000]]
sources.VDD = [["M7", 3.482, 6.168], ["M7", 3.482, 16.968], ["M7", 3.482, 27.768], ["M7", 3.482, 38.568], ["M7", 3.482, 49.368], ["M7", 3.482, 60.168], ["M7", 3.482, 70.968], ["M7", 3.482, 81.768], ["M7", 3.482, 92.568], ["M7", 3.482, 103.368], ["M7", 3.482, 114.168], ["M7", 3.482, 124.968], ["M7", 3.482, 135.768], ["M7", 3.482, 146.568], ["M7", 3.482, 157.368], ["M7", 3.482, 168.168], ["M7", 3.482, 178.968], ["M7", 3.482, 189.768], ["M7", 11.582, 6.168], ["M7", 11.582, 16.968], ["M7", 11.582, 27.768], ["M7", 11.582, 38.568], ["M7", 11.582, 49.368], ["M7", 11.582, 60.168], ["M7", 11.582, 70.968], ["M7", 11.582, 81.768], ["M7", 11.582, 92.568], ["M7", 11.582, 103.368], ["M7", 11.582, 114.168], ["M7", 11.582, 124.968], ["M7", 11.582, 135.768], ["M7", 11.582, 146.568], ["M7", 11.582, 157.368], ["M7", 11.582, 168.168], ["M7", 11.582, 178.968], ["M7", 11.582, 189.768], ["M7", 14.282, 6.168], ["M7", 14.282, 16.968], ["M7", 14.282, 27.768], ["M7", 14.282, 38.568], ["M7", 14.282, 49.368], ["M7", 14.282, 60.168], ["M7", 14.282, 70.968], ["M7", 14.282, 81.768], ["M7", 14.282, 92.568], ["M7", 14.282, 103.368], ["M7", 14.282, 114.168], ["M7", 14.282, 124.968], ["M7", 14.282, 135.768], ["M7", 14.282, 146.568], ["M7", 14.282, 157.368], ["M7", 14.282, 168.168], ["M7", 14.282, 178.968], ["M7", 14.282, 189.768], ["M7", 16.982, 6.168], ["M7", 16.982, 16.968], ["M7", 16.982, 27.768], ["M7", 16.982, 38.568], ["M7", 16.982, 49.368], ["M7", 16.982, 60.168], ["M7", 16.982, 70.968], ["M7", 16.982, 81.768], ["M7", 16.982, 92.568], ["M7", 16.982, 103.368], ["M7", 16.982, 114.168], ["M7", 16.982, 124.968], ["M7", 16.982, 135.768], ["M7", 16.982, 146.568], ["M7", 16.982, 157.368], ["M7", 16.982, 168.168], ["M7", 16.982, 178.968], ["M7", 16.982, 189.768], ["M7", 25.082, 6.168], ["M7", 25.082, 16.968], ["M7", 25.082, 27.768], ["M7", 25.082, 38.568], ["M7", 25.082, 49.368], ["M7", 25.082, 60.168], ["M7", 25.082, 70.968], ["M7", 25.082, 81.768], ["M7", 25.082, 92.568], ["M7", 25.082, 103.368], ["M7", 25.082, 114.168], ["M7", 25.082, 124.968], ["M7", 25.082, 135.768], ["M7", 25.082, 146.568], ["M7", 25.082, 157.368], ["M7", 25.082, 168.168], ["M7", 25.082, 178.968], ["M7", 25.082, 189.768], ["M7", 35.882, 6.168], ["M7", 35.882, 16.968], ["M7", 35.882, 27.768], ["M7", 35.882, 38.568], ["M7", 35.882, 49.368], ["M7", 35.882, 60.168], ["M7", 35.882, 70.968], ["M7", 35.882, 81.768], ["M7", 35.882, 92.568], ["M7", 35.882, 103.368], ["M7", 35.882, 114.168], ["M7", 35.882, 124.968], ["M7", 35.882, 135.768], ["M7", 35.882, 146.568], ["M7", 35.882, 157.368], ["M7", 35.882, 168.168], ["M7", 35.882, 178.968], ["M7", 35.882, 189.768], ["M7", 46.682, 6.168], ["M7", 46.682, 16.968], ["M7", 46.682, 27.768], ["M7", 46.682, 38.568], ["M7", 46.682, 49.368], ["M7", 46.682, 60.168], ["M7", 46.682, 70.968], ["M7", 46.682, 81.768], ["M7", 46.682, 92.568], ["M7", 46.682, 103.368], ["M7", 46.682, 114.168], ["M7", 46.682, 124.968], ["M7", 46.682, 135.768], ["M7", 46.682, 146.568], ["M7", 46.682, 157.368], ["M7", 46.682, 168.168], ["M7", 46.682, 178.968], ["M7", 46.682, 189.768], ["M7", 57.482, 6.168], ["M7", 57.482, 16.968], ["M7", 57.482, 27.768], ["M7", 57.482, 38.568], ["M7", 57.482, 49.368], ["M7", 57.482, 60.168], ["M7", 57.482, 70.968], ["M7", 57.482, 81.768], ["M7", 57.482, 92.568], ["M7", 57.482, 103.368], ["M7", 57.482, 114.168], ["M7", 57.482, 124.968], ["M7", 57.482, 135.768], ["M7", 57.482, 146.568], ["M7", 57.482, 157.368], ["M7", 57.482, 168.168], ["M7", 57.482, 178.968], ["M7", 57.482, 189.768], ["M7", 68.282, 6.168], ["M7", 68.282, 16.968], ["M7", 68.282, 27.768], ["M7", 68.282, 38.568], ["M7", 68.282, 49.368], ["M7", 68.282, 60.168], ["M7", 68.282, 70.968], ["M7", 68.282, 81.768], ["M7", 68.282, 92.568], ["M7", 68.282, 103.368], ["M7", 68.282, 114.168], ["M7", 68.282, 124.968], ["M7", 68.282, 135.768], ["M7", 68.282, 146.568], ["M7", 68.282, 157.368], ["M7", 68.282, 168.168], ["M7", 68.282, 178.968], ["M7", 68.282, 189.768], ["M7", 79.082, 6.168], ["M7", 79.082, 16.968], ["M7", 79.082, 27.768], ["M7", 79.082, 38.568], ["M7", 79.082, 49.368], ["M7", 79.082, 60.168], ["M7", 79.082, 70.968], ["M7", 79.082, 81.768], ["M7", 79.082, 92.568], ["M7", 79.082, 103.368], ["M7", 79.082, 114.168], ["M7", 79.082, 124.968], ["M7", 79.082, 135.768], ["M7", 79.082, 146.568], ["M7", 79.082, 157.368], ["M7", 79.082, 168.168], ["M7", 79.082, 178.968], ["M7", 79.082, 189.768], ["M7", 89.882, 6.168], ["M7", 89.882, 16.968], ["M7", 89.882, 27.768], ["M7", 89.882, 38.568], ["M7", 89.882, 49.368], ["M7", 89.882, 60.168], ["M7", 89.882, 70.968], ["M7", 89.882, 81.768], ["M7", 89.882, 92.568], ["M7", 89.882, 103.368], ["M7", 89.882, 114.168], ["M7", 89.882, 124.968], ["M7", 89.882, 135.768], ["M7", 89.882, 146.568], ["M7", 89.882, 157.368], ["M7", 89.882, 168.168], ["M7", 89.882, 178.968], ["M7", 89.882, 189.768]]

# faults of the own checks, planted in D's build
# As for revision B, each build writes a damaged copy under build/d/faults
# and moves it over the file that the check reads.
[[fault]]
name = "scan_chains_crossed"
needs = ["build/d/layout/6_final.v"]
build = "mkdir -p build/d/faults && python3 tests/cases/scan_chains_crossed.py build/d/layout/6_final.v build/d/faults/6_final.v && mv build/d/faults/6_final.v build/d/layout/6_final.v"
command = "make -o build/d/layout/6_final.odb check-scan REVISION=d THREADS=4"
says = "FAIL scan shift: chain 2 ends at scan_out[5]"

[[fault]]
name = "sideband_unreset_rtl"
build = "make -s rtl-copy REVISION=d && patch -p1 -s -d build/d < tests/cases/revision_b_sideband_unreset.patch"
command = "make check-reset-x REVISION=d THREADS=4"
says = "FAIL reset x rtl: 91 unknown control outputs over 129 edges, first out_valid"

[[fault]]
name = "sideband_index_unreset_synthesis"
build = "make -s rtl-copy REVISION=d && patch -p1 -s -d build/d < tests/cases/revision_b_sideband_index_unreset.patch"
command = "make check-reset-x-synthesis REVISION=d THREADS=4"
says = "FAIL reset x synthesis: 91 unknown control outputs over 129 edges, first out_valid"

[[fault]]
name = "slvt_over_limit"
needs = ["build/d/layout/6_final.odb"]
build = "make -f tests/cases/faults.mk FAULT_BUILD=build/d build/d/faults/slvt_over_limit.odb && mv build/d/faults/slvt_over_limit.odb build/d/layout/6_final.odb"
command = "make -o build/d/layout/6_final.odb check-slvt REVISION=d THREADS=4"
says = "FAIL slvt share: 36.00%"

[[fault]]
name = "pin_wrong_half"
needs = ["build/d/layout/6_final.odb", "build/d/layout/2_floorplan.def"]
build = "make -f tests/cases/faults.mk FAULT_BUILD=build/d build/d/faults/pin_wrong_half.odb && mv build/d/faults/pin_wrong_half.odb build/d/layout/6_final.odb"
command = "make -o build/d/layout/6_final.odb check-floorplan-final REVISION=d THREADS=4"
says = "out_valid at 116.220 um is on the wrong side of the midline"

[[fault]]
name = "pin_overlap"
needs = ["build/d/layout/6_final.odb", "build/d/layout/2_floorplan.def"]
build = "make -f tests/cases/faults.mk FAULT_BUILD=build/d build/d/faults/pin_overlap.odb && mv build/d/faults/pin_overlap.odb build/d/layout/6_final.odb"
command = "make -o build/d/layout/6_final.odb check-floorplan-final REVISION=d THREADS=4"
says = "out_valid at 82.032 um overlaps the pin above it"

[[fault]]
name = "straps_moved"
build = "mkdir -p build/d/faults && python3 tests/cases/straps_moved.py build/d/layout/6_final_sources.toml build/d/faults/6_final_sources.toml && mv build/d/faults/6_final_sources.toml build/d/layout/6_final_sources.toml"
command = "make -s -o build/d/layout/6_final.odb feed-points REVISION=d THREADS=4"
says = "FAIL feed points: signoff/nlc_d.toml differs from build/d/layout/6_final_sources.toml"

# the final netlist is proved against D's RTL in one step
[[fault]]
name = "gate_changed"
needs = ["build/d/layout/6_final.v", "build/d/synth/nlc.v", "build/d/synth/stages/*"]
build = "mkdir -p build/d/faults && python3 tests/cases/gate_changed.py build/d/layout/6_final.v build/d/faults/6_final.v && mv build/d/faults/6_final.v build/d/layout/6_final.v"
command = "make -s -o build/d/layout/6_final.odb -o build/d/synth/nlc.v equiv-final REVISION=d THREADS=4"
says = "FAIL equivalence: build/d/equiv-final/nlc_logic.v differs from the RTL"

[[fault]]
name = "lef_pin_moved"
needs = ["build/d/layout/6_final.def"]
build = "mkdir -p build/d/faults && python3 tests/cases/lef_pin_moved.py build/d/handoff/nlc.lef build/d/faults/nlc.lef && mv build/d/faults/nlc.lef build/d/handoff/nlc.lef"
command = "make -s -o build/d/layout/6_final.odb -o build/d/layout/6_final.def -o build/d/handoff/nlc.lef -o build/d/handoff/nlc_SS.lib -o build/d/handoff/pin_order.txt check-lef REVISION=d THREADS=4"
says = "FAIL lef: pin out_valid is M4 (0.000 81.552 0.084 81.576) in the LEF and M4 (0.000 81.408 0.084 81.432) in the layout"

# The fast view is written with the slow delays, as a session with several
# corners loaded would write it. The view comparison must then find boundary
# slacks that read far better through the view than flat.
[[fault]]
name = "fast_view_slow_delays"
needs = ["build/d/layout/6_final.odb", "build/d/handoff/nlc.v", "build/d/handoff/nlc.spef"]
build = "make -s -f tests/cases/faults.mk FAULT_BUILD=build/d build/d/faults/fast_view_two_corners.lib && mv build/d/faults/fast_view_two_corners.lib build/d/handoff/nlc_FF.lib && rm -rf build/d/views"
command = "make -s -o build/d/layout/6_final.odb -o build/d/layout/6_final.v -o build/d/layout/6_final.def -o build/d/handoff/nlc.spef -o build/d/handoff/nlc_FF.lib -o build/d/handoff/pin_order.txt check-views REVISION=d THREADS=4"
says = "slacks read more than 8.0 ps better through the view"

# spare cells: an unlisted flop off the chains, a spare off its listed
# place, and a list without the strip modules, which leaves the port
# registers beyond the reach that the specification states
[[fault]]
name = "unlisted_flop_scan"
needs = ["build/d/layout/6_final.v"]
build = "mkdir -p build/d/faults && python3 tests/cases/unlisted_flop.py build/d/layout/6_final.v build/d/faults/6_final.v && mv build/d/faults/6_final.v build/d/layout/6_final.v"
command = "make -o build/d/layout/6_final.odb check-scan REVISION=d THREADS=4"
says = "FAIL scan shift: 1 of 9452 flops outside the spare list on no chain, such as unlisted_flop"

[[fault]]
name = "unlisted_flop_floorplan"
needs = ["build/d/layout/6_final.odb", "build/d/layout/2_floorplan.def"]
build = "make -f tests/cases/faults.mk FAULT_BUILD=build/d build/d/faults/unlisted_flop.odb && mv build/d/faults/unlisted_flop.odb build/d/layout/6_final.odb"
command = "make -o build/d/layout/6_final.odb check-floorplan-final REVISION=d THREADS=4"
says = "FAIL scan_flops: 9451 scan flops, 1 others unlisted_flop"

[[fault]]
name = "spare_moved"
needs = ["build/d/layout/6_final.def"]
build = "mkdir -p build/d/faults && python3 tests/cases/spare_moved.py views/d/spares.txt build/d/faults/spares.txt && mv build/d/faults/spares.txt views/d/spares.txt"
command = "make -s -o build/d/layout/6_final.odb -o build/d/layout/6_final.def check-spares REVISION=d THREADS=4"
says = "FAIL spares"

[[fault]]
name = "spare_strip_dropped"
needs = ["build/d/layout/6_final.def"]
build = "mkdir -p build/d/faults && python3 tests/cases/spare_strip_dropped.py views/d/spares.txt build/d/faults/spares.txt && mv build/d/faults/spares.txt views/d/spares.txt"
command = "make -s -o build/d/layout/6_final.odb -o build/d/layout/6_final.def check-spares REVISION=d THREADS=4"
says = "the largest distance from a register to a spare cell is 30.5 um"

# planted bugs of the sticky STATUS flags, as for revision B1, in D's
# patched copy of the RTL
[[fault]]
name = "flags_clear_low_bits"
build = "make -s rtl-copy REVISION=d && patch -p1 -s -d build/d < tests/cases/revision_b1_clear_low_bits.patch"
fails = "bench"

[[fault]]
name = "flags_refused_from_registers"
build = "make -s rtl-copy REVISION=d && patch -p1 -s -d build/d < tests/cases/revision_b1_refused_from_registers.patch"
fails = "bench"

[[fault]]
name = "flags_dropped_in_packet"
build = "make -s rtl-copy REVISION=d && patch -p1 -s -d build/d < tests/cases/revision_b1_dropped_in_packet.patch"
fails = "bench"

# D's pins, pin order and outline against release 1.0's abstract
[[fault]]
name = "pin_moved_from_release"
needs = ["build/d/layout/6_final.def"]
build = "mkdir -p build/d/faults && python3 tests/cases/def_pin_moved.py build/d/layout/6_final.def build/d/faults/6_final.def && mv build/d/faults/6_final.def build/d/layout/6_final.def"
command = "make -s -o build/d/layout/6_final.odb -o build/d/layout/6_final.def check-pins REVISION=d THREADS=4"
says = "FAIL lef: pin out_valid is M4 (0.000 81.408 0.084 81.432) in the LEF and M4 (0.000 81.552 0.084 81.576) in the layout"

# D's clock arrival against release 1.0's, with the FF mean of a copy of D's
# tables moved 5 ps. The command is the comparison that check-arrival runs
# once both layouts' tables are made, since the copy of the project has no
# hand-off netlists to make them from.
[[fault]]
name = "arrival_mean_moved"
needs = ["build/d/arrival/*.txt", "build/arrival/*.txt"]
build = "mkdir -p build/d/faults && python3 tests/cases/arrival_mean_moved.py build/d/arrival build/d/faults/arrival && cp build/d/faults/arrival/*.txt build/d/arrival/"
command = "python3 scripts/check_arrival.py --reference build/arrival --revision build/d/arrival --corners SS TT FF"
says = "FAIL clock arrival FF: mean"
