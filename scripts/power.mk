POWER_SIGNOFF := $(BUILD)/signoff/$(TOP)
POWER_BEFORE_CONFIG ?= signoff/nlc.toml

.PHONY: power-classes

# power of the signed layout by class of cell
# The target names no file as a prerequisite, because the layout's own rules
# would rebuild the layout when the layout scripts change. The script fails
# on a missing file instead.
# POWER_BEFORE=build sets release 1.0 beside this build. Its layout is read
# from the sign-off's own copy, since build/layout may have been rebuilt
# after that sign-off.
POWER_COMPARE = $(if $(POWER_BEFORE),--compare $(POWER_BEFORE)/signoff/$(TOP)/power/instances.tsv \
	$(POWER_BEFORE)/signoff/$(TOP)/layout/final.def --compare-config $(POWER_BEFORE_CONFIG) \
	--compare-report $(POWER_BEFORE)/signoff/$(TOP)/report.json --compare-label $(POWER_BEFORE))

power-classes:
	@python3 scripts/power_classes.py $(POWER_SIGNOFF)/power/instances.tsv $(LAYOUT)/6_final.def \
		--config $(SIGNOFF_CONFIG) --report $(POWER_SIGNOFF)/report.json --label $(BUILD) $(POWER_COMPARE)
