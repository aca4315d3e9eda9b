# 1.2 GHz grade
BUILD := build/1g2
SDC_FUNC := constraints/nlc_1g2_func.sdc
SIGNOFF_NAME := nlc_1g2
VIEWS_FOLDER := views/1g2
CI_CHECKS := lock,design

# floorplan
# The grade keeps the outline of release 1.0, 98.82 x 197.64 um, which its
# larger netlist would otherwise widen by one step of the site grid.
GRADE_LAYOUT_ENV := DIE_WIDTH=98.82
