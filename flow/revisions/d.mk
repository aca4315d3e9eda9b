# deep-skew derivative D of the 1.0 GHz block: revision B1's function with
# skews of 0 to 128 symbols, in release 1.0's footprint and pins
BUILD := build/d
DESIGN_FILE := design_d.json
SIGNOFF_NAME := nlc_d
VIEWS_FOLDER := views/d
LAYOUT_PICTURE := doc/layout-d.png

# RTL and bench
# D's wider skew, patched onto a copy of the frozen RTL after revision B's
# clock gates and revision B1's sticky flags; the bench is B1's with D's
# patch on top.
RTL_COPY := yes
RTL_PATCH := eco/b/rtl.patch eco/b1/rtl.patch eco/d/rtl.patch
TB_PATCH := eco/b1/tb.patch eco/d/tb.patch
DESKEW_MACRO := fakeregfile_128x64
REVISION_RULES := flow/revisions/d_rules.mk

# CI runs the lock, design and bench checks on the patched copies, and the
# flow through placement with its proof, early sign-off and floorplan check.
CI_CHECKS := lock,design,bench
CI_STEPS := equiv early-synth queue-proof check-floorplan early-place

# floorplan
# Release 1.0's outline and pins. The 128x64 register files stand at a pitch
# of 36.72 um, 17 steps of 2.16 um, so their pins stay on the M4 tracks.
GRADE_LAYOUT_ENV = DIE_WIDTH=98.82 DESKEW_MACRO=$(DESKEW_MACRO) BAND_PITCH=36.72

# The register file's supply stripes end 0.024 um from its pins, so M5 is
# blocked for 0.1 um beyond its pin edge: with vias on the pins, the router
# left 1,257 spacing violations at the pins (derivative D run 1).
GRADE_LAYOUT_ENV += PIN_EDGE_BLOCKAGE=0.1

# Band 3's symbol input registers are held within 40 um south of their
# pins, about as far from them as in release 1.0. The placer drew them 45 to
# 75 um south toward band 3's memory, and the timing views then read
# in_sym[105]'s hold 8.1 ps better than the sign-off's flat timing, over the
# 8 ps bound (derivative D run 7). Held level with their pins, with band 2's,
# the port registers crowded the strip in front of the column, and their
# clock came 7.8 ps late at SS (run 8).
GRADE_LAYOUT_ENV += INPUT_REGISTER_BANDS=3 INPUT_REGISTER_REACH=40

# spares and power recovery, as for derivative C
# The grid's two anchors in the coefficient SRAM's keep-out, which C drops,
# are placed beyond it after power recovery, as a stage of D's own: dropped,
# they left a register beside that SRAM 15.3 um from a spare (derivative D
# run 5), and placed before the tree they moved its mean 12.5 ps later at SS
# (run 6).
GRADE_LAYOUT_ENV += SPARE_STRIP=17
GRADE_LAYOUT_ENV += CTS_START=$(LAYOUT)/3_spares.odb GRT_START=$(LAYOUT)/4_spares.odb
PLACED = $(LAYOUT)/3_spares
GRT_START = $(LAYOUT)/4_spares.odb

# clock tree
# Revision B's skew bound and port register offsets, with C's move of a port
# branch's gate to a feed within 20 um. The root buffer aims at release
# 1.0's final means plus the shift from the tree stage to the routed layout
# that D's tree showed, 19.5 and 10.4 ps at SS and FF, where revision B's
# targets left the means 5.2 and 4.6 ps early (derivative D run 2). One
# buffer, since the least delay of a pair overshot the 5.4 and 4.7 ps that
# the tree lacked (run 3). The search chose BUFx4f on placement estimates,
# which left the routed means 4.5 and 2.2 ps late; of the eight sizes timed
# on run 4's routed wires, BUFx6f came nearest at every corner (run 4), and
# it is kept where the estimate would drop it (run 9).
GRADE_LAYOUT_ENV += CLOCK_SKEW=30 CLOCK_ARRIVAL="236.2 137.8" ROOT_BUFFERS=1 ROOT_BUFFER_SIZES=6f
GRADE_LAYOUT_ENV += PORT_OFFSET="3.5 7.0" PORT_GATE_REACH=20

# clock leaf ECO on the routed database
# The leaf of u_port_out.out_sym[40] clocked it 5.8 ps before the mean at
# SS, over release 1.0's 5.3 ps, while its other registers lay within the
# bound (derivative D run 10). Its LVT twin, timed on the routed wires,
# brings the widest port register to 4.6, 4.7 and 5.8 ps at SS, TT and FF.
FINAL_START = $(LAYOUT)/5_3_eco.odb
GRADE_LAYOUT_ENV += FINAL_START=$(LAYOUT)/5_3_eco.odb
GRADE_LAYOUT_ENV += ECO_SLOWER_LEAVES='u_port_out.out_sym[40]$$_SDFF_PP0_'

# The scan enable's buffer rebuffer1 (BUFx2) drives 21 buffers of its tree
# across the column, and the sign-off read 331.5 ps of slew at SS at the far
# ones against 320 (run 12). Its SLVT twin, timed on the sign-off's
# parasitics, gives 291 ps.
GRADE_LAYOUT_ENV += ECO_FASTER_DRIVERS=rebuffer1

# hold margin: revision B's
GRADE_LAYOUT_ENV += HOLD_MARGIN=12

# spare cells, exempt from the scan checks, every register within 14 um of
# one; the clock arrival is held to release 1.0's
SPARE_LIST := views/d/spares.txt
SPARE_REACH := 14
# the two modules beside the coefficient SRAM, placed after power recovery,
# which the placement check of CI reads before they exist
SPARE_LATE_MODULES := spare_4_4 spare_4_5

# outline, pins and pin order held to release 1.0's
PIN_BASE_LEF := views/nlc.lef
PIN_BASE_ORDER := views/pin_order.txt
