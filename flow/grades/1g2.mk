# 1.2 GHz grade
BUILD := build/1g2
SDC_FUNC := constraints/nlc_1g2_func.sdc
SIGNOFF_NAME := nlc_1g2
VIEWS_FOLDER := views/1g2
CI_CHECKS := lock,design
LAYOUT_PICTURE := doc/layout-1g2.png
GRADE_DESIGN := design_1g2.json
GRADE_PERIOD_PS := 833

# floorplan
# The grade keeps the outline of release 1.0, 98.82 x 197.64 um, which its
# larger netlist would otherwise widen by one step of the site grid.
GRADE_LAYOUT_ENV := DIE_WIDTH=98.82

# clock tree and routing
# Hold is repaired to 12 ps: the +10 ps target at the fast corner, the
# 0.8 ps by which sign-off's extraction read below the flow's on the first
# routed layout of the grade, and 1.2 ps for the spread between runs.
GRADE_LAYOUT_ENV += HOLD_MARGIN=12
