# spare lists of a change in the metal layers
# A revision made on another layout's final database sets SPARE_USED_LIST.
# Its free and used lists are written together from the final DEF and the
# list of used spares that the layout change writes beside it, and the spare
# check holds both to the released list of the layout that it started from.
SPARE_ECO := $(BUILD)/layout/6_final_eco_spares.txt
SPARE_BASE_LIST ?= views/b/spares.txt

.PHONY: spare-lists check-masks

ifneq ($(SPARE_USED_LIST),)
$(SPARE_ECO): $(BUILD)/layout/6_final.odb ;

$(BUILD)/handoff/spares.txt $(BUILD)/handoff/spares_used.txt &: $(BUILD)/layout/6_final.def $(SPARE_ECO) \
		scripts/spare_list.py scripts/check_spares.py
	mkdir -p $(@D)
	python3 scripts/spare_list.py $< $(BUILD)/handoff/spares.txt --eco $(SPARE_ECO) \
		--used $(BUILD)/handoff/spares_used.txt $(addprefix --lef ,$(CELL_LEFS))
endif

spare-lists: $(BUILD)/handoff/spares.txt $(if $(SPARE_USED_LIST),$(BUILD)/handoff/spares_used.txt)

# masks changed against the layout that the change was made on
# Only metal and via layers may differ. The layer names come from the kit's
# layer map, which is read where the kit is installed.
MASK_BASE ?= $(if $(ECO_START),$(ECO_START).gds)
LAYER_MAP ?= $(PDK_ROOT)/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap

check-masks: $(MASK_BASE) $(BUILD)/layout/6_final.gds
	$(if $(ECO_START),,$(error check-masks needs a revision made on another layout's final database))
	mkdir -p $(BUILD)/checks
	@$(PYTHON_EXE) scripts/gds_layers.py $(MASK_BASE) $(BUILD)/layout/6_final.gds --layer-map $(LAYER_MAP) \
		--threads $(CHECK_THREADS) --out $(BUILD)/checks/masks.txt

# the list of changed masks as a hand-off view, for a change in the metal
# layers
ifneq ($(ECO_START),)
$(BUILD)/handoff/masks.txt: $(MASK_BASE) $(BUILD)/layout/6_final.gds scripts/gds_layers.py
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/gds_layers.py $(MASK_BASE) $(BUILD)/layout/6_final.gds --layer-map $(LAYER_MAP) \
		--threads $(THREADS) --out $@ > $(BUILD)/handoff/masks.log 2>&1 || { cat $(BUILD)/handoff/masks.log; exit 1; }
	@cat $(BUILD)/handoff/masks.log
endif
