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
says = "out_valid at 103.848 um is on the wrong side of the midline"

[[fault]]
name = "pin_overlap"
needs = ["build/d/layout/6_final.odb", "build/d/layout/2_floorplan.def"]
build = "make -f tests/cases/faults.mk FAULT_BUILD=build/d build/d/faults/pin_overlap.odb && mv build/d/faults/pin_overlap.odb build/d/layout/6_final.odb"
command = "make -o build/d/layout/6_final.odb check-floorplan-final REVISION=d THREADS=4"
says = "out_valid at 73.296 um overlaps the pin above it"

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
says = "FAIL lef: pin out_valid is M4 (0.000 72.864 0.084 72.888) in the LEF and M4 (0.000 72.720 0.084 72.744) in the layout"

# The fast view is written with the slow delays, as a session with several
# corners loaded would write it. The view comparison must then find boundary
# slacks that read far better through the view than flat.
[[fault]]
name = "fast_view_slow_delays"
needs = ["build/d/layout/6_final.odb", "build/d/handoff/nlc.v", "build/d/handoff/nlc.spef"]
build = "make -s -f tests/cases/faults.mk FAULT_BUILD=build/d build/d/faults/fast_view_two_corners.lib && mv build/d/faults/fast_view_two_corners.lib build/d/handoff/nlc_FF.lib && rm -rf build/d/views"
command = "make -s -o build/d/layout/6_final.odb -o build/d/layout/6_final.v -o build/d/layout/6_final.def -o build/d/handoff/nlc.spef -o build/d/handoff/nlc_FF.lib -o build/d/handoff/pin_order.txt check-views REVISION=d THREADS=4"
says = "FAIL views handoff FF: 187 slacks read more than 8.0 ps better through the view, the most 138.7 ps (out_sym[12] hold)"

# spare cells: an unlisted flop off the chains, a spare off its listed
# place, and a list without the strip modules, which leaves the port
# registers beyond the reach that the specification states
[[fault]]
name = "unlisted_flop_scan"
needs = ["build/d/layout/6_final.v"]
build = "mkdir -p build/d/faults && python3 tests/cases/unlisted_flop.py build/d/layout/6_final.v build/d/faults/6_final.v && mv build/d/faults/6_final.v build/d/layout/6_final.v"
command = "make -o build/d/layout/6_final.odb check-scan REVISION=d THREADS=4"
says = "FAIL scan shift: 1 of 9174 flops outside the spare list on no chain, such as unlisted_flop"

[[fault]]
name = "unlisted_flop_floorplan"
needs = ["build/d/layout/6_final.odb", "build/d/layout/2_floorplan.def"]
build = "make -f tests/cases/faults.mk FAULT_BUILD=build/d build/d/faults/unlisted_flop.odb && mv build/d/faults/unlisted_flop.odb build/d/layout/6_final.odb"
command = "make -o build/d/layout/6_final.odb check-floorplan-final REVISION=d THREADS=4"
says = "FAIL scan_flops: 9173 scan flops, 1 others unlisted_flop"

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
says = "the largest distance from a register to a spare cell is 27.2 um"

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
# tables moved 5 ps
[[fault]]
name = "arrival_mean_moved"
needs = ["build/d/arrival/*.txt", "build/arrival/*.txt"]
build = "python3 tests/cases/arrival_mean_moved.py build/d/arrival build/d/faults/arrival && cp build/d/faults/arrival/*.txt build/d/arrival/"
command = "make -s -o build/d/arrival/SS.txt -o build/d/arrival/TT.txt -o build/d/arrival/FF.txt -o build/arrival/SS.txt -o build/arrival/TT.txt -o build/arrival/FF.txt check-arrival REVISION=d THREADS=4"
says = "FAIL clock arrival FF: mean"
