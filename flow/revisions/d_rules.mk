include flow/revisions/spare_rules.mk

# spare modules beside the coefficient SRAM, after power recovery
LATE_SPARES_INPUTS := $(LAYOUT)/4_recover.odb flow/spares.tcl

$(LAYOUT)/late_spares.sha: $(LATE_SPARES_INPUTS) FORCE
	$(call stamp,$(call digest,$(LATE_SPARES_INPUTS),$(LAYOUT_SETTINGS)))

$(LAYOUT)/4_spares.odb: $(LAYOUT)/late_spares.sha
	SPARE_START=$(LAYOUT)/4_recover.odb SPARE_RESULT=4_spares SPARE_KEEPOUT_MOVE=1 SPARE_MOVED_ONLY=1 \
		$(LAYOUT_ENV) $(LAYOUT_RUN) flow/spares.tcl > $(LAYOUT)/4_spares.log 2>&1 \
		|| { tail -20 $(LAYOUT)/4_spares.log; exit 1; }
	@grep '^spares:' $(LAYOUT)/4_spares.log

# threshold swaps of clock leaves on the routed database
ECO_INPUTS := $(LAYOUT)/5_2_route.odb flow/eco_thresholds.tcl

$(LAYOUT)/eco.sha: $(ECO_INPUTS) FORCE
	$(call stamp,$(call digest,$(ECO_INPUTS),$(LAYOUT_SETTINGS)))

$(LAYOUT)/5_3_eco.odb: $(LAYOUT)/eco.sha
	$(LAYOUT_ENV) $(LAYOUT_RUN) flow/eco_thresholds.tcl > $(LAYOUT)/5_3_eco.log 2>&1 \
		|| { tail -20 $(LAYOUT)/5_3_eco.log; exit 1; }
	@grep '^eco:' $(LAYOUT)/5_3_eco.log

# the clock arrival check measures release 1.0's hand-off, which is built
# ahead of D's sign-off, also in a fresh clone
.PHONY: release-layout arrival-tables
release-layout:
	$(MAKE) --no-print-directory REVISION= GRADE= build/layout/6_final.def handoff

# The planted fault arrival_mean_moved of the sign-off reads both layouts'
# arrival tables, which make checks would write only after the sign-off, so
# they are written ahead of it: in a fresh clone the fault's clean run found
# no table and failed.
arrival-tables: release-layout handoff
	$(MAKE) --no-print-directory REVISION= GRADE= clock-arrival
	$(MAKE) --no-print-directory clock-arrival

signoff: release-layout arrival-tables
