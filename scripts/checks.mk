CHECKS := $(BUILD)/checks
CHECK_THREADS := 4
LIBERTY_LIST := $(SYNTH)/liberty.txt
MACROS := $(call design_key,macros)
MACRO_MODELS := $(foreach macro,$(MACROS),models/$(macro).sv)
KIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# the latest stitched netlist and layout database
SCAN_NETLIST ?= $(LAYOUT)/6_final.v
SLVT_DATABASE ?= $(LAYOUT)/6_final.odb
SLVT_LIMIT_PCT := 35
FLOORPLAN_DATABASE ?= $(LAYOUT)/6_final.odb

# the hand-off abstract and the layout it was written from
ABSTRACT ?= $(HANDOFF)/nlc.lef
PIN_ORDER ?= $(HANDOFF)/pin_order.txt
FINAL_DEF ?= $(LAYOUT)/6_final.def
TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# spare cells
# A revision with spare cells sets SPARE_LIST to its committed list, whose
# flops the scan checks then exempt. The list is written on request only,
# because check-spares holds the committed list to the layout.
SPARE_LIST ?=
# A change in the metal layers also sets SPARE_USED_LIST to the committed
# list of the spares that it uses, whose flops are exempt as well.
SPARE_USED_LIST ?=
CELL_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)

CHECK_TARGETS := check-scan check-reset-x check-reset-x-synthesis check-slvt check-floorplan-final check-lef

.PHONY: checks $(CHECK_TARGETS) check-spares spare-list

# Each check is one command, so that checks can run every one of them and
# report each verdict before it fails.
SCAN_CHECK = $(if $(SPARE_LIST),SPARE_LIST=$(SPARE_LIST) )$(if $(SPARE_USED_LIST),SPARE_USED_LIST=$(SPARE_USED_LIST) )scripts/check_scan.sh $(SCAN_NETLIST) $(LIBERTY_LIST) $(CHECKS)/scan $(CHECK_THREADS) $(MACRO_MODELS)
RESET_CHECK = SIMULATOR='$(SIMULATOR)' scripts/check_reset_x.sh rtl $(CHECKS)/reset-x-rtl \
	$(KIT_CELL_MODELS) $(RTL) $(MACRO_MODELS)
RESET_SYNTHESIS_CHECK = SIMULATOR='$(SIMULATOR)' scripts/check_reset_x.sh synthesis $(CHECKS)/reset-x-synthesis \
	$(KIT_CELL_MODELS) $(SYNTH_NETLIST) $(MACRO_MODELS)
SLVT_CHECK = LAYOUT_DATABASE=$(SLVT_DATABASE) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	$(LAYOUT_RUN) scripts/check_slvt.tcl > $(CHECKS)/slvt.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL) slvt share:' $(CHECKS)/slvt.log \
	|| echo "FAIL slvt share: no verdict (exit $$status), see $(CHECKS)/slvt.log"; \
	[ $$status -eq 0 ] && grep -q '^PASS slvt share:' $(CHECKS)/slvt.log
FLOORPLAN_CHECK = CHECK_DATABASE=$(FLOORPLAN_DATABASE) $(if $(SPARE_LIST),SPARE_LIST=$(SPARE_LIST) )$(if $(SPARE_USED_LIST),SPARE_USED_LIST=$(SPARE_USED_LIST) )$(LAYOUT_ENV) $(LAYOUT_RUN) scripts/check_floorplan.tcl \
	> $(CHECKS)/floorplan.log 2>&1; status=$$?; grep '^FAIL ' $(CHECKS)/floorplan.log; \
	grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(CHECKS)/floorplan.log | sed 's/^/floorplan and scan of the final layout: /' \
	|| echo "FAIL floorplan and scan of the final layout: no verdict (exit $$status), see $(CHECKS)/floorplan.log"; \
	[ $$status -eq 0 ] && grep -q -E '^[0-9]+ passed, 0 failed$$' $(CHECKS)/floorplan.log
LEF_CHECK = python3 scripts/check_lef.py --lef $(ABSTRACT) --def $(FINAL_DEF) --pin-order $(PIN_ORDER) \
	--technology $(TECH_LEF)
VIEWS_CHECK = $(MAKE) --no-print-directory -s check-views
SPARES_CHECK = python3 scripts/check_spares.py $(SPARE_LIST) $(FINAL_DEF) $(addprefix --lef ,$(CELL_LEFS)) \
	$(if $(SPARE_USED_LIST),--used $(SPARE_USED_LIST) --base $(SPARE_BASE_LIST)) $(if $(SPARE_REACH),--reach $(SPARE_REACH))
ARRIVAL_CHECK = $(MAKE) --no-print-directory -s check-arrival

# A layout with spare cells also holds its spare list to the layout and its
# clock arrival to release 1.0's, and a change in the metal layers its masks
# to those of the layout that it was made on.
MASK_CHECK = $(MAKE) --no-print-directory -s check-masks
# A layout with a footprint of its own sets ARRIVAL_HELD empty: its clock
# arrival is recorded for the chip, not held to release 1.0's.
ARRIVAL_HELD ?= $(SPARE_LIST)
# A layout that keeps another's footprint sets PIN_BASE_LEF and
# PIN_BASE_ORDER to that layout's committed abstract and pin order, to which
# its final DEF's outline, pins and pin order are held.
PIN_BASE_LEF ?=
PIN_BASE_ORDER ?=
PINS_CHECK = python3 scripts/check_lef.py --pins-only --lef $(PIN_BASE_LEF) --def $(FINAL_DEF) \
	--pin-order $(PIN_BASE_ORDER) --technology $(TECH_LEF)
CHECK_COUNT := $(words scan reset reset-synthesis slvt floorplan lef views $(if $(SPARE_LIST),spares) \
	$(if $(ARRIVAL_HELD),arrival) $(if $(ECO_START),masks) $(if $(PIN_BASE_LEF),pins))

$(CHECK_TARGETS) checks: private override THREADS := $(CHECK_THREADS)
$(CHECK_TARGETS) checks: | $(CHECKS)

$(CHECKS):
	mkdir -p $@

check-scan: $(SCAN_NETLIST) $(LIBERTY_LIST)
	@$(SCAN_CHECK)

check-reset-x: $(RTL) $(MACRO_MODELS)
	@$(RESET_CHECK)

check-reset-x-synthesis: $(SYNTH_NETLIST) $(MACRO_MODELS)
	@$(RESET_SYNTHESIS_CHECK)

check-slvt: $(SLVT_DATABASE)
	@$(SLVT_CHECK)

check-floorplan-final: $(FLOORPLAN_DATABASE)
	@$(FLOORPLAN_CHECK)

check-lef: $(ABSTRACT) $(FINAL_DEF) $(PIN_ORDER)
	@$(LEF_CHECK)

.PHONY: check-pins
check-pins: $(FINAL_DEF)
	$(if $(PIN_BASE_LEF),,$(error check-pins needs a PIN_BASE_LEF))
	@$(PINS_CHECK)

# Without a list these stop before the layout is brought up to date.
check-spares: $(if $(SPARE_LIST),$(FINAL_DEF))
	$(if $(SPARE_LIST),,$(error check-spares needs a SPARE_LIST))
	@$(SPARES_CHECK)

# largest distance from any register to a spare cell, reported only
.PHONY: spare-reach
spare-reach: $(if $(SPARE_LIST),$(FINAL_DEF))
	$(if $(SPARE_LIST),,$(error spare-reach needs a SPARE_LIST))
	@python3 scripts/check_spares.py $(SPARE_LIST) $(FINAL_DEF) $(addprefix --lef ,$(CELL_LEFS)) \
		$(if $(SPARE_USED_LIST),--used $(SPARE_USED_LIST) --base $(SPARE_BASE_LIST)) --measure

spare-list: $(if $(SPARE_LIST),$(FINAL_DEF))
	$(if $(SPARE_LIST),,$(error spare-list needs a SPARE_LIST))
	mkdir -p $(dir $(SPARE_LIST))
	python3 scripts/spare_list.py $< $(SPARE_LIST) $(if $(SPARE_USED_LIST),--eco $(SPARE_ECO) \
		--used $(SPARE_USED_LIST) $(addprefix --lef ,$(CELL_LEFS)))

checks: $(SCAN_NETLIST) $(LIBERTY_LIST) $(RTL) $(SYNTH_NETLIST) $(MACRO_MODELS) $(SLVT_DATABASE) $(FLOORPLAN_DATABASE) \
	$(ABSTRACT) $(FINAL_DEF) $(PIN_ORDER)
	@failed=0; \
	( $(SCAN_CHECK) ) || failed=$$((failed + 1)); \
	( $(RESET_CHECK) ) || failed=$$((failed + 1)); \
	( $(RESET_SYNTHESIS_CHECK) ) || failed=$$((failed + 1)); \
	( $(SLVT_CHECK) ) || failed=$$((failed + 1)); \
	( $(FLOORPLAN_CHECK) ) || failed=$$((failed + 1)); \
	( $(LEF_CHECK) ) || failed=$$((failed + 1)); \
	( $(VIEWS_CHECK) ) || failed=$$((failed + 1)); \
	$(if $(SPARE_LIST),( $(SPARES_CHECK) ) || failed=$$((failed + 1));) \
	$(if $(ARRIVAL_HELD),( $(ARRIVAL_CHECK) ) || failed=$$((failed + 1));) \
	$(if $(ECO_START),( $(MASK_CHECK) ) || failed=$$((failed + 1));) \
	$(if $(PIN_BASE_LEF),( $(PINS_CHECK) ) || failed=$$((failed + 1));) \
	echo "checks: $$failed of $(CHECK_COUNT) failed"; \
	[ $$failed -eq 0 ]
