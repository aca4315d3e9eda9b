# equivalence proofs of the patched units
# Each proof reads two copies of a unit, so the module names of one copy take a
# prefix first. Every run empties its folder and proves again, because a copy
# that was patched by hand since must never be judged by an old result. Only a
# proof that sby reports complete passes. A failed induction, a time-out or a
# missing verdict fails the target.
.PHONY: config-proof gating-proofs

PROOFS := $(BUILD)/proofs
PROOF_TIMEOUT := 300
CONFIG_MODULES := nlc_pkg nlc_config nlc_config_parser nlc_config_registers nlc_coef_store \
	nlc_coef_ram nlc_response_queue nlc_clock_gate
GATED_MODULES := $(CONFIG_MODULES) nlc_marker nlc_sideband

# $(1) proof folder, $(2) sby file, $(3) proof task, $(4) trace task, $(5) name,
# $(6) what is proved
# After a failed proof the trace task looks for a counterexample from reset at
# the outputs alone, which tells a real difference from an induction that
# needs a stronger invariant.
define run_proof
{ (cd $(1)/src && timeout $(PROOF_TIMEOUT) sby -f --prefix ../run $(CURDIR)/$(2) $(3) > ../$(3).log 2>&1); \
if grep -q 'DONE (PASS, rc=0)' $(1)/$(3).log && grep -q 'successful proof by k-induction' $(1)/$(3).log; then \
	echo "PASS $(5): $(6), proved by k-induction from reset"; \
else \
	echo "FAIL $(5): sby ended $$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $(1)/$(3).log | grep . || echo 'without a verdict')"; \
	sed -n 's/.*summary: *failed assertion [a-z_]*\.\([a-z_]*\) .*/  proof fails at \1/p' $(1)/$(3).log | sort -u; \
	(cd $(1)/src && timeout $(PROOF_TIMEOUT) sby -f --prefix ../run $(CURDIR)/$(2) $(4) > ../$(4).log 2>&1); \
	sed -n 's/.*summary: *failed assertion [a-z_]*\.\([a-z_]*\) .* step \([0-9]*\).*/  counterexample from reset: \1 fails at step \2/p' $(1)/$(4).log; \
	if grep -q 'DONE (PASS' $(1)/$(4).log; then echo "  no counterexample from reset within the trace depth"; fi; \
	false; \
fi; }
endef

# revision B1's configuration unit against revision B's
# Bits 12:11 of a STATUS read's data word are the only difference allowed. The
# cover shows that such words are reached with either flag set. Every file of
# B1's copy outside the configuration unit must be revision B's.
BASE_RTL_FOLDER = $(patsubst %/,%,$(dir $(firstword $(call design_key,files,design_b.json))))
STATUS_PROOF := $(PROOFS)/status_flags

config-proof: $(RTL)
	$(if $(filter b1,$(REVISION)),,$(error config-proof needs REVISION=b1))
	$(MAKE) --no-print-directory rtl-copy REVISION=b
	rm -rf $(STATUS_PROOF)
	mkdir -p $(STATUS_PROOF)/src
	for module in $(CONFIG_MODULES); do \
		cp $(BASE_RTL_FOLDER)/$$module.sv $(STATUS_PROOF)/src/ || exit 1; \
		sed -E 's/\bnlc_/b1_nlc_/g' $(BUILD)/rtl/$$module.sv > $(STATUS_PROOF)/src/b1_$$module.sv || exit 1; \
	done
	cp tests/formal/config_status_flags.sv tests/formal/proof_harness.svh tests/formal/coef_macro_free.sv models/ICGx1_ASAP7_75t_L.sv $(STATUS_PROOF)/src/
	@for file in $(RTL); do \
		module=$$(basename $$file .sv); \
		if ! cmp -s $(BASE_RTL_FOLDER)/$$module.sv $$file && ! echo ' $(CONFIG_MODULES) ' | grep -q " $$module "; then \
			echo "FAIL config proof: $$file differs from revision B outside the configuration unit"; exit 1; \
		fi; \
	done; \
	echo "PASS config proof: every file of the copy outside the configuration unit is revision B's"
	@$(call run_proof,$(STATUS_PROOF),tests/formal/config_status_flags.sby,prove,trace,config proof,every output equals revision B's but bits 12:11 of a STATUS data word)
	@(cd $(STATUS_PROOF)/src && timeout $(PROOF_TIMEOUT) sby -f --prefix ../run $(CURDIR)/tests/formal/config_status_flags.sby cover > ../cover.log 2>&1); \
	if grep -q 'DONE (PASS, rc=0)' $(STATUS_PROOF)/cover.log && [ "$$(grep -c 'summary: *reached cover statement' $(STATUS_PROOF)/cover.log)" = 2 ]; then \
		echo "PASS config proof: STATUS data words with the refused and with the dropped flag set are reached"; \
	else \
		echo "FAIL config proof: the cover did not reach a STATUS data word with each flag set, see $(STATUS_PROOF)/cover.log"; \
		exit 1; \
	fi

# revision B's gated units against release 1.0's
# The configuration unit, the marker unit and the sideband are proved each on
# its own. The top level is then compared with every unit a black box, so the
# three proofs and the comparison together cover the whole patch, as long as
# every other file of the copy is release 1.0's, which is checked first. Every
# part runs, and any failure fails the target.
FROZEN_FILES = $(call design_key,files,design.json)
GATED_PROOF := $(PROOFS)/gating

gating-proofs: $(RTL)
	$(if $(filter b,$(REVISION)),,$(error gating-proofs needs REVISION=b))
	rm -rf $(GATED_PROOF)
	mkdir -p $(GATED_PROOF)/src $(GATED_PROOF)/top/frozen $(GATED_PROOF)/top/gated $(GATED_PROOF)/top/models
	for module in $(GATED_MODULES); do \
		cp rtl/$$module.sv $(GATED_PROOF)/src/ || exit 1; \
		sed -E 's/\bnlc_/b_nlc_/g' $(BUILD)/rtl/$$module.sv > $(GATED_PROOF)/src/b_$$module.sv || exit 1; \
	done
	cp tests/formal/gated_config.sv tests/formal/gated_marker.sv tests/formal/gated_sideband.sv tests/formal/proof_harness.svh \
		tests/formal/coef_macro_free.sv models/ICGx1_ASAP7_75t_L.sv $(GATED_PROOF)/src/
	cp $(FROZEN_FILES) $(GATED_PROOF)/top/frozen/
	cp $(RTL) $(GATED_PROOF)/top/gated/
	cp models/*.sv $(GATED_PROOF)/top/models/
	@status=0; \
	for file in $(RTL); do \
		module=$$(basename $$file .sv); \
		if ! cmp -s rtl/$$module.sv $$file && ! echo ' nlc $(GATED_MODULES) ' | grep -q " $$module "; then \
			echo "FAIL gating proof: $$file differs from release 1.0 and no proof covers it"; status=1; \
		fi; \
	done; \
	[ $$status = 1 ] || echo "PASS gating proof: every other file of the copy is release 1.0's"; \
	$(call run_proof,$(GATED_PROOF),tests/formal/gated_units.sby,config,config_trace,gating proof nlc_config,every output equals release 1.0's with scan_en low) || status=1; \
	$(call run_proof,$(GATED_PROOF),tests/formal/gated_units.sby,marker,marker_trace,gating proof nlc_marker,every output equals release 1.0's with scan_en low) || status=1; \
	$(call run_proof,$(GATED_PROOF),tests/formal/gated_units.sby,sideband,sideband_trace,gating proof nlc_sideband,every output equals release 1.0's with scan_en low) || status=1; \
	(cd $(GATED_PROOF)/top && timeout $(PROOF_TIMEOUT) yosys -q -l ../top.log -s $(CURDIR)/tests/formal/gated_top.ys > /dev/null 2>&1); \
	if grep -q 'SAT proof finished - no model found: SUCCESS!' $(GATED_PROOF)/top.log; then \
		echo "PASS gating proof nlc: the top connects every unit as release 1.0 does, and scan_en to the marker and configuration units"; \
	elif grep -q 'SAT proof finished - model found' $(GATED_PROOF)/top.log; then \
		echo "FAIL gating proof nlc: the top differs from release 1.0, see $(GATED_PROOF)/top.log"; status=1; \
	else \
		echo "FAIL gating proof nlc: the comparison ended without a verdict, see $(GATED_PROOF)/top.log"; status=1; \
	fi; \
	exit $$status
