# compact derivative C of the 1.0 GHz block: revision B1's function as RTL
# in an outline of its own of at most 15,625 um2, with its own footprint,
# pins and LEF
include = "signoff/nlc_c.limits.toml"
design = "design_c.json"

# power is signed at TT; the integration notes also give it at SS
[vars]
power_corner = "TT"
build = "build/c"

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

# power at most revision B's goal at TT
[[goal]]
figure = "power_mw"
max = 76.5

# setup kept for the hand-off extraction's gap and the spread between runs
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.025

# no port register further from the mean clock arrival than in release 1.0;
# the mean itself is C's own and recorded for the chip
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
committed = "views/c/nlc.lef"
built = "$build/handoff/nlc.lef"

[[rebuilt]]
committed = "views/c/nlc_*.lib"
built = "$build/handoff/nlc_*.lib"

[[rebuilt]]
committed = "views/c/pin_order.txt"
built = "$build/handoff/pin_order.txt"

[[rebuilt]]
committed = "views/c/spares.txt"
built = "$build/handoff/spares.txt"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# feed points where the chip's M8 pairs cross the block's M7 straps, every
# 10.8 um; written by the finishing stage of the layout flow into
# build/c/layout/6_final_sources.toml and copied here
[power]
corner = "$power_corner"
sources.VSS = [["M7", 4.712, 5.400], ["M7", 4.712, 16.200], ["M7", 4.712, 27.000], ["M7", 4.712, 37.800], ["M7", 4.712, 48.600], ["M7", 4.712, 59.400], ["M7", 4.712, 70.200], ["M7", 4.712, 81.000], ["M7", 4.712, 91.800], ["M7", 4.712, 102.600], ["M7", 4.712, 113.400], ["M7", 4.712, 124.200], ["M7", 4.712, 135.000], ["M7", 4.712, 145.800], ["M7", 4.712, 156.600], ["M7", 4.712, 167.400], ["M7", 12.812, 5.400], ["M7", 12.812, 16.200], ["M7", 12.812, 27.000], ["M7", 12.812, 37.800], ["M7", 12.812, 48.600], ["M7", 12.812, 59.400], ["M7", 12.812, 70.200], ["M7", 12.812, 81.000], ["M7", 12.812, 91.800], ["M7", 12.812, 102.600], ["M7", 12.812, 113.400], ["M7", 12.812, 124.200], ["M7", 12.812, 135.000], ["M7", 12.812, 145.800], ["M7", 12.812, 156.600], ["M7", 12.812, 167.400], ["M7", 15.512, 5.400], ["M7", 15.512, 16.200], ["M7", 15.512, 27.000], ["M7", 15.512, 37.800], ["M7", 15.512, 48.600], ["M7", 15.512, 59.400], ["M7", 15.512, 70.200], ["M7", 15.512, 81.000], ["M7", 15.512, 91.800], ["M7", 15.512, 102.600], ["M7", 15.512, 113.400], ["M7", 15.512, 124.200], ["M7", 15.512, 135.000], ["M7", 15.512, 145.800], ["M7", 15.512, 156.600], ["M7", 15.512, 167.400], ["M7", 18.212, 5.400], ["M7", 18.212, 16.200], ["M7", 18.212, 27.000], ["M7", 18.212, 37.800], ["M7", 18.212, 48.600], ["M7", 18.212, 59.400], ["M7", 18.212, 70.200], ["M7", 18.212, 81.000], ["M7", 18.212, 91.800], ["M7", 18.212, 102.600], ["M7", 18.212, 113.400], ["M7", 18.212, 124.200], ["M7", 18.212, 135.000], ["M7", 18.212, 145.800], ["M7", 18.212, 156.600], ["M7", 18.212, 167.400], ["M7", 26.312, 5.400], ["M7", 26.312, 16.200], ["M7", 26.312, 27.000], ["M7", 26.312, 37.800], ["M7", 26.312, 48.600], ["M7", 26.312, 59.400], ["M7", 26.312, 70.200], ["M7", 26.312, 81.000], ["M7", 26.312, 91.800], ["M7", 26.312, 102.600], ["M7", 26.312, 113.400], ["M7", 26.312, 124.200], ["M7", 26.312, 135.000], ["M7", 26.312, 145.800], ["M7", 26.312, 156.600], ["M7", 26.312, 167.400], ["M7", 37.112, 5.400], ["M7", 37.112, 16.200], ["M7", 37.112, 27.000], ["M7", 37.112, 37.800], ["M7", 37.112, 48.600], ["M7", 37.112, 59.400], ["M7", 37.112, 70.200], ["M7", 37.112, 81.000], ["M7", 37.112, 91.800], ["M7", 37.112, 102.600], ["M7", 37.112, 113.400], ["M7", 37.112, 124.200], ["M7", 37.112, 135.000], ["M7", 37.112, 145.800], ["M7", 37.112, 156.600], ["M7", 37.112, 167.400], ["M7", 47.912, 5.400], ["M7", 47.912, 16.200], ["M7", 47.912, 27.000], ["M7", 47.912, 37.800], ["M7", 47.912, 48.600], ["M7", 47.912, 59.400], ["M7", 47.912, 70.200], ["M7", 47.912, 81.000], ["M7", 47.912, 91.800], ["M7", 47.912, 102.600], ["M7", 47.912, 113.400], ["M7", 47.912, 124.200], ["M7", 47.912, 135.000], ["M7", 47.912, 145.800], ["M7", 47.912, 156.600], ["M7", 47.912, 167.400], ["M7", 58.712, 5.400], ["M7", 58.712, 16.200], ["M7", 58.712, 27.000], ["M7", 58.712, 37.800], ["M7", 58.712, 48.600], ["M7", 58.712, 59.400], ["M7", 58.712, 70.200], ["M7", 58.712, 81.000], ["M7", 58.712, 91.800], ["M7", 58.712, 102.600], ["M7", 58.712, 113.400], ["M7", 58.712, 124.200], ["M7", 58.712, 135.000], ["M7", 58.712, 145.800], ["M7", 58.712, 156.600], ["M7", 58.712, 167.400], ["M7", 69.512, 5.400], ["M7", 69.512, 16.200], ["M7", 69.512, 27.000], ["M7", 69.512, 37.800], ["M7", 69.512, 48.600], ["M7", 69.512, 59.400], ["M7", 69.512, 70.200], ["M7", 69.512, 81.000], ["M7", 69.512, 91.800], ["M7", 69.512, 102.600], ["M7", 69.512, 113.400], ["M7", 69.512, 124.200], ["M7", 69.512, 135.000], ["M7", 69.512, 145.800], ["M7", 69.512, 156.600], ["M7", 69.512, 167.400], ["M7", 80.312, 5.400], ["M7", 80.312, 16.200], ["M7", 80.312, 27.000], ["M7", 80.312, 37.800], ["M7", 80.312, 48.600], ["M7", 80.312, 59.400], ["M7", 80.312, 70.200], ["M7", 80.312, 81.000], ["M7", 80.312, 91.800], ["M7", 80.312, 102.600], ["M7", 80.312, 113.400], ["M7", 80.312, 124.200], ["M7", 80.312, 135.000], ["M7", 80.312, 145.800], ["M7", 80.312, 156.600], ["M7", 80.312, 167.400]]
sources.VDD = [["M7", 5.480, 6.168], ["M7", 5.480, 16.968], ["M7", 5.480, 27.768], ["M7", 5.480, 38.568], ["M7", 5.480, 49.368], ["M7", 5.480, 60.168], ["M7", 5.480, 70.968], ["M7", 5.480, 81.768], ["M7", 5.480, 92.568], ["M7", 5.480, 103.368], ["M7", 5.480, 114.168], ["M7", 5.480, 124.968], ["M7", 5.480, 135.768], ["M7", 5.480, 146.568], ["M7", 5.480, 157.368], ["M7", 5.480, 168.168], ["M7", 13.580, 6.168], ["M7", 13.580, 16.968], ["M7", 13.580, 27.768], ["M7", 13.580, 38.568], ["M7", 13.580, 49.368], ["M7", 13.580, 60.168], ["M7", 13.580, 70.968], ["M7", 13.580, 81.768], ["M7", 13.580, 92.568], ["M7", 13.580, 103.368], ["M7", 13.580, 114.168], ["M7", 13.580, 124.968], ["M7", 13.580, 135.768], ["M7", 13.580, 146.568], ["M7", 13.580, 157.368], ["M7", 13.580, 168.168], ["M7", 16.280, 6.168], ["M7", 16.280, 16.968], ["M7", 16.280, 27.768], ["M7", 16.280, 38.568], ["M7", 16.280, 49.368], ["M7", 16.280, 60.168], ["M7", 16.280, 70.968], ["M7", 16.280, 81.768], ["M7", 16.280, 92.568], ["M7", 16.280, 103.368], ["M7", 16.280, 114.168], ["M7", 16.280, 124.968], ["M7", 16.280, 135.768], ["M7", 16.280, 146.568], ["M7", 16.280, 157.368], ["M7", 16.280, 168.168], ["M7", 18.980, 6.168], ["M7", 18.980, 16.968], ["M7", 18.980, 27.768], ["M7", 18.980, 38.568], ["M7", 18.980, 49.368], ["M7", 18.980, 60.168], ["M7", 18.980, 70.968], ["M7", 18.980, 81.768], ["M7", 18.980, 92.568], ["M7", 18.980, 103.368], ["M7", 18.980, 114.168], ["M7", 18.980, 124.968], ["M7", 18.980, 135.768], ["M7", 18.980, 146.568], ["M7", 18.980, 157.368], ["M7", 18.980, 168.168], ["M7", 27.080, 6.168], ["M7", 27.080, 16.968], ["M7", 27.080, 27.768], ["M7", 27.080, 38.568], ["M7", 27.080, 49.368], ["M7", 27.080, 60.168], ["M7", 27.080, 70.968], ["M7", 27.080, 81.768], ["M7", 27.080, 92.568], ["M7", 27.080, 103.368], ["M7", 27.080, 114.168], ["M7", 27.080, 124.968], ["M7", 27.080, 135.768], ["M7", 27.080, 146.568], ["M7", 27.080, 157.368], ["M7", 27.080, 168.168], ["M7", 37.880, 6.168], ["M7", 37.880, 16.968], ["M7", 37.880, 27.768], ["M7", 37.880, 38.568], ["M7", 37.880, 49.368], ["M7", 37.880, 60.168], ["M7", 37.880, 70.968], ["M7", 37.880, 81.768], ["M7", 37.880, 92.568], ["M7", 37.880, 103.368], ["M7", 37.880, 114.168], ["M7", 37.880, 124.968], ["M7", 37.880, 135.768], ["M7", 37.880, 146.568], ["M7", 37.880, 157.368], ["M7", 37.880, 168.168], ["M7", 48.680, 6.168], ["M7", 48.680, 16.968], ["M7", 48.680, 27.768], ["M7", 48.680, 38.568], ["M7", 48.680, 49.368], ["M7", 48.680, 60.168], ["M7", 48.680, 70.968], ["M7", 48.680, 81.768], ["M7", 48.680, 92.568], ["M7", 48.680, 103.368], ["M7", 48.680, 114.168], ["M7", 48.680, 124.968], ["M7", 48.680, 135.768], ["M7", 48.680, 146.568], ["M7", 48.680, 157.368], ["M7", 48.680, 168.168], ["M7", 59.480, 6.168], ["M7", 59.480, 16.968], ["M7", 59.480, 27.768], ["M7", 59.480, 38.568], ["M7", 59.480, 49.368], ["M7", 59.480, 60.168], ["M7", 59.480, 70.968], ["M7", 59.480, 81.768], ["M7", 59.480, 92.568], ["M7", 59.480, 103.368], ["M7", 59.480, 114.168], ["M7", 59.480, 124.968], ["M7", 59.480, 135.768], ["M7", 59.480, 146.568], ["M7", 59.480, 157.368], ["M7", 59.480, 168.168], ["M7", 70.280, 6.168], ["M7", 70.280, 16.968], ["M7", 70.280, 27.768], ["M7", 70.280, 38.568], ["M7", 70.280, 49.368], ["M7", 70.280, 60.168], ["M7", 70.280, 70.968], ["M7", 70.280, 81.768], ["M7", 70.280, 92.568], ["M7", 70.280, 103.368], ["M7", 70.280, 114.168], ["M7", 70.280, 124.968], ["M7", 70.280, 135.768], ["M7", 70.280, 146.568], ["M7", 70.280, 157.368], ["M7", 70.280, 168.168], ["M7", 81.080, 6.168], ["M7", 81.080, 16.968], ["M7", 81.080, 27.768], ["M7", 81.080, 38.568], ["M7", 81.080, 49.368], ["M7", 81.080, 60.168], ["M7", 81.080, 70.968], ["M7", 81.080, 81.768], ["M7", 81.080, 92.568], ["M7", 81.080, 103.368], ["M7", 81.080, 114.168], ["M7", 81.080, 124.968], ["M7", 81.080, 135.768], ["M7", 81.080, 146.568], ["M7", 81.080, 157.368], ["M7", 81.080, 168.168]]

# faults of the own checks, planted in C's build
# As for revision B, each build writes a damaged copy under build/c/faults
# and moves it over the file that the check reads.
[[fault]]
name = "scan_chains_crossed"
needs = ["build/c/layout/6_final.v"]
build = "mkdir -p build/c/faults && python3 tests/cases/scan_chains_crossed.py build/c/layout/6_final.v build/c/faults/6_final.v && mv build/c/faults/6_final.v build/c/layout/6_final.v"
command = "make -o build/c/layout/6_final.odb check-scan REVISION=c THREADS=4"
says = "FAIL scan shift: chain 2 ends at scan_out[5]"

[[fault]]
name = "sideband_unreset_rtl"
build = "make -s rtl-copy REVISION=c && patch -p1 -s -d build/c < tests/cases/revision_b_sideband_unreset.patch"
command = "make check-reset-x REVISION=c THREADS=4"
says = "FAIL reset x rtl: 91 unknown control outputs over 129 edges, first out_valid"

[[fault]]
name = "sideband_index_unreset_synthesis"
build = "make -s rtl-copy REVISION=c && patch -p1 -s -d build/c < tests/cases/revision_b_sideband_index_unreset.patch"
command = "make check-reset-x-synthesis REVISION=c THREADS=4"
says = "FAIL reset x synthesis: 91 unknown control outputs over 129 edges, first out_valid"

[[fault]]
name = "slvt_over_limit"
needs = ["build/c/layout/6_final.odb"]
build = "make -f tests/cases/faults.mk FAULT_BUILD=build/c build/c/faults/slvt_over_limit.odb && mv build/c/faults/slvt_over_limit.odb build/c/layout/6_final.odb"
command = "make -o build/c/layout/6_final.odb check-slvt REVISION=c THREADS=4"
says = "FAIL slvt share: 36.00%"

[[fault]]
name = "pin_wrong_half"
needs = ["build/c/layout/6_final.odb", "build/c/layout/2_floorplan.def"]
build = "make -f tests/cases/faults.mk FAULT_BUILD=build/c build/c/faults/pin_wrong_half.odb && mv build/c/faults/pin_wrong_half.odb build/c/layout/6_final.odb"
command = "make -o build/c/layout/6_final.odb check-floorplan-final REVISION=c THREADS=4"
says = "out_valid at 103.848 um is on the wrong side of the midline"

[[fault]]
name = "pin_overlap"
needs = ["build/c/layout/6_final.odb", "build/c/layout/2_floorplan.def"]
build = "make -f tests/cases/faults.mk FAULT_BUILD=build/c build/c/faults/pin_overlap.odb && mv build/c/faults/pin_overlap.odb build/c/layout/6_final.odb"
command = "make -o build/c/layout/6_final.odb check-floorplan-final REVISION=c THREADS=4"
says = "out_valid at 73.296 um overlaps the pin above it"

[[fault]]
name = "straps_moved"
build = "mkdir -p build/c/faults && python3 tests/cases/straps_moved.py build/c/layout/6_final_sources.toml build/c/faults/6_final_sources.toml && mv build/c/faults/6_final_sources.toml build/c/layout/6_final_sources.toml"
command = "make -s -o build/c/layout/6_final.odb feed-points REVISION=c THREADS=4"
says = "FAIL feed points: signoff/nlc_c.toml differs from build/c/layout/6_final_sources.toml"

# the final netlist is proved against C's RTL in one step
[[fault]]
name = "gate_changed"
needs = ["build/c/layout/6_final.v", "build/c/synth/nlc.v", "build/c/synth/stages/*"]
build = "mkdir -p build/c/faults && python3 tests/cases/gate_changed.py build/c/layout/6_final.v build/c/faults/6_final.v && mv build/c/faults/6_final.v build/c/layout/6_final.v"
command = "make -s -o build/c/layout/6_final.odb -o build/c/synth/nlc.v equiv-final REVISION=c THREADS=4"
says = "FAIL equivalence: build/c/equiv-final/nlc_logic.v differs from the RTL"

[[fault]]
name = "lef_pin_moved"
needs = ["build/c/layout/6_final.def"]
build = "mkdir -p build/c/faults && python3 tests/cases/lef_pin_moved.py build/c/handoff/nlc.lef build/c/faults/nlc.lef && mv build/c/faults/nlc.lef build/c/handoff/nlc.lef"
command = "make -s -o build/c/layout/6_final.odb -o build/c/layout/6_final.def -o build/c/handoff/nlc.lef -o build/c/handoff/nlc_SS.lib -o build/c/handoff/pin_order.txt check-lef REVISION=c THREADS=4"
says = "FAIL lef: pin out_valid is M4 (0.000 72.864 0.084 72.888) in the LEF and M4 (0.000 72.720 0.084 72.744) in the layout"

# The fast view is written with the slow delays, as a session with several
# corners loaded would write it. The view comparison must then find boundary
# slacks that read far better through the view than flat.
[[fault]]
name = "fast_view_slow_delays"
needs = ["build/c/layout/6_final.odb", "build/c/handoff/nlc.v", "build/c/handoff/nlc.spef"]
build = "make -s -f tests/cases/faults.mk FAULT_BUILD=build/c build/c/faults/fast_view_two_corners.lib && mv build/c/faults/fast_view_two_corners.lib build/c/handoff/nlc_FF.lib && rm -rf build/c/views"
command = "make -s -o build/c/layout/6_final.odb -o build/c/layout/6_final.v -o build/c/layout/6_final.def -o build/c/handoff/nlc.spef -o build/c/handoff/nlc_FF.lib -o build/c/handoff/pin_order.txt check-views REVISION=c THREADS=4"
says = "FAIL views handoff FF: 187 slacks read more than 8.0 ps better through the view, the most 138.7 ps (out_sym[12] hold)"

# spare cells: an unlisted flop off the chains, a spare off its listed
# place, and a list without the strip modules, which leaves the port
# registers beyond the reach that the specification states
[[fault]]
name = "unlisted_flop_scan"
needs = ["build/c/layout/6_final.v"]
build = "mkdir -p build/c/faults && python3 tests/cases/unlisted_flop.py build/c/layout/6_final.v build/c/faults/6_final.v && mv build/c/faults/6_final.v build/c/layout/6_final.v"
command = "make -o build/c/layout/6_final.odb check-scan REVISION=c THREADS=4"
says = "FAIL scan shift: 1 of 9174 flops outside the spare list on no chain, such as unlisted_flop"

[[fault]]
name = "unlisted_flop_floorplan"
needs = ["build/c/layout/6_final.odb", "build/c/layout/2_floorplan.def"]
build = "make -f tests/cases/faults.mk FAULT_BUILD=build/c build/c/faults/unlisted_flop.odb && mv build/c/faults/unlisted_flop.odb build/c/layout/6_final.odb"
command = "make -o build/c/layout/6_final.odb check-floorplan-final REVISION=c THREADS=4"
says = "FAIL scan_flops: 9173 scan flops, 1 others unlisted_flop"

[[fault]]
name = "spare_moved"
needs = ["build/c/layout/6_final.def"]
build = "mkdir -p build/c/faults && python3 tests/cases/spare_moved.py views/c/spares.txt build/c/faults/spares.txt && mv build/c/faults/spares.txt views/c/spares.txt"
command = "make -s -o build/c/layout/6_final.odb -o build/c/layout/6_final.def check-spares REVISION=c THREADS=4"
says = "FAIL spares"

[[fault]]
name = "spare_strip_dropped"
needs = ["build/c/layout/6_final.def"]
build = "mkdir -p build/c/faults && python3 tests/cases/spare_strip_dropped.py views/c/spares.txt build/c/faults/spares.txt && mv build/c/faults/spares.txt views/c/spares.txt"
command = "make -s -o build/c/layout/6_final.odb -o build/c/layout/6_final.def check-spares REVISION=c THREADS=4"
says = "the largest distance from a register to a spare cell is 27.2 um"

# C's placement, run with release 1.0's density of 0.6, which the placer
# raises for C's free rows
[[fault]]
name = "density_raised"
build = "make -s REVISION=c C_DENSITY=0.6 THREADS=4 build/c/layout/3_place.odb"
command = "make -s -o build/c/layout/3_place.odb check-density REVISION=c THREADS=4"
says = "FAIL placement density: the placer changed the density that C sets"

# the same check with the placement log gone, which it must not read as clean
[[fault]]
name = "density_log_missing"
needs = ["build/c/layout/3_place.odb", "build/c/layout/3_place.log"]
build = "rm build/c/layout/3_place.log"
command = "make -s -o build/c/layout/3_place.odb check-density REVISION=c THREADS=4"
says = "FAIL placement density: no placement log build/c/layout/3_place.log"

# planted bugs of the sticky STATUS flags, as for revision B1, in C's
# patched copy of the RTL
[[fault]]
name = "flags_clear_low_bits"
build = "make -s rtl-copy REVISION=c && patch -p1 -s -d build/c < tests/cases/revision_b1_clear_low_bits.patch"
fails = "bench"

[[fault]]
name = "flags_refused_from_registers"
build = "make -s rtl-copy REVISION=c && patch -p1 -s -d build/c < tests/cases/revision_b1_refused_from_registers.patch"
fails = "bench"

[[fault]]
name = "flags_dropped_in_packet"
build = "make -s rtl-copy REVISION=c && patch -p1 -s -d build/c < tests/cases/revision_b1_dropped_in_packet.patch"
fails = "bench"
