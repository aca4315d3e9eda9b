include flow/revisions/spare_rules.mk

# C's placement fails where the placer raised the density that C sets
.PHONY: check-density
check-density: $(LAYOUT)/3_place.odb
	@[ -s $(LAYOUT)/3_place.log ] || { echo "FAIL placement density: no placement log $(LAYOUT)/3_place.log"; exit 1; }
	@! grep -i 'density' $(LAYOUT)/3_place.log | grep -i 'warn' \
		|| { echo "FAIL placement density: the placer changed the density that C sets"; exit 1; }
	@echo "PASS placement density: the placer kept the density that C sets"

$(LAYOUT)/3_spares.odb: | check-density
