HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF

.PHONY: handoff

# functional constraints without the input drivers
# The timing view would otherwise count the clock port's driving cell into
# every arc, and the top adds its own drivers.
$(HANDOFF)/nlc_func_view.sdc: $(SDC_FUNC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF)/nlc_%.lib: $(LAYOUT)/6_final.odb $(HANDOFF)/nlc_func_view.sdc flow/handoff.tcl
	HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=$* $(LAYOUT_ENV) $(LAYOUT_RUN) flow/handoff.tcl \
		> $(HANDOFF)/handoff_$*.log 2>&1 || { tail -20 $(HANDOFF)/handoff_$*.log; exit 1; }

$(HANDOFF)/nlc.lef $(HANDOFF)/nlc.spef $(HANDOFF)/nlc.v $(HANDOFF)/nlc.sdc: $(HANDOFF)/nlc_SS.lib ;

$(HANDOFF)/nlc.gds: $(LAYOUT)/6_final.gds
	cp $< $@

# pin order, north to south, as placed
$(HANDOFF)/pin_order.txt: $(LAYOUT)/6_final.def scripts/pin_order.py
	mkdir -p $(@D)
	python3 scripts/pin_order.py $< > $@

handoff: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/nlc_$(corner).lib) \
	$(HANDOFF)/nlc.lef $(HANDOFF)/nlc.spef $(HANDOFF)/nlc.v $(HANDOFF)/nlc.sdc $(HANDOFF)/nlc.gds \
	$(HANDOFF)/pin_order.txt
