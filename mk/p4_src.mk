# Derivative D4 sources: the frozen RTL with revision B's patches and D4's own, in a copy

.PHONY: p4-src p4-synth

# D4's patches stand in p4/, outside revision B's eco/ patterns, and go after revision B's.
P4_SRC_PATCHES = $(REVB_SRC_PATCHES) $(sort $(wildcard p4/rtl_*.patch p4/tb_*.patch p4/model_*.patch))
P4_DESIGN_PATCHES = $(REVB_SRC_DESIGN_PATCH) $(wildcard p4/design.patch)

$(P4)/src.stamp: FORCE
	$(call revb_src_need,$(P4_SRC_PATCHES) p4/rtl_profiles.patch)
	$(call stamp,$(REVB_SRC_BASE_FILES) $(P4_SRC_PATCHES),copy rtl tb model patch $(P4_SRC_PATCHES))

$(P4)/src/patches.txt: $(P4)/src.stamp
	$(call revb_src_copy,$(P4)/src,rtl tb model,$(P4_SRC_PATCHES))

$(P4)/design.stamp: FORCE
	$(call stamp,$(DESIGN) $(P4_DESIGN_PATCHES) scripts/revb_design.py,revb_design rtl tb model $(P4_DESIGN_PATCHES))

$(P4)/design.json: $(P4)/design.stamp $(P4)/src/patches.txt
	$(call revb_src_copy,$(P4)/design,$(DESIGN),$(P4_DESIGN_PATCHES))
	python3 scripts/revb_design.py $(P4)/design/design.json $@ --source $(P4)/src

p4-src: $(P4)/design.json

# synthesis by the base's script
$(P4)/synth.stamp: $(P4)/design.json $(KIT_LIBS) $(KIT_LEFS) $(KIT_CELL_LEF) FORCE
	$(call stamp,$(P4)/design.json $$($(REVB_FILES) $(P4)/design.json) $(CONSTRAINTS) tools/synth.tcl $(KIT_LIBS) $(KIT_LEFS) $(CELL_LIB),$(SYNTH) $(P4)/design.json)

$(P4)/synth.v: $(P4)/synth.stamp
	@mkdir -p $(P4_LOGS)
	rm -rf $(P4)/synth_stages
	DRS_OUT=$(P4) DRS_RTL="$$($(REVB_FILES) $(P4)/design.json)" $(SYNTH) 2>&1 | tee $(P4_LOGS)/synth.log
	@test -s $@ -a -s $(P4)/synth_registers.tsv

p4-synth: $(P4)/synth.v
