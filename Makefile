SHELL := /bin/bash

# speed grade and layout revision
# Release 1.0 builds into build/ with the settings below. GRADE=1g2 builds the
# 1.2 GHz grade into a folder of its own, with the constraints and settings of
# flow/grades/1g2.mk, from the same RTL and scripts. REVISION=b builds layout
# revision B of the 1.0 GHz block the same way, from flow/revisions/b.mk.
GRADE ?=
REVISION ?=
BUILD := build
DESIGN_FILE := design.json
SDC_FUNC := constraints/nlc_func.sdc
SIGNOFF_NAME := nlc
VIEWS_FOLDER := views
ifneq ($(GRADE),)
include flow/grades/$(GRADE).mk
endif
ifneq ($(REVISION),)
include flow/revisions/$(REVISION).mk
endif

# the deskew register file, which a derivative may change
DESKEW_MACRO ?= fakeregfile_64x64

THREADS ?= 8
override THREADS := $(if $(filter 1 2 3 4 5 6 7 8,$(THREADS)),$(THREADS),8)
GROUPS_SWEEP := 1 2 3

design_key = $(shell python3 -c 'import json; value = json.load(open("$(or $(2),$(DESIGN_FILE))"))["$(1)"]; print(" ".join(value) if isinstance(value, list) else value)' 2>/dev/null)
TOP := $(or $(call design_key,top),nlc)
RTL := $(call design_key,files)
PACKAGE := rtl/nlc_pkg.sv
SDC_SHIFT := constraints/nlc_shift.sdc

SYNTH := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH)/$(TOP).v
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml

include tools/tools.mk

.DELETE_ON_ERROR:
.PRECIOUS: $(BUILD)/groups/%/inputs.sha
.PHONY: all synth groups early-synth equiv equiv-final queue-proof ci signoff feed-points FORCE

all: synth

# input digests
# A stage is redone when the digest of its inputs changes. The stamp is
# rewritten only then, so a file that is touched but not changed starts
# nothing.
digest = $(shell { cat $(1); echo '$(2)'; } | sha256sum | cut -c1-32)
define stamp
@mkdir -p $(@D)
@echo '$(1)' | cmp -s - $@ || echo '$(1)' > $@
endef

check_rtl = $(if $(RTL),,$(error $(DESIGN_FILE) lists no RTL files))

# patched copy of the RTL
# A revision with an RTL change lists a copy in its build folder in its
# design file. The copy is the frozen RTL with the revision's patch from eco/
# applied, so that rtl/ stays as frozen.
ifneq ($(RTL_COPY),)
FROZEN_RTL := $(call design_key,files,design.json)
ifneq ($(sort $(RTL)),$(sort $(addprefix $(BUILD)/rtl/,$(notdir $(FROZEN_RTL)))))
$(error $(DESIGN_FILE) must list the frozen RTL files under $(BUILD)/rtl/)
endif

$(BUILD)/rtl.sha: $(FROZEN_RTL) $(RTL_PATCH) FORCE
	$(call stamp,$(call digest,$(FROZEN_RTL) $(RTL_PATCH),$(FROZEN_RTL) $(RTL_PATCH)))

$(RTL) &: $(BUILD)/rtl.sha
	rm -rf $(BUILD)/rtl
	mkdir -p $(BUILD)/rtl
	cp $(FROZEN_RTL) $(BUILD)/rtl/
	$(foreach patch,$(RTL_PATCH),patch -p1 -s -d $(BUILD) < $(patch) &&) true

.PHONY: rtl-copy
rtl-copy: $(RTL)
endif

# patched copy of the testbench
# A revision whose function differs from the frozen bench's lists a copy of
# the bench in its build folder, with its patch from eco/ applied, so that
# tb/ stays as locked.
bench_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["bench"]["files"]))' 2>/dev/null)
ifneq ($(TB_PATCH),)
FROZEN_TB := $(call bench_files,design.json)
TB_COPY_FILES := $(call bench_files,$(DESIGN_FILE))
ifneq ($(sort $(TB_COPY_FILES)),$(sort $(addprefix $(BUILD)/tb/,$(notdir $(FROZEN_TB)))))
$(error $(DESIGN_FILE) must list the locked bench files under $(BUILD)/tb/)
endif

$(BUILD)/tb.sha: $(FROZEN_TB) $(TB_PATCH) FORCE
	$(call stamp,$(call digest,$(FROZEN_TB) $(TB_PATCH),$(FROZEN_TB) $(TB_PATCH)))

$(TB_COPY_FILES) &: $(BUILD)/tb.sha
	rm -rf $(BUILD)/tb
	mkdir -p $(BUILD)/tb
	cp $(FROZEN_TB) $(BUILD)/tb/
	$(foreach patch,$(TB_PATCH),patch -p1 -s -d $(BUILD) < $(patch) &&) true
endif

.PHONY: tb-copy
tb-copy: $(TB_COPY_FILES)

# synthesis
SYNTH_INPUTS := $(DESIGN_FILE) $(RTL) $(SDC_FUNC) $(SYNTHESIS_SCRIPT)

$(SYNTH)/inputs.sha: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(call digest,$(SYNTH_INPUTS),$(TOP) $(RTL) $(SYNTHESIS_VERSION)))

$(SYNTH_NETLIST): $(SYNTH)/inputs.sha
	$(check_rtl)
	DESKEW_MACRO=$(DESKEW_MACRO) $(SYNTHESIS) $(SYNTH) $(THREADS) $(TOP) $(SDC_FUNC) $(RTL) > $(SYNTH)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH)/synth.log; exit 1; }
	@cat $(SYNTH)/summary.txt

synth: $(SYNTH_NETLIST)

# size at each GROUPS
# Each count comes from a copy of the RTL with the package changed, so the
# committed RTL keeps its own value.
$(BUILD)/groups/%/inputs.sha: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(call digest,$(SYNTH_INPUTS),$* $(TOP) $(RTL) $(SYNTHESIS_VERSION)))

$(BUILD)/groups/%/$(TOP).v: $(BUILD)/groups/%/inputs.sha
	$(check_rtl)
	rm -rf $(@D)/rtl-copy
	for file in $(RTL); do mkdir -p $(@D)/rtl-copy/$$(dirname $$file) && cp $$file $(@D)/rtl-copy/$$file || exit 1; done
	sed -i -E 's/(parameter int GROUPS = )[0-9]+;/\1$*;/' $(@D)/rtl-copy/$(PACKAGE)
	grep -q 'parameter int GROUPS = $*;' $(@D)/rtl-copy/$(PACKAGE)
	DESKEW_MACRO=$(DESKEW_MACRO) $(SYNTHESIS) $(@D) $(THREADS) $(TOP) $(SDC_FUNC) $(addprefix $(@D)/rtl-copy/,$(RTL)) > $(@D)/synth.log 2>&1 \
		|| { tail -20 $(@D)/synth.log; exit 1; }

$(BUILD)/groups/groups.txt: $(foreach groups,$(GROUPS_SWEEP),$(BUILD)/groups/$(groups)/$(TOP).v)
	{ printf '%-8s %12s %12s %14s %12s %12s\n' GROUPS logic_cells cells cell_area_um2 area_um2 slack_ps; \
	  for groups in $(GROUPS_SWEEP); do \
	    awk -v groups=$$groups '{ value[$$1] = $$2 } END { printf "%-8s %12s %12s %14s %12s %12s\n", groups, value["logic_cells"], value["cells"], value["cell_area_um2"], value["area_um2"], value["setup_slack_ps"] }' \
	      $(BUILD)/groups/$$groups/summary.txt; \
	  done; } > $@
	@cat $@

groups: $(BUILD)/groups/groups.txt

# constraints against the synthesized netlist
early-synth: $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST) --out $(BUILD)/signoff/early-synth

# floorplan and placement
# flow/layout.mk may set EQUIV_NETLIST and EQUIV_SCAN for the last netlist
# of the flow, SIGNOFF_INPUTS for what sign-off reads, and add its own steps
# to ci.
-include flow/layout.mk
-include flow/handoff.mk
ifneq ($(REVISION_RULES),)
include $(REVISION_RULES)
endif

# equivalence of the last netlist of the flow with the RTL
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_SCAN ?= no
EQUIV := $(BUILD)/equiv
EQUIV_INPUTS := $(DESIGN_FILE) $(RTL) $(EQUIV_NETLIST) $(SYNTH_NETLIST) $(EQUIVALENCE_JOB) tools/tools.mk

$(EQUIV)/inputs.sha: $(EQUIV_INPUTS) FORCE
	$(call stamp,$(call digest,$(EQUIV_INPUTS),$(TOP) $(RTL) $(EQUIV_NETLIST) $(EQUIV_SCAN) $(EQUIVALENCE_VERSION)))

$(EQUIV)/proved: $(EQUIV)/inputs.sha
	$(check_rtl)
	$(call EQUIVALENCE,$(EQUIV_NETLIST),$(SYNTH)/stages,$(SYNTH)/liberty.txt,$(EQUIV)/run,$(EQUIV_SCAN))
	cp $< $@

equiv: $(EQUIV)/proved

# equivalence of the final routed netlist with the RTL
# Fill and tap cells carry no logic and are taken out of the netlist first.
# A change made on another layout's database has none of the synthesis
# stages that the proof takes as hints, so its netlist is proved equal to
# the synthesized netlist of its RTL, and that one to the RTL.
EQUIV_FINAL := $(BUILD)/equiv-final
FINAL_LOGIC_NETLIST := $(EQUIV_FINAL)/$(TOP)_logic.v
EQUIV_FINAL_INPUTS := $(DESIGN_FILE) $(RTL) $(FINAL_LOGIC_NETLIST) $(SYNTH_NETLIST) $(EQUIVALENCE_JOB) \
	$(EQUIVALENCE_NETLISTS_JOB) tools/tools.mk

$(FINAL_LOGIC_NETLIST): $(LAYOUT)/6_final.v
	mkdir -p $(@D)
	grep -v -E '^\s*(FILLER|TAPCELL)\w*_ASAP7_75t_\w+ \S+ \(\);$$' $< > $@
	! grep -q -E '^\s*(FILLER|TAPCELL)' $@

$(EQUIV_FINAL)/inputs.sha: $(EQUIV_FINAL_INPUTS) FORCE
	$(call stamp,$(call digest,$(EQUIV_FINAL_INPUTS),$(TOP) $(RTL) $(EQUIVALENCE_VERSION)))

$(EQUIV_FINAL)/proved: $(EQUIV_FINAL)/inputs.sha
	$(check_rtl)
ifeq ($(ECO_START),)
	$(call EQUIVALENCE,$(FINAL_LOGIC_NETLIST),$(SYNTH)/stages,$(SYNTH)/liberty.txt,$(EQUIV_FINAL)/run,yes)
else
	$(call NETLIST_EQUIVALENCE,$(SYNTH_NETLIST),$(FINAL_LOGIC_NETLIST),$(SYNTH)/liberty.txt,$(EQUIV_FINAL)/layout)
	$(call EQUIVALENCE,$(SYNTH_NETLIST),$(SYNTH)/stages,$(SYNTH)/liberty.txt,$(EQUIV_FINAL)/run,no)
endif
	cp $< $@

equiv-final: $(EQUIV_FINAL)/proved

# proof that a full response queue pops on the same edge
# A revision with a patched copy of the RTL is proved on that copy, with
# scan_en held low. Its clock gates need the cell's model and multiclock,
# which takes two steps for a cycle, so the cover gets twice the depth. The
# coefficient memory's read data are then left free at the macro, so that the
# wrapper's gated read register is part of the proof.
QUEUE_PROOF := $(if $(RTL_COPY),$(BUILD)/formal/response_queue_full.sby,tests/formal/response_queue_full.sby)

queue-proof: $(if $(RTL_COPY),$(RTL))
	mkdir -p $(BUILD)/formal
	$(if $(RTL_COPY),sed -e 's|^rtl/|$(BUILD)/rtl/|' \
		-e '/^\[options\]$$/a multiclock on' \
		-e 's|^cover: depth 20$$|cover: depth 40|' \
		-e 's| coef_ram_free\.sv | nlc_coef_ram.sv nlc_clock_gate.sv coef_macro_free.sv ICGx1_ASAP7_75t_L.sv scan_off.sv |' \
		-e 's|^tests/formal/coef_ram_free\.sv$$|$(BUILD)/rtl/nlc_coef_ram.sv\n$(BUILD)/rtl/nlc_clock_gate.sv\ntests/formal/coef_macro_free.sv\nmodels/ICGx1_ASAP7_75t_L.sv\ntests/formal/scan_off.sv|' \
		tests/formal/response_queue_full.sby > $(QUEUE_PROOF))
	$(if $(RTL_COPY),! grep -q '^rtl/\|coef_ram_free' $(QUEUE_PROOF) && grep -q '^multiclock on$$' $(QUEUE_PROOF) \
		&& grep -q '^cover: depth 40$$' $(QUEUE_PROOF) && [ "$$(grep -c 'scan_off\.sv' $(QUEUE_PROOF))" = 2 ] \
		|| { echo "FAIL queue proof: $(QUEUE_PROOF) is not a complete copy for $(BUILD)/rtl"; exit 1; })
	sby -f --prefix $(BUILD)/formal/response_queue $(QUEUE_PROOF) > $(BUILD)/formal/queue.log 2>&1 \
		|| { tail -20 $(BUILD)/formal/queue.log; exit 1; }
	@grep 'DONE' $(BUILD)/formal/queue.log

# a grade's constraints and design file against those of release 1.0,
# and its pins against the pin order committed for release 1.0: those of
# the final layout in make signoff, those of the placement in CI
GRADE_CHECK = python3 scripts/check_grade.py --base-sdc constraints/nlc_func.sdc --grade-sdc $(SDC_FUNC) \
	--base-design design.json --grade-design $(GRADE_DESIGN) --period-ps $(GRADE_PERIOD_PS) \
	--base-pins views/pin_order.txt --grade-pins $(1)

.PHONY: check-grade check-grade-placed
check-grade: $(BUILD)/handoff/pin_order.txt
	$(if $(GRADE),,$(error check-grade needs a GRADE))
	@$(call GRADE_CHECK,$<)

$(LAYOUT)/3_place_pins.txt: $(LAYOUT)/3_place.def scripts/pin_order.py
	python3 scripts/pin_order.py $< > $@

check-grade-placed: $(LAYOUT)/3_place_pins.txt
	$(if $(GRADE),,$(error check-grade-placed needs a GRADE))
	@$(call GRADE_CHECK,$<)

# continuous integration
# Release 1.0 first, then each grade and each revision through placement.
GRADES := 1g2
REVISIONS := b b1
# Derivatives C and D share no build folder with the others, so their parts
# run beside the others', with their output shown once they end.
SIDE_REVISIONS := c d
CI_CHECKS ?= lock,design,bench,mutants,coverage

CI_STEPS ?= equiv early-synth $(if $(GRADE),check-grade-placed,queue-proof) check-floorplan early-place

ci: $(CI_STEPS) $(TB_COPY_FILES)
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(BUILD)/signoff/ci
	$(if $(GRADE)$(REVISION),,pids=; for revision in $(SIDE_REVISIONS); do \
		mkdir -p $(BUILD)/$$revision; \
		$(MAKE) --no-print-directory ci REVISION=$$revision > $(BUILD)/$$revision/ci.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; \
	for grade in $(GRADES); do $(MAKE) --no-print-directory ci GRADE=$$grade || { status=1; break; }; done; \
	[ $$status -ne 0 ] || for revision in $(REVISIONS); do \
		$(MAKE) --no-print-directory ci REVISION=$$revision || { status=1; break; }; done; \
	set -- $$pids; \
	for revision in $(SIDE_REVISIONS); do \
		wait $$1 || status=1; shift; \
		echo "--- ci REVISION=$$revision"; cat $(BUILD)/$$revision/ci.log; \
	done; \
	exit $$status)

# sign-off from a clean checkout
# The feed points in the sign-off configuration are a copy of what the
# finishing stage writes, so a layout that moves the straps stops here.
feed-points: $(LAYOUT)/6_final.odb
	@[ "$$(grep -c '^sources\.\(VDD\|VSS\) = \[\["M7", ' $(LAYOUT)/6_final_sources.toml)" = 2 ] \
		|| { echo "FAIL feed points: $(LAYOUT)/6_final_sources.toml lacks a list for each of VDD and VSS"; exit 1; }
	@grep '^sources\.' $(LAYOUT)/6_final_sources.toml | diff - <(grep '^sources\.' $(SIGNOFF_CONFIG)) > /dev/null \
		|| { echo "FAIL feed points: $(SIGNOFF_CONFIG) differs from $(LAYOUT)/6_final_sources.toml"; exit 1; }
	@echo "PASS feed points: $(SIGNOFF_CONFIG) holds the feed points of $(LAYOUT)/6_final_sources.toml"

# SIGNOFF_FLAGS = --release applies the release bars.
# The own checks, the proof of the final netlist and the comparison of the
# timing views with the sign-off's flat timing run even where the sign-off
# command fails, and any failure fails the target.
signoff: $(SYNTH_NETLIST) $(SIGNOFF_INPUTS) $(TB_COPY_FILES) handoff feed-points
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP) || status=1; \
	$(if $(GRADE),$(MAKE) --no-print-directory check-grade || status=1;) \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory equiv-final || status=1; \
	$(MAKE) --no-print-directory views-signoff || status=1; \
	$(foreach target,$(SIGNOFF_STEPS),$(MAKE) --no-print-directory $(target) || status=1;) \
	exit $$status
include scripts/checks.mk
include scripts/spares.mk
include scripts/views.mk
-include scripts/proofs.mk
-include scripts/arrival.mk
-include scripts/power.mk
