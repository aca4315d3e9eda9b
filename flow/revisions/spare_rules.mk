# spare cells and power recovery: stages of a revision's own after placement
# and after the clock tree
# spare cells, placed after global placement
SPARES_INPUTS := $(LAYOUT)/3_place.odb flow/spares.tcl

$(LAYOUT)/spares.sha: $(SPARES_INPUTS) FORCE
	$(call stamp,$(call digest,$(SPARES_INPUTS),$(LAYOUT_SETTINGS)))

$(LAYOUT)/3_spares.odb: $(LAYOUT)/spares.sha
	$(LAYOUT_ENV) $(LAYOUT_RUN) flow/spares.tcl > $(LAYOUT)/3_spares.log 2>&1 \
		|| { tail -20 $(LAYOUT)/3_spares.log; exit 1; }
	@grep '^spares:' $(LAYOUT)/3_spares.log

$(LAYOUT)/3_spares.def $(LAYOUT)/3_spares.v: $(LAYOUT)/3_spares.odb ;

spares: $(LAYOUT)/3_spares.odb

# power recovered on the built tree
RECOVER_INPUTS := $(LAYOUT)/4_cts.odb flow/recover.tcl flow/timing.tcl $(SDC_FUNC) $(SDC_SHIFT) $(LAYOUT_PROCS)

$(LAYOUT)/recover.sha: $(RECOVER_INPUTS) FORCE
	$(call stamp,$(call digest,$(RECOVER_INPUTS),$(LAYOUT_SETTINGS)))

$(LAYOUT)/4_recover.odb: $(LAYOUT)/recover.sha
	@start=$$(date +%s); \
	$(LAYOUT_ENV) $(LAYOUT_RUN) flow/recover.tcl > $(LAYOUT)/4_recover.log 2>&1 \
		|| { tail -20 $(LAYOUT)/4_recover.log; exit 1; }; \
	echo "recover: $$(( $$(date +%s) - start )) s" >> $(LAYOUT)/4_recover.log
	@grep '^recover:' $(LAYOUT)/4_recover.log

recover: $(LAYOUT)/4_recover.odb

.PHONY: spares recover
