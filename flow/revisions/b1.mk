# layout revision B1: a metal-only change of revision B
BUILD := build/b1
DESIGN_FILE := design_b1.json
SIGNOFF_NAME := nlc_b1
VIEWS_FOLDER := views/b1
LAYOUT_PICTURE := doc/layout-b1.png
REVISION_RULES := flow/revisions/b1_rules.mk

# RTL and bench
# Two sticky STATUS flags, patched onto a copy of revision B's patched RTL,
# and the bench that checks them, patched onto a copy of the locked bench.
RTL_COPY := yes
RTL_PATCH := eco/b/rtl.patch eco/b1/rtl.patch
TB_PATCH := eco/b1/tb.patch

# CI runs the lock, design and bench checks on the patched copies and the
# proof of the configuration unit. The layout change needs revision B's
# routed database, so it runs in make signoff only.
CI_CHECKS := lock,design,bench
CI_STEPS := rtl-copy config-proof

# the proof and the slack of the touched paths, in the sign-off target
SIGNOFF_STEPS := config-proof eco-paths

# the layout is revision B's final database with the change made in metal,
# so its outline and floorplan are revision B's, which keeps release 1.0's
ECO_LAYOUT := yes
ECO_START := build/b/layout/6_final
GRADE_LAYOUT_ENV := DIE_WIDTH=98.82

# spare cells: the free ones, and those that the change uses with the
# function that each now serves
SPARE_LIST := views/b1/spares.txt
SPARE_USED_LIST := views/b1/spares_used.txt
