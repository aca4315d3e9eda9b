# compact derivative C of the 1.0 GHz block: revision B1's function as RTL
# in an outline of at most 15,625 um2, with its own footprint and pins
BUILD := build/c
DESIGN_FILE := design_c.json
SIGNOFF_NAME := nlc_c
VIEWS_FOLDER := views/c
LAYOUT_PICTURE := doc/layout-c.png
REVISION_RULES := flow/revisions/c_rules.mk

# RTL and bench
# Revision B's clock gates and revision B1's sticky flags, patched onto a
# copy of the frozen RTL, and B1's bench, patched onto a copy of the locked
# bench.
RTL_COPY := yes
RTL_PATCH := eco/b/rtl.patch eco/b1/rtl.patch
TB_PATCH := eco/b1/tb.patch

# CI runs the lock, design and bench checks on the patched copies, and the
# flow through placement with its proof, early sign-off and floorplan check.
CI_CHECKS := lock,design,bench
CI_STEPS := equiv early-synth queue-proof check-floorplan early-place

# floorplan
# The largest 2:1 outline on the site grid within 15,625 um2: 1,635 sites
# by 654 rows, 88.29 x 176.58 um. The deskew column stands 2 um further
# east than in release 1.0, which widens the pin strip in front of it from
# 6.9 to 8.9 um: with release 1.0's place, the strip's clock wires routed
# long enough to break the clock slew limit and to move port registers
# 9.9 ps from the mean arrival (Derivative C run 1).
GRADE_LAYOUT_ENV = DIE_WIDTH=88.29 COLUMN_X=12

# placement
# The cells take 60.7% of the free rows, above release 1.0's density of
# 0.6, which the placer would raise with a warning only. C sets its own,
# and check-density fails C's placement on such a warning.
C_DENSITY ?= 0.66
GRADE_LAYOUT_ENV += PLACE_DENSITY=$(C_DENSITY)

# spares and power recovery, as for revision B, with modules also in the
# strip in front of the deskew column
GRADE_LAYOUT_ENV += SPARE_STRIP=17 CTS_START=$(LAYOUT)/3_spares.odb GRT_START=$(LAYOUT)/4_recover.odb
PLACED = $(LAYOUT)/3_spares
GRT_START = $(LAYOUT)/4_recover.odb

# clock tree
# Revision B's skew bound and port register offsets. The mean arrival is
# C's own and recorded for the chip. A gate whose branch holds an early
# port register may move to a feed within 20 um.
GRADE_LAYOUT_ENV += CLOCK_SKEW=30 PORT_OFFSET="3.5 7.0" PORT_GATE_REACH=20

# hold margin: revision B's
GRADE_LAYOUT_ENV += HOLD_MARGIN=12

# spare cells, exempt from the scan checks
SPARE_LIST := views/c/spares.txt

# every register within 14 um of a spare cell, as the specification states;
# the clock arrival is recorded for the chip, not held to release 1.0's
SPARE_REACH := 14
ARRIVAL_HELD :=
