# revision B's layout and hand-off, and release 1.0's
# The change starts from revision B's final database, the frozen check
# compares with revision B's final DEF and the mask comparison with its GDS,
# and the clock arrival check measures release 1.0's hand-off, so all are
# built ahead of the change, also in a fresh clone.
.PHONY: revision-b release-layout
revision-b:
	$(MAKE) --no-print-directory REVISION=b GRADE= $(ECO_START).def $(ECO_START).gds
	$(MAKE) --no-print-directory REVISION=b GRADE= handoff

release-layout:
	$(MAKE) --no-print-directory REVISION= GRADE= build/layout/6_final.def handoff

$(ECO_START).odb $(ECO_START).def $(ECO_START).gds $(ECO_START)_sources.toml: revision-b ;

# the floorplan, which the floorplan and scan check sizes the core from
$(LAYOUT)/2_floorplan.def: $(ECO_START).odb
	mkdir -p $(@D)
	cp $(dir $(ECO_START))2_floorplan.def $@

check-floorplan-final checks: $(LAYOUT)/2_floorplan.def

# the change on revision B's final database
# The first step connects the spares and routes the changed nets in a scratch
# session that holds every other wire. Their routing is then spliced into
# the patched layout, which the last step reads and checks. The feed points
# are revision B's, because the supply straps are held as they are.
ECO_INPUTS := $(ECO_START).odb $(ECO_START)_sources.toml $(SYNTH_NETLIST) flow/eco_b1.tcl flow/def_splice.py \
	flow/eco_finish.tcl flow/results.tcl flow/timing.tcl $(SDC_FUNC) $(SDC_SHIFT) $(LAYOUT_PROCS)

$(LAYOUT)/eco.sha: $(ECO_INPUTS) FORCE
	$(call stamp,$(call digest,$(ECO_INPUTS),$(LAYOUT_SETTINGS)))

$(LAYOUT)/6_final.odb: $(LAYOUT)/eco.sha
	@start=$$(date +%s); \
	ECO_START=$(ECO_START) ECO_SYNTH=$(SYNTH_NETLIST) $(LAYOUT_ENV) $(LAYOUT_RUN) flow/eco_b1.tcl \
		> $(LAYOUT)/6_eco.log 2>&1 || { tail -20 $(LAYOUT)/6_eco.log; exit 1; }; \
	python3 flow/def_splice.py --patched $(LAYOUT)/6_eco_patched.def --routed $(LAYOUT)/6_eco_routed.def \
		--nets $(LAYOUT)/6_eco_nets.txt --out $(LAYOUT)/6_eco_spliced.def >> $(LAYOUT)/6_eco.log 2>&1 \
		|| { tail -5 $(LAYOUT)/6_eco.log; exit 1; }; \
	$(LAYOUT_ENV) $(LAYOUT_RUN) flow/eco_finish.tcl > $(LAYOUT)/6_final.log 2>&1 \
		|| { tail -20 $(LAYOUT)/6_final.log; exit 1; }; \
	cp $(ECO_START)_sources.toml $(LAYOUT)/6_final_sources.toml; \
	echo "final: $$(( $$(date +%s) - start )) s" >> $(LAYOUT)/6_final.log
	@grep '^eco:\|^splice:' $(LAYOUT)/6_eco.log
	@grep '^final:' $(LAYOUT)/6_final.log

# slack of the touched paths and of the clock leaf that the flags join, on
# revision B's layout and on this one
ECO_PATHS = PATHS_DATABASE=$(1) PATHS_LEAF=$$(sed -n 's/^eco: clock leaf \([^,]*\),.*/\1/p' $(LAYOUT)/6_eco.log) \
	PATHS_NETS=$(LAYOUT)/6_eco_nets.txt PATHS_TABLE=$(2) $(LAYOUT_ENV) $(LAYOUT_RUN) flow/eco_paths.tcl \
	> $(2:.txt=.log) 2>&1 || { tail -20 $(2:.txt=.log); exit 1; }

$(LAYOUT)/6_eco_paths.txt: $(LAYOUT)/6_final.odb flow/eco_paths.tcl
	$(call ECO_PATHS,$(ECO_START).odb,$(LAYOUT)/6_eco_paths_before.txt)
	$(call ECO_PATHS,$(LAYOUT)/6_final.odb,$(LAYOUT)/6_eco_paths_after.txt)
	python3 scripts/eco_paths.py $(LAYOUT)/6_eco_paths_before.txt $(LAYOUT)/6_eco_paths_after.txt > $@
	@cat $@

.PHONY: eco-paths
eco-paths: $(LAYOUT)/6_eco_paths.txt

signoff: revision-b release-layout

# close-up of the change, on request like the layout picture
CHANGE_PICTURE := doc/layout-b1-change.png

.PHONY: change-picture
change-picture: $(LAYOUT)/6_final.def flow/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=$(CURDIR)/$(LAYOUT)/change.png PICTURE_DEF=$(CURDIR)/$< \
		PICTURE_NETS=$(LAYOUT)/6_eco_nets.txt PICTURE_SPARES=$(LAYOUT)/6_final_eco_spares.txt $(LAYOUT_ENV) \
		openroad -gui -no_init flow/eco_picture.tcl > $(LAYOUT)/change-picture.log 2>&1 \
		|| { tail -20 $(LAYOUT)/change-picture.log; exit 1; }
	pngquant --force --output $(CHANGE_PICTURE) 32 $(LAYOUT)/change.png
