LAYOUT := $(BUILD)/layout
LAYOUT_THREADS := $(shell threads=$(THREADS); echo $$((threads < 8 ? threads : 8)))
LAYOUT_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RESULTS_DIR=$(LAYOUT) \
	NUM_CORES=$(LAYOUT_THREADS) SYNTH_NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(SDC_FUNC)

.PHONY: floorplan place check-floorplan early-place placement-picture

# floorplan, pins and power grid
FLOORPLAN_INPUTS := $(SYNTH_NETLIST) flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl

$(LAYOUT)/floorplan.sha: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(call digest,$(FLOORPLAN_INPUTS),$(LAYOUT_VERSION)))

$(LAYOUT)/2_floorplan.odb: $(LAYOUT)/floorplan.sha
	$(LAYOUT_ENV) $(LAYOUT_RUN) flow/floorplan.tcl > $(LAYOUT)/2_floorplan.log 2>&1 \
		|| { tail -20 $(LAYOUT)/2_floorplan.log; exit 1; }
	@grep '^floorplan:\|^pins:' $(LAYOUT)/2_floorplan.log

floorplan: $(LAYOUT)/2_floorplan.odb

# taps, scan and placement
PLACE_INPUTS := $(LAYOUT)/2_floorplan.odb flow/place.tcl flow/scan.tcl $(SDC_FUNC)

$(LAYOUT)/place.sha: $(PLACE_INPUTS) FORCE
	$(call stamp,$(call digest,$(PLACE_INPUTS),$(LAYOUT_VERSION)))

$(LAYOUT)/3_place.odb: $(LAYOUT)/place.sha
	$(LAYOUT_ENV) $(LAYOUT_RUN) flow/place.tcl > $(LAYOUT)/3_place.log 2>&1 \
		|| { tail -20 $(LAYOUT)/3_place.log; exit 1; }
	@grep '^scan:\|^place:' $(LAYOUT)/3_place.log

$(LAYOUT)/3_place.def $(LAYOUT)/3_place.v: $(LAYOUT)/3_place.odb ;

place: $(LAYOUT)/3_place.odb

# floorplan and scan targets of the placed design
check-floorplan: $(LAYOUT)/3_place.odb
	$(LAYOUT_ENV) $(LAYOUT_RUN) scripts/check_floorplan.tcl

early-place: $(LAYOUT)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT)/3_place.def --out $(BUILD)/signoff/early-place

# placement picture
# doc/placement.png is committed, so it is made on request only. The GUI
# leaves out cells smaller than a pixel, hence 0.24 um a pixel, and
# pngquant (a Debian package) then cuts the file to a fifth.
placement-picture: $(LAYOUT)/3_place.def
	QT_QPA_PLATFORM=offscreen PICTURE=$(CURDIR)/$(LAYOUT)/placement.png $(LAYOUT_ENV) \
		openroad -gui -no_init flow/picture.tcl > $(LAYOUT)/picture.log 2>&1 \
		|| { tail -20 $(LAYOUT)/picture.log; exit 1; }
	pngquant --force --output doc/placement.png 16 $(LAYOUT)/placement.png

# the stitched netlist is the last one that CI proves
EQUIV_NETLIST := $(LAYOUT)/3_place.v
EQUIV_SCAN := yes

ci: check-floorplan early-place
