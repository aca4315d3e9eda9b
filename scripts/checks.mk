CHECKS := $(BUILD)/checks
CHECK_THREADS := 4

# the latest layout database
SLVT_DATABASE ?= $(LAYOUT)/3_place.odb
SLVT_LIMIT_PCT := 35

CHECK_TARGETS := check-slvt

.PHONY: checks $(CHECK_TARGETS)

# Each check is one command, so that checks can run every one of them and
# report each verdict before it fails.
SLVT_CHECK = LAYOUT_DATABASE=$(SLVT_DATABASE) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	$(LAYOUT_RUN) scripts/check_slvt.tcl > $(CHECKS)/slvt.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL) slvt share:' $(CHECKS)/slvt.log \
	|| echo "FAIL slvt share: no verdict (exit $$status), see $(CHECKS)/slvt.log"; \
	[ $$status -eq 0 ] && grep -q '^PASS slvt share:' $(CHECKS)/slvt.log

$(CHECK_TARGETS) checks: private override THREADS := $(CHECK_THREADS)
$(CHECK_TARGETS) checks: | $(CHECKS)

$(CHECKS):
	mkdir -p $@

check-slvt: $(SLVT_DATABASE)
	@$(SLVT_CHECK)

checks: $(SLVT_DATABASE)
	@failed=0; \
	( $(SLVT_CHECK) ) || failed=$$((failed + 1)); \
	echo "checks: $$failed of 1 failed"; \
	[ $$failed -eq 0 ]
