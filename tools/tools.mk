# synthesis: $(SYNTHESIS) OUT THREADS TOP SDC RTL..
SYNTHESIS = gatesyn tools/synth.tcl
SYNTHESIS_SCRIPT := tools/synth.tcl
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)

# layout: $(LAYOUT_RUN) SCRIPT.tcl
# The layout scripts source LAYOUT_PROCS, which holds the calls that are the
# layout tool's own.
LAYOUT_RUN = laypnr -no_init -no_splash -threads $(THREADS) -exit
LAYOUT_PROCS := tools/layout.tcl
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null)

# simulation: $(SIMULATOR) -f FILES.f --top TB --seed N
SIMULATOR = poppy sim --threads $(THREADS)
SIMULATOR_VERSION := $(shell poppy --version 2>/dev/null)

# equivalence: $(call EQUIVALENCE,NETLIST,STAGES,LIBERTY,FOLDER,SCAN)
# NETLIST is proved against the RTL, with the stages of its synthesis as
# hints and the libraries listed in the file LIBERTY. With SCAN = yes the
# scan enable is held low and scan_out is taken off both designs, because
# the RTL ties it low while the stitched netlist drives it from the chains.
EQUIVALENCE_JOB := tools/equiv.yaml
EQUIVALENCE_VERSION := $(shell eqcheck --version 2>/dev/null)

define EQUIVALENCE
rm -rf $(4)
mkdir -p $(4)/in
gatesyn ref --top $(TOP) $(addprefix --lib ,$(shell cat $(3))) \
	$(if $(filter yes,$(5)),--remove-port scan_out) \
	--findings $(4)/in/ref.findings -o $(4)/in/ref.v $(RTL) > $(4)/ref.log 2>&1 \
	|| { cat $(4)/ref.log; exit 1; }
cp -r $(2) $(4)/in/stages
if [ "$(5)" = yes ]; then \
	perl -0777 -pe 's/^(module\s+\w+\s*\()(.*?)(\);)/$$1 . join(",", grep { !m{^\s*scan_out\s*$$} } split(",", $$2)) . $$3/mse; \
		s/^(\s*)output(\s*\[\d+:\d+\])?\s+scan_out\s*;/$$1wire$$2 scan_out;/m' $(1) > $(4)/in/netlist.v \
	&& ! grep -q '^\s*output.*\bscan_out\b' $(4)/in/netlist.v; \
else \
	cp $(1) $(4)/in/netlist.v; \
fi
sed -e 's|@TOP@|$(TOP)|' -e 's|@THREADS@|$(THREADS)|' \
	-e "s|@LIBERTY@|$(foreach lib,$(shell cat $(3)),'$(lib)',)|" -e 's|,]|]|' \
	-e '$(if $(filter yes,$(5)),s|@CONSTANTS@|constants: {scan_en: 0}|,/@CONSTANTS@/d)' \
	$(EQUIVALENCE_JOB) > $(4)/job.yaml
cd "$$(realpath $(4))" && eqcheck --config job.yaml > verdict.log 2>&1; \
	status=$$?; grep 'Verdict:' verdict.log || tail -20 verdict.log; \
	case $$status in \
	0) echo "PASS equivalence: $(1) proved equal to the RTL" ;; \
	1) echo "FAIL equivalence: $(1) differs from the RTL, see $(4)/verdict.log" ;; \
	*) echo "FAIL equivalence: no verdict on $(1) (exit $$status), see $(4)/verdict.log" ;; \
	esac; exit $$status
endef

# equivalence of two netlists: $(call NETLIST_EQUIVALENCE,GOLDEN,CANDIDATE,LIBERTY,FOLDER)
# CANDIDATE, a stitched layout netlist, is proved against GOLDEN, a netlist
# of the same RTL, with the libraries listed in the file LIBERTY. The scan
# enable is held low and scan_out is taken off both.
EQUIVALENCE_NETLISTS_JOB := tools/equiv_netlists.yaml

define NETLIST_EQUIVALENCE
rm -rf $(4)
mkdir -p $(4)/in
for pair in "$(1) golden" "$(2) netlist"; do \
	set -- $$pair; \
	perl -0777 -pe 's/^(module\s+\w+\s*\()(.*?)(\);)/$$1 . join(",", grep { !m{^\s*scan_out\s*$$} } split(",", $$2)) . $$3/mse; \
		s/^(\s*)output(\s*\[\d+:\d+\])?\s+scan_out\s*;/$$1wire$$2 scan_out;/m' $$1 > $(4)/in/$$2.v \
	&& ! grep -q '^\s*output.*\bscan_out\b' $(4)/in/$$2.v || exit 1; \
done
sed -e 's|@TOP@|$(TOP)|' -e 's|@THREADS@|$(THREADS)|' \
	-e "s|@LIBERTY@|$(foreach lib,$(shell cat $(3)),'$(lib)',)|" -e 's|,]|]|' \
	$(EQUIVALENCE_NETLISTS_JOB) > $(4)/job.yaml
cd "$$(realpath $(4))" && eqcheck --config job.yaml > verdict.log 2>&1; \
	status=$$?; grep 'Verdict:' verdict.log || tail -20 verdict.log; \
	case $$status in \
	0) echo "PASS equivalence: $(2) proved equal to $(1)" ;; \
	1) echo "FAIL equivalence: $(2) differs from $(1), see $(4)/verdict.log" ;; \
	*) echo "FAIL equivalence: no verdict on $(2) (exit $$status), see $(4)/verdict.log" ;; \
	esac; exit $$status
endef

# the layout tool's own lines on route congestion: overflow, the tightest
# area and the routability check, as a pattern for grep
ROUTER_CONGESTION_LINES := 'GRT-9038\|GRT-9011\|GRT-9041'
