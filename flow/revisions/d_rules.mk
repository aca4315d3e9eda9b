include flow/revisions/spare_rules.mk

# the clock arrival check measures release 1.0's hand-off, which is built
# ahead of D's sign-off, also in a fresh clone
.PHONY: release-layout
release-layout:
	$(MAKE) --no-print-directory REVISION= GRADE= build/layout/6_final.def handoff

signoff: release-layout
