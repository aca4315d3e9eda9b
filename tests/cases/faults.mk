# deliberate test bug: the damaged databases of the faults in signoff/nlc.toml,
# each written from the final database by a script of this folder

THREADS ?= 4
include tools/tools.mk

# FAULT_BUILD names the build folder of a grade, build/1g2 for the 1.2 GHz one
FAULT_BUILD ?= build
FAULTS := $(FAULT_BUILD)/faults
FINAL_DATABASE := $(FAULT_BUILD)/layout/6_final.odb

# The damaged copy is a new file. The fault's build then moves it over the
# final database of its own copy of the build, so the original is never opened
# for writing.
$(FAULTS)/%.odb: tests/cases/%.tcl
	mkdir -p $(@D)
	FAULT_INPUT=$(FINAL_DATABASE) FAULT_HANDOFF=$(FAULT_BUILD)/handoff FAULT_OUTPUT=$@ $(LAYOUT_RUN) $< > $(FAULTS)/$*.log 2>&1 \
		|| { tail -20 $(FAULTS)/$*.log; exit 1; }
	@grep '^fault:' $(FAULTS)/$*.log

# timing views, written from the final database in the same way
$(FAULTS)/%.lib: tests/cases/%.tcl
	mkdir -p $(@D)
	FAULT_INPUT=$(FINAL_DATABASE) FAULT_HANDOFF=$(FAULT_BUILD)/handoff FAULT_OUTPUT=$@ $(LAYOUT_RUN) $< > $(FAULTS)/$*.log 2>&1 \
		|| { tail -20 $(FAULTS)/$*.log; exit 1; }
	@grep '^fault:' $(FAULTS)/$*.log
