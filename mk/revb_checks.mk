# Revision B against the base: GDS XOR, equivalence of each step, hand-off views

.PHONY: revb-xor revb-equiv revb-views

RESPIN := $(BUILD)/revb
RESPIN_LOGS := $(RESPIN)/logs

# GDS XOR
# Every layer from diffusion through li1, by the kit's names, including the SRAMs' mask add and drop
# layers and the marker layers that the cells draw. mcon and everything above it may change.
XOR_LAYER_PROPERTIES := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.lyp
XOR_LAYERS := dnwell.drawing nwell.drawing nwell.pin nwell.label pwell.drawing pwell.pin pwell.label \
	diff.drawing tap.drawing tap.label nsdm.drawing psdm.drawing lvtn.drawing hvtp.drawing hvi.drawing npc.drawing \
	cfom.maskAdd cfom.maskDrop cp1m.maskAdd cp1m.maskDrop \
	poly.drawing poly.label poly.short poly.model licon1.drawing li1.drawing li1.pin li1.label \
	areaid.core areaid.standardc areaid.diode
XOR = $(PYTHON_EXE) scripts/xor_gds.py --top $(TOP) --properties $(XOR_LAYER_PROPERTIES) \
	$(addprefix --layer ,$(XOR_LAYERS)) --threads $(THREADS)

$(RESPIN)/xor.stamp: $(OUT)/final.gds $(RESPIN)/final.gds FORCE
	$(call stamp,$(OUT)/final.gds $(RESPIN)/final.gds scripts/xor_gds.py $(XOR_LAYER_PROPERTIES),$(XOR))

# The result goes in only on a pass. A failed one is kept in the logs.
$(RESPIN)/xor.txt: $(RESPIN)/xor.stamp
	@mkdir -p $(RESPIN_LOGS)
	@rm -f $@ $(RESPIN_LOGS)/xor_failed.txt
	$(XOR) --base $(OUT)/final.gds --revised $(RESPIN)/final.gds --out $@.new 2>&1 | tee $(RESPIN_LOGS)/xor.log || \
		{ mv $@.new $(RESPIN_LOGS)/xor_failed.txt; echo "revb-xor: the layers differ, see $(RESPIN_LOGS)/xor_failed.txt"; exit 1; }
	mv $@.new $@

# The bad input is the base with one cell moved by a site, which must fail on its own layers.
XOR_BAD_INPUT := $(RESPIN)/xor_bad_input

$(XOR_BAD_INPUT)/shifted.gds: $(OUT)/final.gds scripts/shift_cell_gds.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/shift_cell_gds.py --gds $< --top $(TOP) --cell sky130_fd_sc_hd__nand2_1 --dx 0.46 --out $@

revb-xor: $(RESPIN)/xor.txt $(XOR_BAD_INPUT)/shifted.gds
	@mkdir -p $(RESPIN_LOGS)
	@if $(XOR) --base $(OUT)/final.gds --revised $(XOR_BAD_INPUT)/shifted.gds --out $(XOR_BAD_INPUT)/xor.txt \
		> $(RESPIN_LOGS)/xor_bad_input.log 2>&1; then \
		echo "FAIL GDS XOR: passed $(XOR_BAD_INPUT)/shifted.gds"; exit 1; fi
	@for layer in diff.drawing poly.drawing licon1.drawing li1.drawing; do \
		awk -v layer=$$layer '$$1 == layer && $$7 > 0 {found = 1} END {exit !found}' $(XOR_BAD_INPUT)/xor.txt || \
		{ echo "FAIL GDS XOR: no $$layer difference on $(XOR_BAD_INPUT)/shifted.gds, see $(RESPIN_LOGS)/xor_bad_input.log"; exit 1; }; \
	done
	@echo "GDS XOR: fails on $(XOR_BAD_INPUT)/shifted.gds, as it must"
	@tail -n 1 $(RESPIN)/xor.txt

# equivalence
# The base's routed netlist is proved against the base RTL, then each step against its own patched
# RTL, the reorder first. The netlists carry the scan chains, spare cells, clock tree, repair buffers
# and antenna diodes. Spare flops that a step uses are real registers of its RTL, and the others have
# constant inputs and feed nothing.
RESPIN_EQUIV_LIBS = $(CELL_LIB) $(KIT_LIBS)

# step, design, netlist, synthesis of the patched RTL, patched sources, step proved before
define respin_equiv
$(RESPIN)/equiv/$(1).stamp: $(2) $(3) $(4) FORCE
	$$(call stamp,$(2) $(3) $(4) $(5) $(RTL) $(EQUIV_SCRIPT) $(RESPIN_EQUIV_LIBS),$(EQUIV) --scan --design $(2) --netlist $(3) --hints $(dir $(4))synth_stages)

$(RESPIN)/equiv/$(1).txt: $(RESPIN)/equiv/$(1).stamp $(6)
	@mkdir -p $(RESPIN_LOGS)
	@rm -f $$@
	$(EQUIV) --scan --design $(2) --netlist $(3) --hints $(dir $(4))synth_stages --work $(RESPIN)/equiv/$(1) \
		$(addprefix --lib ,$(RESPIN_EQUIV_LIBS)) 2>&1 | tee $(RESPIN_LOGS)/equiv_$(1).log
	tail -n 1 $(RESPIN_LOGS)/equiv_$(1).log > $$@
endef

$(eval $(call respin_equiv,base,$(DESIGN),$(OUT)/final.v,$(OUT)/synth.v,,))
$(eval $(call respin_equiv,reorder,$(RESPIN)/design_reorder.json,$(RESPIN)/reorder.v,$(RESPIN)/synth_reorder/synth.v,$(RESPIN)/src_reorder/patches.txt,$(RESPIN)/equiv/base.txt))
$(eval $(call respin_equiv,backlog,$(RESPIN)/design.json,$(RESPIN)/backlog.v,$(RESPIN)/synth/synth.v,$(RESPIN)/src/patches.txt,$(RESPIN)/equiv/reorder.txt))
$(eval $(call respin_equiv,final,$(RESPIN)/design.json,$(RESPIN)/final.v,$(RESPIN)/synth/synth.v,$(RESPIN)/src/patches.txt,$(RESPIN)/equiv/backlog.txt))

# A new flop whose SCE sits on test_mode's tree takes SCD in capture, so with test_mode free the
# proof of such a netlist must fail.
RESPIN_BAD_SCE := $(RESPIN)/equiv_bad_sce

$(RESPIN_BAD_SCE)/txt/final.v: $(RESPIN)/final.v $(RESPIN)/final_stitch.txt scripts/revb_stitch.py
	@mkdir -p $(@D)
	python3 scripts/revb_stitch.py bad-input sce-on-test-mode --after $(RESPIN)/final.v --edits $(RESPIN)/final_stitch.txt --out $@

$(RESPIN_BAD_SCE)/result.txt: $(RESPIN_BAD_SCE)/txt/final.v $(RESPIN)/equiv/final.txt
	@mkdir -p $(RESPIN_LOGS)
	@rm -f $@
	@if $(EQUIV) --scan --design $(RESPIN)/design.json --netlist $< --hints $(RESPIN)/synth/synth_stages \
		--work $(RESPIN_BAD_SCE)/work $(addprefix --lib ,$(RESPIN_EQUIV_LIBS)) > $(RESPIN_LOGS)/equiv_bad_sce.log 2>&1; then \
		echo "FAIL revb equivalence: the netlist with an SCE on test_mode's tree was proved equal"; exit 1; fi
	@grep -q 'Verdict:' $(RESPIN_LOGS)/equiv_bad_sce.log || \
		{ echo "FAIL revb equivalence: no verdict on the netlist with an SCE on test_mode's tree, see $(RESPIN_LOGS)/equiv_bad_sce.log"; exit 1; }
	@grep 'Verdict:' $(RESPIN_LOGS)/equiv_bad_sce.log | tail -n 1 | cut -c1-160 > $@
	@echo "revb equivalence: the netlist with an SCE on test_mode's tree fails, as it must"

revb-equiv: $(RESPIN)/equiv/base.txt $(RESPIN)/equiv/reorder.txt $(RESPIN)/equiv/backlog.txt $(RESPIN)/equiv/final.txt \
		$(RESPIN_BAD_SCE)/result.txt
	@cat $^

# hand-off views
# flow/views.tcl writes revision B's views when it is pointed at revision B's folder.
RESPIN_VIEWS := $(RESPIN)/views
RESPIN_VIEW_INPUTS = $(RESPIN)/final.odb flow/views.tcl $(FLOW_SHARED) $(CONSTRAINTS) $(KIT_LIBS) $(KIT_LEFS)
RESPIN_VIEW_FILES := $(RESPIN_VIEWS)/$(TOP).gds $(RESPIN_VIEWS)/$(TOP).lef $(RESPIN_VIEWS)/$(TOP).v \
	$(RESPIN_VIEWS)/$(TOP)_spares.csv $(RESPIN_VIEWS)/$(TOP)_xor.txt $(RESPIN_VIEWS)/$(TOP)_chain_order.csv \
	$(foreach corner,$(VIEW_CORNERS),$(RESPIN_VIEWS)/$(TOP)_$(corner).spef $(RESPIN_VIEWS)/$(TOP)_$(corner).lib) \
	$(foreach mode,$(VIEW_MODES),$(RESPIN_VIEWS)/$(TOP)_$(mode).sdc)

# view name, corner loaded, other inputs, files written
define respin_view
$(RESPIN_VIEWS)/$(1).stamp: $(RESPIN)/final.odb $(3) FORCE
	$$(call stamp,$(RESPIN_VIEW_INPUTS) $(3),$(PNR) flow/views.tcl $(RESPIN) $(1) $(2))

$(4) &: $(RESPIN_VIEWS)/$(1).stamp
	@mkdir -p $(RESPIN_LOGS)
	DRS_OUT=$(RESPIN) DRS_VIEW=$(1) DRS_CORNER=$(2) $(PNR) flow/views.tcl 2>&1 | tee $(RESPIN_LOGS)/views_$(1).log
	@for file in $(4); do test -s $$$$file || { echo "revb-views: $$$$file not written"; exit 1; }; done
endef

$(eval $(call respin_view,abstract,tt_025C_1v80,,$(RESPIN_VIEWS)/$(TOP).lef))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call respin_view,$(corner),$(corner),,$(RESPIN_VIEWS)/$(TOP)_$(corner).spef $(RESPIN_VIEWS)/$(TOP)_$(corner).lib)))
$(foreach mode,$(VIEW_MODES),$(eval $(call respin_view,$(mode),tt_025C_1v80,$(RESPIN_VIEWS)/$(TOP)_tt_025C_1v80.spef,$(RESPIN_VIEWS)/$(TOP)_$(mode).sdc)))

$(RESPIN_VIEWS)/$(TOP).gds: $(RESPIN)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(RESPIN_VIEWS)/$(TOP).v: $(RESPIN)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(RESPIN_VIEWS)/$(TOP)_xor.txt: $(RESPIN)/xor.txt
	@mkdir -p $(@D)
	cp $< $@

# revision B's spare map: the base's columns and what each used spare now does
$(RESPIN_VIEWS)/$(TOP)_spares.csv: $(RESPIN)/final_spares.csv
	@mkdir -p $(@D)
	cp $< $@

revb-views: $(RESPIN_VIEW_FILES)
