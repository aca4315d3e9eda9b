# deliberate test bug: the damaged databases of the faults in signoff/nlc.toml,
# each written from the final database by a script of this folder

THREADS ?= 4
include tools/tools.mk

FINAL_DATABASE := build/layout/6_final.odb

# The damaged copy is a new file. The fault's build then moves it over the
# final database of its own copy of the build, so the original is never opened
# for writing.
build/faults/%.odb: tests/cases/%.tcl
	mkdir -p $(@D)
	FAULT_INPUT=$(FINAL_DATABASE) FAULT_OUTPUT=$@ $(LAYOUT_RUN) $< > build/faults/$*.log 2>&1 \
		|| { tail -20 build/faults/$*.log; exit 1; }
	@grep '^fault:' build/faults/$*.log

# timing views, written from the final database in the same way
build/faults/%.lib: tests/cases/%.tcl
	mkdir -p $(@D)
	FAULT_INPUT=$(FINAL_DATABASE) FAULT_OUTPUT=$@ $(LAYOUT_RUN) $< > build/faults/$*.log 2>&1 \
		|| { tail -20 build/faults/$*.log; exit 1; }
	@grep '^fault:' build/faults/$*.log
