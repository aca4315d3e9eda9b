.PHONY: placement-units-picture

# placement picture by unit
# doc/placement-units.png is committed, so it is made on request only. The
# caption names the commit of the placement, and a dirty tree shows in it.
UNIT_PICTURE_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef $(DESKEW_MACRO).lef fakeram7_128x64.lef)

placement-units-picture: $(LAYOUT)/3_place.def flow/unit_picture.py
	$(PYTHON_EXE) flow/unit_picture.py --def $< $(addprefix --lef ,$(UNIT_PICTURE_LEFS)) \
		--caption "made by make placement-units-picture" \
		--caption "from 3_place.def of commit $$(git describe --always --dirty)" \
		--out $(LAYOUT)/placement-units.png > $(LAYOUT)/placement-units.log 2>&1 \
		|| { tail -20 $(LAYOUT)/placement-units.log; exit 1; }
	@grep '^units:' $(LAYOUT)/placement-units.log
	pngquant --force --output doc/placement-units.png 32 $(LAYOUT)/placement-units.png
