ARRIVAL := $(BUILD)/arrival
ARRIVAL_CORNERS := SS TT FF
RELEASE_ARRIVAL := build/arrival

.PHONY: clock-arrival check-arrival

# mean clock arrival and port register offsets, one session a corner
# The hand-off files are named by their full path, which no rule of the flow
# makes, so a table never starts a rebuild of the layout when the layout
# scripts change. make handoff writes them.
ARRIVAL_INPUTS := $(abspath $(HANDOFF)/nlc.v $(HANDOFF)/nlc.spef)

$(ARRIVAL_INPUTS):
	@echo "FAIL clock arrival: no $@, run make handoff first"; exit 1

$(ARRIVAL)/%.txt: $(ARRIVAL_INPUTS) $(SDC_FUNC) scripts/clock_arrival.tcl
	mkdir -p $(@D)
	ARRIVAL_CORNER=$* ARRIVAL_NETLIST=$(HANDOFF)/nlc.v ARRIVAL_SPEF=$(HANDOFF)/nlc.spef ARRIVAL_SDC=$(SDC_FUNC) \
		ARRIVAL_TABLE=$@ PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 DESKEW_MACRO=$(DESKEW_MACRO) $(LAYOUT_RUN) scripts/clock_arrival.tcl \
		> $(ARRIVAL)/$*.log 2>&1 \
		|| { rm -f $@; tail -5 $(ARRIVAL)/$*.log; echo "FAIL clock arrival $*: no table, see $(ARRIVAL)/$*.log"; exit 1; }
	@grep '^clock arrival' $(ARRIVAL)/$*.log

clock-arrival: $(foreach corner,$(ARRIVAL_CORNERS),$(ARRIVAL)/$(corner).txt)

# this build against release 1.0
# A REVISION that the makefiles do not know yet leaves BUILD at release 1.0's
# folder, and the check would compare release 1.0 with itself.
check-arrival: clock-arrival
	$(if $(and $(REVISION),$(filter $(RELEASE_ARRIVAL),$(ARRIVAL))),$(error check-arrival: REVISION=$(REVISION) \
		still builds into $(BUILD), the folder of release 1.0))
	@$(MAKE) --no-print-directory -s clock-arrival REVISION= GRADE=
	@python3 scripts/check_arrival.py --reference $(RELEASE_ARRIVAL) --revision $(ARRIVAL) \
		--corners $(ARRIVAL_CORNERS)
