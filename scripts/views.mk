VIEWS := $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_BOUND_PS := 8
SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)
VIEW_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VIEW_SDC=$(HANDOFF)/nlc.sdc DESKEW_MACRO=$(DESKEW_MACRO)

.PHONY: check-views views-signoff

# flat timing of the hand-off netlist, parasitics and constraints
$(VIEWS)/flat_%.tsv: $(HANDOFF)/nlc.v $(HANDOFF)/nlc.spef $(HANDOFF)/nlc.sdc scripts/view_timing.tcl
	mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_SESSION=flat VIEW_TABLE=$@ VIEW_NETLIST=$(HANDOFF)/nlc.v VIEW_SPEF=$(HANDOFF)/nlc.spef \
		$(VIEW_ENV) $(LAYOUT_RUN) scripts/view_timing.tcl > $(VIEWS)/flat_$*.log 2>&1 \
		|| { rm -f $@; tail -5 $(VIEWS)/flat_$*.log; echo "FAIL views: no flat timing at $*"; exit 1; }

# flat timing of the netlist and parasitics that the sign-off read
$(VIEWS)/signoff_flat_%.tsv: $(SIGNOFF_OUT)/layout/final.v $(SIGNOFF_OUT)/parasitics/%.spef $(HANDOFF)/nlc.sdc \
		scripts/view_timing.tcl
	mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_SESSION=flat VIEW_TABLE=$@ VIEW_NETLIST=$(SIGNOFF_OUT)/layout/final.v \
		VIEW_SPEF=$(SIGNOFF_OUT)/parasitics/$*.spef \
		$(VIEW_ENV) $(LAYOUT_RUN) scripts/view_timing.tcl > $(VIEWS)/signoff_flat_$*.log 2>&1 \
		|| { rm -f $@; tail -5 $(VIEWS)/signoff_flat_$*.log; echo "FAIL views: no flat sign-off timing at $*"; exit 1; }

# the timing view in a wrapper, with the budgets moved by the flat clock
# arrival of the register that they count from
VIEW_SESSION = VIEW_CORNER=$(1) VIEW_SESSION=view VIEW_TABLE=$(2) VIEW_FLAT_TABLE=$(3) \
	VIEW_LIB=$(HANDOFF)/nlc_$(1).lib VIEW_LEF=$(HANDOFF)/nlc.lef VIEW_PINS=$(HANDOFF)/pin_order.txt \
	$(VIEW_ENV) $(LAYOUT_RUN) scripts/view_timing.tcl > $(2:.tsv=.log) 2>&1 \
	|| { rm -f $(2); tail -5 $(2:.tsv=.log); echo "FAIL views: no view timing at $(1)"; exit 1; }

$(VIEWS)/view_%.tsv: $(VIEWS)/flat_%.tsv $(HANDOFF)/nlc_%.lib $(HANDOFF)/nlc.lef $(HANDOFF)/pin_order.txt
	$(call VIEW_SESSION,$*,$@,$<)

$(VIEWS)/signoff_view_%.tsv: $(VIEWS)/signoff_flat_%.tsv $(HANDOFF)/nlc_%.lib $(HANDOFF)/nlc.lef $(HANDOFF)/pin_order.txt
	$(call VIEW_SESSION,$*,$@,$<)

check-views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/flat_$(corner).tsv $(VIEWS)/view_$(corner).tsv)
	@python3 scripts/compare_views.py --bound $(VIEW_BOUND_PS) --label handoff \
		$(foreach corner,$(VIEW_CORNERS),$(corner)=$(VIEWS)/flat_$(corner).tsv,$(VIEWS)/view_$(corner).tsv) \
		> $(VIEWS)/handoff.txt; status=$$?; grep -E '^(PASS|FAIL) ' $(VIEWS)/handoff.txt \
		|| echo "FAIL views handoff: no verdict (exit $$status)"; exit $$status

views-signoff: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/signoff_flat_$(corner).tsv $(VIEWS)/signoff_view_$(corner).tsv)
	@python3 scripts/compare_views.py --bound $(VIEW_BOUND_PS) --label signoff \
		$(foreach corner,$(VIEW_CORNERS),$(corner)=$(VIEWS)/signoff_flat_$(corner).tsv,$(VIEWS)/signoff_view_$(corner).tsv) \
		> $(VIEWS)/signoff.txt; status=$$?; grep -E '^(PASS|FAIL) ' $(VIEWS)/signoff.txt \
		|| echo "FAIL views signoff: no verdict (exit $$status)"; exit $$status
