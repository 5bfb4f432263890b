# Speed grade F85 sources: the frozen RTL with revision B's patches and F85's own, in a copy

.PHONY: f85-src f85-synth

$(F85)/src.stamp: FORCE
	$(call revb_src_need,$(F85_SRC_PATCHES))
	$(call stamp,$(REVB_SRC_BASE_FILES) $(F85_SRC_PATCHES),copy rtl tb model patch $(F85_SRC_PATCHES))

$(F85)/src/patches.txt: $(F85)/src.stamp
	$(call revb_src_copy,$(F85)/src,rtl tb model,$(F85_SRC_PATCHES))

$(F85)/design.stamp: FORCE
	$(call stamp,$(DESIGN) $(F85_DESIGN_PATCHES) scripts/revb_design.py,revb_design rtl tb model $(F85_DESIGN_PATCHES))

$(F85)/design.json: $(F85)/design.stamp $(F85)/src/patches.txt
	$(call revb_src_copy,$(F85)/design,$(DESIGN),$(F85_DESIGN_PATCHES))
	python3 scripts/revb_design.py $(F85)/design/design.json $@ --source $(F85)/src

f85-src: $(F85)/design.json

# synthesis by the base's script, against F85's functional constraints
$(F85)/synth.stamp: $(F85)/design.json $(KIT_LIBS) $(KIT_LEFS) $(KIT_CELL_LEF) FORCE
	$(call stamp,$(F85)/design.json $$($(REVB_FILES) $(F85)/design.json) $(F85_CONSTRAINTS) tools/synth.tcl $(KIT_LIBS) $(KIT_LEFS) $(CELL_LIB),$(SYNTH) $(F85)/design.json)

$(F85)/synth.v: $(F85)/synth.stamp
	@mkdir -p $(F85_LOGS)
	rm -rf $(F85)/synth_stages
	DRS_OUT=$(F85) DRS_FUNC_SDC=$(F85_FUNC_SDC) DRS_RTL="$$($(REVB_FILES) $(F85)/design.json)" $(SYNTH) 2>&1 | tee $(F85_LOGS)/synth.log
	@test -s $@ -a -s $(F85)/synth_registers.tsv

f85-synth: $(F85)/synth.v
