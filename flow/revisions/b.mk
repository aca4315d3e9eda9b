# layout revision B of the 1.0 GHz block
BUILD := build/b
DESIGN_FILE := design_b.json
SIGNOFF_NAME := nlc_b
VIEWS_FOLDER := views/b
CI_CHECKS := lock,design,bench
CI_STEPS := equiv early-synth queue-proof gating-proofs check-floorplan early-place

# the patched units against the frozen ones, in CI and in the sign-off target
SIGNOFF_STEPS := gating-proofs
LAYOUT_PICTURE := doc/layout-b.png
REVISION_RULES := flow/revisions/b_rules.mk

# RTL
# Clock gates on the idle registers of the configuration unit, the marker
# unit and the sideband, applied to a copy of the frozen RTL.
RTL_COPY := yes
RTL_PATCH := eco/b/rtl.patch

# floorplan
# The gated netlist is smaller, and the floorplan would narrow the die by one
# step of the site grid. The revision keeps release 1.0's outline and pins.
GRADE_LAYOUT_ENV := DIE_WIDTH=98.82

# spares and power recovery
# Both are stages of the revision's own, after placement and after the
# clock tree.
GRADE_LAYOUT_ENV += CTS_START=build/b/layout/3_spares.odb GRT_START=build/b/layout/4_recover.odb
PLACED := build/b/layout/3_spares
GRT_START := build/b/layout/4_recover.odb

# clock tree
# The tree is bounded to 30 ps of skew, since release 1.0's 25 ps bound made
# the gated tree 33 ps later at the slow corner. Two buffers at its root
# bring the means at the tree stage to release 1.0's final means plus the
# shift from the tree stage to the routed layout that this tree showed
# (-11.7 and -7.3 ps at the slow and fast corner). Leaf buffers of port
# registers are then sized to hold the port registers within 3.5 and 7.0 ps
# of the mean at the tree stage, below release 1.0's 5.3 and 8.2 ps on its
# routed layout.
GRADE_LAYOUT_ENV += CLOCK_SKEW=30 CLOCK_ARRIVAL="228.4 134.7" PORT_OFFSET="3.5 7.0"

# hold margin
# As for the 1.2 GHz grade: the +10 ps target at the fast corner, the 0.8 ps
# by which sign-off's extraction read below the flow's, and 1.2 ps of spread.
GRADE_LAYOUT_ENV += HOLD_MARGIN=12

# spare cells, exempt from the scan checks
SPARE_LIST := views/b/spares.txt
