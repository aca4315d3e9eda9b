include flow/revisions/spare_rules.mk

# release 1.0's layout and hand-off
# The frozen check starts from release 1.0's final DEF, and the clock arrival
# check measures release 1.0's hand-off, so both are built ahead of the
# revision's sign-off, also in a fresh clone.
.PHONY: release-layout
release-layout:
	$(MAKE) --no-print-directory REVISION= GRADE= build/layout/6_final.def handoff

signoff: release-layout
