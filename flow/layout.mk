LAYOUT := $(BUILD)/layout
LAYOUT_THREADS := $(shell threads=$(THREADS); echo $$((threads < 8 ? threads : 8)))
LAYOUT_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RESULTS_DIR=$(LAYOUT) \
	NUM_CORES=$(LAYOUT_THREADS) SYNTH_NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(SDC_FUNC) \
	SHIFT_SDC_FILE=$(SDC_SHIFT) LAYOUT_PROCS=$(LAYOUT_PROCS) DESKEW_MACRO=$(DESKEW_MACRO) \
	$(GRADE_LAYOUT_ENV)

# A grade's own settings reach the layout scripts as variables of the
# environment, and count in the digest of every stage.
LAYOUT_SETTINGS := $(LAYOUT_VERSION)$(if $(GRADE_LAYOUT_ENV), $(GRADE_LAYOUT_ENV))

.PHONY: survey floorplan place check-floorplan early-place placement-picture layout-picture cts grt route final gds

# floorplan, pins and power grid
FLOORPLAN_INPUTS := $(SYNTH_NETLIST) flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl

$(LAYOUT)/floorplan.sha: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(call digest,$(FLOORPLAN_INPUTS),$(LAYOUT_SETTINGS)))

$(LAYOUT)/2_floorplan.odb: $(LAYOUT)/floorplan.sha
	$(LAYOUT_ENV) $(LAYOUT_RUN) flow/floorplan.tcl > $(LAYOUT)/2_floorplan.log 2>&1 \
		|| { tail -20 $(LAYOUT)/2_floorplan.log; exit 1; }
	@grep '^floorplan:\|^pins:' $(LAYOUT)/2_floorplan.log

floorplan: $(LAYOUT)/2_floorplan.odb

# taps, scan and placement
PLACE_INPUTS := $(LAYOUT)/2_floorplan.odb flow/place.tcl flow/scan.tcl $(SDC_FUNC)

$(LAYOUT)/place.sha: $(PLACE_INPUTS) FORCE
	$(call stamp,$(call digest,$(PLACE_INPUTS),$(LAYOUT_SETTINGS)))

$(LAYOUT)/3_place.odb: $(LAYOUT)/place.sha
	$(LAYOUT_ENV) $(LAYOUT_RUN) flow/place.tcl > $(LAYOUT)/3_place.log 2>&1 \
		|| { tail -20 $(LAYOUT)/3_place.log; exit 1; }
	@grep '^scan:\|^place:' $(LAYOUT)/3_place.log

$(LAYOUT)/3_place.def $(LAYOUT)/3_place.v: $(LAYOUT)/3_place.odb ;

place: $(LAYOUT)/3_place.odb

# clock tree, with setup and hold repaired in both modes
# the placed database that the clock tree and CI start from; a revision may
# add a stage of its own after placement
PLACED ?= $(LAYOUT)/3_place
CTS_START ?= $(PLACED).odb
CTS_INPUTS := $(CTS_START) flow/cts.tcl flow/timing.tcl $(SDC_FUNC) $(SDC_SHIFT) $(LAYOUT_PROCS)

$(LAYOUT)/cts.sha: $(CTS_INPUTS) FORCE
	$(call stamp,$(call digest,$(CTS_INPUTS),$(LAYOUT_SETTINGS)))

$(LAYOUT)/4_cts.odb: $(LAYOUT)/cts.sha
	@start=$$(date +%s); \
	$(LAYOUT_ENV) $(LAYOUT_RUN) flow/cts.tcl > $(LAYOUT)/4_cts.log 2>&1 \
		|| { tail -20 $(LAYOUT)/4_cts.log; exit 1; }; \
	echo "cts: $$(( $$(date +%s) - start )) s" >> $(LAYOUT)/4_cts.log
	@grep '^cts:' $(LAYOUT)/4_cts.log

$(LAYOUT)/4_cts.def $(LAYOUT)/4_cts.v: $(LAYOUT)/4_cts.odb ;

cts: $(LAYOUT)/4_cts.odb

# global route on M2 to M7, with repair on its wires
GRT_START ?= $(LAYOUT)/4_cts.odb
GRT_INPUTS := $(GRT_START) flow/route.tcl flow/timing.tcl $(SDC_FUNC) $(SDC_SHIFT) $(LAYOUT_PROCS)

$(LAYOUT)/grt.sha: $(GRT_INPUTS) FORCE
	$(call stamp,$(call digest,$(GRT_INPUTS),$(LAYOUT_SETTINGS)))

$(LAYOUT)/5_1_grt.odb: $(LAYOUT)/grt.sha
	@start=$$(date +%s); \
	ROUTE_STAGE=global $(LAYOUT_ENV) $(LAYOUT_RUN) flow/route.tcl > $(LAYOUT)/5_1_grt.log 2>&1 \
		|| { tail -20 $(LAYOUT)/5_1_grt.log; exit 1; }; \
	echo "grt: $$(( $$(date +%s) - start )) s" >> $(LAYOUT)/5_1_grt.log
	@grep '^grt:\|^Total  ' $(LAYOUT)/5_1_grt.log

$(LAYOUT)/5_1_grt.def $(LAYOUT)/5_1_grt.v: $(LAYOUT)/5_1_grt.odb ;

grt: $(LAYOUT)/5_1_grt.odb

# detailed route, with repair on extracted wires
ROUTE_INPUTS := $(LAYOUT)/5_1_grt.odb flow/route.tcl flow/timing.tcl $(SDC_FUNC) $(SDC_SHIFT) $(LAYOUT_PROCS)

$(LAYOUT)/route.sha: $(ROUTE_INPUTS) FORCE
	$(call stamp,$(call digest,$(ROUTE_INPUTS),$(LAYOUT_SETTINGS)))

$(LAYOUT)/5_2_route.odb: $(LAYOUT)/route.sha
	@start=$$(date +%s); \
	ROUTE_STAGE=detailed $(LAYOUT_ENV) $(LAYOUT_RUN) flow/route.tcl > $(LAYOUT)/5_2_route.log 2>&1 \
		|| { tail -20 $(LAYOUT)/5_2_route.log; exit 1; }; \
	echo "route: $$(( $$(date +%s) - start )) s" >> $(LAYOUT)/5_2_route.log
	@grep '^route:' $(LAYOUT)/5_2_route.log

$(LAYOUT)/5_2_route.def $(LAYOUT)/5_2_route.v: $(LAYOUT)/5_2_route.odb ;

route: $(LAYOUT)/5_2_route.odb

# fill, final database and timing on extracted wires
# the routed database that the finishing stage starts from; a layout may add
# an ECO stage of its own after the route
FINAL_START ?= $(LAYOUT)/5_2_route.odb
FINAL_INPUTS := $(FINAL_START) flow/finish.tcl flow/results.tcl flow/timing.tcl $(SDC_FUNC) $(SDC_SHIFT) $(LAYOUT_PROCS)

$(LAYOUT)/final.sha: $(FINAL_INPUTS) FORCE
	$(call stamp,$(call digest,$(FINAL_INPUTS),$(LAYOUT_SETTINGS)))

# A revision made on another layout's final database brings its own rule.
ifeq ($(ECO_LAYOUT),)
$(LAYOUT)/6_final.odb: $(LAYOUT)/final.sha
	@start=$$(date +%s); \
	$(LAYOUT_ENV) $(LAYOUT_RUN) flow/finish.tcl > $(LAYOUT)/6_final.log 2>&1 \
		|| { tail -20 $(LAYOUT)/6_final.log; exit 1; }; \
	echo "final: $$(( $$(date +%s) - start )) s" >> $(LAYOUT)/6_final.log
	@grep '^final:' $(LAYOUT)/6_final.log
endif

$(LAYOUT)/6_final.def $(LAYOUT)/6_final.v: $(LAYOUT)/6_final.odb ;

final: $(LAYOUT)/6_final.odb

# GDS
# The SRAMs have no layout in the platform and stay as empty cells.
PLATFORM := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM)/lef/$(DESKEW_MACRO).lef \
	$(PLATFORM)/lef/fakeram7_128x64.lef
GDS_CELLS := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

$(LAYOUT)/6_final.gds: $(LAYOUT)/6_final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $< --top $(TOP) --tech $(PLATFORM)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
		--allow-empty 'fake(regfile|ram7)_.*' --out $@ > $(LAYOUT)/6_final_gds.log 2>&1 \
		|| { tail -20 $(LAYOUT)/6_final_gds.log; exit 1; }
	@grep '^gds:' $(LAYOUT)/6_final_gds.log

gds: $(LAYOUT)/6_final.gds

# setup survey of a final layout
# Every endpoint below SURVEY_SLACK_PS at the slow corner, on the sign-off's
# parasitics, with a summary by unit and kind of path. The survey builds
# nothing, so that SURVEY_DATABASE can name the layout of release 1.0 while
# GRADE=1g2 gives the grade's clock.
SURVEY_DATABASE ?= $(LAYOUT)/6_final.odb
SURVEY_SPEF ?= $(BUILD)/signoff/$(TOP)/parasitics/SS.spef
SURVEY_SLACK_PS ?= 0
SURVEY_OUT ?= $(LAYOUT)/survey.txt

survey:
	@for file in $(SURVEY_DATABASE) $(SURVEY_SPEF); do \
		[ -f $$file ] || { echo "survey: no $$file"; exit 1; }; done
	SURVEY_DATABASE=$(SURVEY_DATABASE) SURVEY_SPEF=$(SURVEY_SPEF) SURVEY_SLACK_PS=$(SURVEY_SLACK_PS) \
		SURVEY_OUT=$(SURVEY_OUT) $(LAYOUT_ENV) $(LAYOUT_RUN) scripts/path_survey.tcl > $(SURVEY_OUT:.txt=.log) 2>&1 \
		|| { tail -20 $(SURVEY_OUT:.txt=.log); exit 1; }
	python3 scripts/path_survey.py $(SURVEY_OUT)

# route congestion of the global route stage's database
# The database is routed again with the route stage's settings, guides
# kept: the router's own overflow, tightest area and routability check, and
# the usage of the guides over the deskew column against its free tracks.
.PHONY: congestion
congestion: $(LAYOUT)/5_1_grt.odb $(LAYOUT)/5_1_grt.def scripts/route_guides.tcl scripts/route_usage.py
	ROUTE_ODB=$< ROUTE_GUIDE=$(LAYOUT)/congestion.guide ROUTABILITY_REPORT=$(LAYOUT)/congestion_routability.rpt \
		$(LAYOUT_ENV) $(LAYOUT_RUN) scripts/route_guides.tcl > $(LAYOUT)/congestion.log 2>&1 \
		|| { tail -20 $(LAYOUT)/congestion.log; exit 1; }
	@grep $(ROUTER_CONGESTION_LINES) $(LAYOUT)/congestion.log
	@grep '^routability:' $(LAYOUT)/congestion.log
	python3 scripts/route_usage.py --def $(LAYOUT)/5_1_grt.def --guide $(LAYOUT)/congestion.guide --column-master $(DESKEW_MACRO) \
		$(addprefix --lef ,$(GDS_LEFS)) > $(LAYOUT)/congestion_usage.txt
	@cat $(LAYOUT)/congestion_usage.txt

# floorplan and scan check of the placed design
# SPARE_LATE_MODULES names the spare modules that a layout places after the
# clock tree, which the placed database cannot hold yet.
check-floorplan: $(PLACED).odb
	CHECK_DATABASE=$< $(if $(SPARE_LIST),SPARE_LIST=$(SPARE_LIST) )$(if $(SPARE_LATE_MODULES),SPARE_LATE_MODULES="$(SPARE_LATE_MODULES)" )$(LAYOUT_ENV) $(LAYOUT_RUN) scripts/check_floorplan.tcl

early-place: $(PLACED).def
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED).def --out $(BUILD)/signoff/early-place

# placement picture
# doc/placement.png is committed, so it is made on request only. The GUI
# leaves out cells smaller than a pixel, hence 0.24 um a pixel, and
# pngquant (a Debian package) then cuts the file to a fifth.
placement-picture: $(LAYOUT)/3_place.def
	QT_QPA_PLATFORM=offscreen PICTURE=$(CURDIR)/$(LAYOUT)/placement.png $(LAYOUT_ENV) \
		openroad -gui -no_init flow/picture.tcl > $(LAYOUT)/picture.log 2>&1 \
		|| { tail -20 $(LAYOUT)/picture.log; exit 1; }
	pngquant --force --output doc/placement.png 16 $(LAYOUT)/placement.png

# routed picture, also on request
LAYOUT_PICTURE ?= doc/layout.png

layout-picture: $(LAYOUT)/6_final.def
	QT_QPA_PLATFORM=offscreen PICTURE=$(CURDIR)/$(LAYOUT)/layout.png PICTURE_DEF=$(CURDIR)/$< $(LAYOUT_ENV) \
		openroad -gui -no_init flow/picture.tcl > $(LAYOUT)/layout-picture.log 2>&1 \
		|| { tail -20 $(LAYOUT)/layout-picture.log; exit 1; }
	pngquant --force --output $(LAYOUT_PICTURE) 16 $(LAYOUT)/layout.png

# what sign-off reads
SIGNOFF_INPUTS := $(LAYOUT)/6_final.def $(LAYOUT)/6_final.gds

# the stitched netlist is the last one that CI proves
EQUIV_NETLIST := $(PLACED).v
EQUIV_SCAN := yes

include flow/pictures.mk
