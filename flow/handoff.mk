HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_ENV = HANDOFF_DIR=$(HANDOFF) $(LAYOUT_ENV)

.PHONY: handoff

# functional constraints without the input drivers
# The timing view would otherwise count the clock port's driving cell into
# every arc, and the top adds its own drivers.
$(HANDOFF)/nlc_func_view.sdc: $(SDC_FUNC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# constraints the block was signed with
$(HANDOFF)/nlc.sdc: $(SDC_FUNC)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/nlc_shift.sdc: $(SDC_SHIFT)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/nlc.v: $(LAYOUT)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/nlc.gds: $(LAYOUT)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# parasitics and abstract
$(HANDOFF)/nlc.spef: $(LAYOUT)/6_final.odb flow/handoff.tcl
	mkdir -p $(@D)
	$(HANDOFF_ENV) $(LAYOUT_RUN) flow/handoff.tcl > $(HANDOFF)/handoff.log 2>&1 \
		|| { tail -20 $(HANDOFF)/handoff.log; exit 1; }

$(HANDOFF)/nlc.lef: $(HANDOFF)/nlc.spef
	{ echo '# abstract of the final layout, written by make handoff'; \
	  sed '1{/^# generated-by:/d}' $(HANDOFF)/nlc.raw.lef; } > $@

# timing views, one session a corner
$(HANDOFF)/nlc_%.lib: $(LAYOUT)/6_final.odb $(HANDOFF)/nlc.spef $(HANDOFF)/nlc_func_view.sdc flow/timing_view.tcl
	HANDOFF_CORNER=$* $(HANDOFF_ENV) $(LAYOUT_RUN) flow/timing_view.tcl > $(HANDOFF)/timing_view_$*.log 2>&1 \
		|| { tail -20 $(HANDOFF)/timing_view_$*.log; exit 1; }
	{ echo '/* timing view of the final layout at $*, written by make handoff */'; \
	  sed '1{/^\/\* generated-by:.*\*\/$$/d}' $(HANDOFF)/nlc_$*.raw.lib; } > $@
	rm $(HANDOFF)/nlc_$*.raw.lib

# pin order, north to south, as placed
$(HANDOFF)/pin_order.txt: $(LAYOUT)/6_final.def scripts/pin_order.py
	mkdir -p $(@D)
	python3 scripts/pin_order.py $< > $@

# scan chains in shift order
$(HANDOFF)/scan_chains.txt: $(HANDOFF)/nlc.v $(SYNTH)/liberty.txt scripts/scan_chains.py scripts/liberty.py $(SPARE_LIST) \
		$(SPARE_USED_LIST)
	mkdir -p $(HANDOFF)/scan
	python3 scripts/scan_chains.py $< $(SYNTH)/liberty.txt $(HANDOFF)/scan --order $@ $(if $(SPARE_LIST),--spares $(SPARE_LIST))$(if \
		$(SPARE_USED_LIST), --spares-used $(SPARE_USED_LIST))

# spare cells with their cell, place and module, for a layout that has them
# A change in the metal layers writes its free and used lists together.
ifeq ($(SPARE_USED_LIST),)
$(HANDOFF)/spares.txt: $(LAYOUT)/6_final.def scripts/spare_list.py
	mkdir -p $(@D)
	python3 scripts/spare_list.py $< $@
endif

HANDOFF_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/nlc_$(corner).lib) \
	$(addprefix $(HANDOFF)/,nlc.lef nlc.spef nlc.v nlc.sdc nlc_shift.sdc nlc.gds pin_order.txt scan_chains.txt) \
	$(if $(SPARE_LIST),$(HANDOFF)/spares.txt) $(if $(SPARE_USED_LIST),$(HANDOFF)/spares_used.txt) \
	$(if $(ECO_START),$(HANDOFF)/masks.txt)

handoff: $(HANDOFF_VIEWS)

# committed copies of the views that chip integration reads first
# The sign-off's rebuilt check compares them with the views just built.
COMMITTED_VIEWS := $(addprefix $(VIEWS_FOLDER)/,nlc.lef nlc_SS.lib nlc_TT.lib nlc_FF.lib pin_order.txt) \
	$(if $(SPARE_LIST),$(VIEWS_FOLDER)/spares.txt) $(if $(SPARE_USED_LIST),$(VIEWS_FOLDER)/spares_used.txt) \
	$(if $(ECO_START),$(VIEWS_FOLDER)/masks.txt)

.PHONY: commit-views

commit-views: handoff
	mkdir -p $(VIEWS_FOLDER)
	cp $(addprefix $(HANDOFF)/,$(notdir $(COMMITTED_VIEWS))) $(VIEWS_FOLDER)/
