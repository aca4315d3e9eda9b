# top level of revision B against release 1.0, every unit a black box
# Each instance becomes inputs for its outputs and outputs for its inputs, so
# the miter compares what drives every port of every unit. The frozen top
# gets the two scan_en connections that the revision adds.
read_slang --top nlc --blackboxed-module nlc_port_in --blackboxed-module nlc_reset --blackboxed-module nlc_marker --blackboxed-module nlc_sideband --blackboxed-module nlc_deskew --blackboxed-module nlc_slicer --blackboxed-module nlc_backend --blackboxed-module nlc_config --blackboxed-module nlc_port_out frozen/*.sv models/*.sv
expose -evert nlc
cd nlc
add -output u_marker.scan_en 1
add -output u_config.scan_en 1
connect -set u_marker.scan_en scan_en
connect -set u_config.scan_en scan_en
cd
rename nlc frozen
delete A:blackbox
design -stash frozen

read_slang --top nlc --blackboxed-module nlc_port_in --blackboxed-module nlc_reset --blackboxed-module nlc_marker --blackboxed-module nlc_sideband --blackboxed-module nlc_deskew --blackboxed-module nlc_slicer --blackboxed-module nlc_backend --blackboxed-module nlc_config --blackboxed-module nlc_port_out gated/*.sv models/*.sv
expose -evert nlc
rename nlc gated
delete A:blackbox

# miter
design -copy-from frozen -as frozen frozen
miter -equiv -flatten -make_assert frozen gated miter
hierarchy -top miter
select -assert-none miter/t:$*ff* miter/t:$*latch*
sat -verify -prove-asserts miter
