# Revision B: the patched RTL synthesized, patched onto spare cells of the routed base, and routed

.PHONY: revb-synth revb-patch revb-route revb-check revb-timing revb-gds

REVB := $(BUILD)/revb
REVB_LOGS := $(REVB)/logs
REVB_FILES = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))'

# synthesis of each step's RTL, by the base's script
# folder, design
define revb_synth
$(REVB)/$(1)/synth.stamp: $(2) $(KIT_LIBS) $(KIT_LEFS) $(KIT_CELL_LEF) FORCE
	$$(call stamp,$(2) $$$$($(REVB_FILES) $(2)) $(CONSTRAINTS) tools/synth.tcl $(KIT_LIBS) $(KIT_LEFS) $(CELL_LIB),$(SYNTH) $(2))

$(REVB)/$(1)/synth.v: $(REVB)/$(1)/synth.stamp
	@mkdir -p $(REVB_LOGS)
	rm -rf $(REVB)/$(1)/synth_stages
	DRS_OUT=$(REVB)/$(1) DRS_RTL="$$$$($(REVB_FILES) $(2))" $(SYNTH) 2>&1 | tee $(REVB_LOGS)/$(1).log
	@test -s $$@ -a -s $(REVB)/$(1)/synth_registers.tsv
endef

$(eval $(call revb_synth,synth_reorder,$(REVB)/design_reorder.json))
$(eval $(call revb_synth,synth,$(REVB)/design.json))

revb-synth: $(REVB)/synth_reorder/synth.v $(REVB)/synth/synth.v

# patch and layout of each step
# Each step patches the one before: the reorder patches the base, and the backlog the reorder.
REVB_PATCH_OPTIONS := --liberty $(CELL_LIB) --hold scan_en=0 --ignore 'scan_out*'
REVB_ECO_INPUTS = flow/revb/eco.tcl $(FLOW_SHARED) $(CONSTRAINTS) $(KIT_LIBS) $(KIT_LEFS) $(KIT_CELL_LEF)

# step, net stem, database patched, its netlist, its spare map, synthesized patched RTL
# The backlog step's result has its three new flops on no chain, so the scan checks take it as
# their bad input.
define revb_step
$(REVB)/$(1).patch.stamp: $(4) $(5) $(6) FORCE
	$$(call stamp,$(4) $(5) $(6) scripts/eco_patch.py $(CELL_LIB),eco_patch $(2) $(REVB_PATCH_OPTIONS))

$(REVB)/$(1).patch: $(REVB)/$(1).patch.stamp
	@mkdir -p $(REVB_LOGS)
	python3 scripts/eco_patch.py find --base $(4) --patched $(6) --spare-map $(5) --tag $(2) $(REVB_PATCH_OPTIONS) \
		--out $$@ --report $(REVB)/$(1)_patch.txt --work $(REVB)/work_$(1) 2>&1 | tee $(REVB_LOGS)/patch_$(1).log

$(REVB)/$(1).stamp: $(3) $(5) $(REVB)/$(1).patch FORCE
	$$(call stamp,$(3) $(5) $(REVB)/$(1).patch $(REVB_ECO_INPUTS),$(PNR) flow/revb/eco.tcl $(1))

$(REVB)/$(1).odb $(REVB)/$(1).def $(REVB)/$(1).v $(REVB)/$(1)_spares.csv &: $(REVB)/$(1).stamp
	@mkdir -p $(REVB_LOGS)
	DRS_OUT=$(REVB) DRS_ECO_DB=$(3) DRS_ECO_PATCH=$(REVB)/$(1).patch DRS_ECO_SPARES=$(5) DRS_ECO_RESULT=$(REVB)/$(1) \
		$(PNR) flow/revb/eco.tcl 2>&1 | tee $(REVB_LOGS)/eco_$(1).log
	@for file in $(REVB)/$(1).odb $(REVB)/$(1).def $(REVB)/$(1).v $(REVB)/$(1)_spares.csv; do \
		test -s $$$$file || { echo "revb: $$$$file not written"; exit 1; }; done
endef

$(eval $(call revb_step,reorder,reorder,$(OUT)/final.odb,$(OUT)/final.v,$(OUT)/reports/10_spares.csv,$(REVB)/synth_reorder/synth.v))
$(eval $(call revb_step,backlog,backlog,$(REVB)/reorder.odb,$(REVB)/reorder.v,$(REVB)/reorder_spares.csv,$(REVB)/synth/synth.v))

# scan stitch of the three spare flops, on the backlog step's result
REVB_STITCH_INPUTS = $(REVB)/backlog.odb $(REVB)/backlog_spares.csv $(OUT)/reports/4_scan_order.txt \
	$(OUT)/reports/4_scan_chains.rpt flow/revb/stitch.tcl $(FLOW_SHARED) $(CONSTRAINTS) $(KIT_LIBS) $(KIT_LEFS) $(KIT_CELL_LEF)

$(REVB)/final.stamp: $(REVB)/backlog.odb $(REVB)/backlog_spares.csv FORCE
	$(call stamp,$(REVB_STITCH_INPUTS),$(PNR) flow/revb/stitch.tcl)

$(REVB)/final.odb $(REVB)/final.def $(REVB)/final.v $(REVB)/final_spares.csv $(REVB)/final_stitch.txt &: $(REVB)/final.stamp
	@mkdir -p $(REVB_LOGS)
	DRS_OUT=$(REVB) DRS_ECO_DB=$(REVB)/backlog.odb DRS_ECO_SPARES=$(REVB)/backlog_spares.csv DRS_ECO_RESULT=$(REVB)/final \
		DRS_SCAN_ORDER=$(OUT)/reports/4_scan_order.txt DRS_SCAN_REPORT=$(OUT)/reports/4_scan_chains.rpt \
		$(PNR) flow/revb/stitch.tcl 2>&1 | tee $(REVB_LOGS)/stitch.log
	@for file in $(REVB)/final.odb $(REVB)/final.def $(REVB)/final.v $(REVB)/final_spares.csv $(REVB)/final_stitch.txt; do \
		test -s $$file || { echo "revb: $$file not written"; exit 1; }; done

revb-patch: $(REVB)/reorder.patch $(REVB)/backlog.patch
revb-route: $(REVB)/reorder.def $(REVB)/reorder.v $(REVB)/backlog.def $(REVB)/backlog.v $(REVB)/final.def $(REVB)/final.v

# checks of each step
# The placement of every cell, fill included, must equal the base's; the spare cells in use must be
# the patch's; and the netlist must simulate as the patched RTL's. The base's own netlist, which
# lacks the change, must fail the last, and a DEF with one cell moved the first.
# step, netlist patched, its spare map, synthesized patched RTL
define revb_check
$(REVB)/$(1)_check.txt: $(REVB)/$(1).def $(REVB)/$(1).v $(REVB)/$(1)_spares.csv $(REVB)/$(1).patch $(2) $(3) $(4) scripts/eco_patch.py
	@mkdir -p $(REVB_LOGS)
	python3 scripts/eco_patch.py check --base-def $(OUT)/final.def --def $(REVB)/$(1).def --netlist $(REVB)/$(1).v \
		--spare-map $(REVB)/$(1)_spares.csv --before $(2) --before-map $(3) --patch $(REVB)/$(1).patch \
		--patched $(4) $(REVB_PATCH_OPTIONS) 2>&1 | tee $$@.new
	@if python3 scripts/eco_patch.py compare --netlist $(2) --spare-map $(3) --patched $(4) $(REVB_PATCH_OPTIONS) \
		> $(REVB_LOGS)/check_$(1)_bad_netlist.log 2>&1; then \
		echo "FAIL revb check: $(2) passed the compare with $(4)"; exit 1; fi
	@echo "revb check: $(2) fails the compare with $(4), as it must" | tee -a $$@.new
	@awk '/ PLACED \( / && !done {sub(/PLACED \( [0-9]+ /, "PLACED ( 460 "); done = 1} {print}' $(OUT)/final.def > $(REVB)/$(1)_moved.def
	@if python3 scripts/eco_patch.py check --base-def $(OUT)/final.def --def $(REVB)/$(1)_moved.def --placement-only \
		> $(REVB_LOGS)/check_$(1)_moved.log 2>&1; then \
		echo "FAIL revb check: $(REVB)/$(1)_moved.def passed the placement check"; exit 1; fi
	@echo "revb check: a DEF with one cell moved fails the placement check, as it must" | tee -a $$@.new
	@mv $$@.new $$@
endef

$(eval $(call revb_check,reorder,$(OUT)/final.v,$(OUT)/reports/10_spares.csv,$(REVB)/synth_reorder/synth.v))
$(eval $(call revb_check,backlog,$(REVB)/reorder.v,$(REVB)/reorder_spares.csv,$(REVB)/synth/synth.v))

# The stitch keeps the base's placement, and its netlist differs from the backlog step's by the
# edit list alone. A netlist with one more scan input cut, and one with a new flop's SCE on
# test_mode's tree, must fail.
REVB_STITCH_CHECK = python3 scripts/revb_stitch.py check --before $(REVB)/backlog.v --edits $(REVB)/final_stitch.txt \
	--before-map $(REVB)/backlog_spares.csv --spare-map $(REVB)/final_spares.csv

$(REVB)/final_check.txt: $(REVB)/final.def $(REVB)/final.v $(REVB)/final_spares.csv $(REVB)/final_stitch.txt \
		$(REVB)/backlog.v $(REVB)/backlog_spares.csv scripts/revb_stitch.py scripts/eco_patch.py
	@mkdir -p $(REVB_LOGS) $(REVB)/stitch_bad_input
	python3 scripts/eco_patch.py check --base-def $(OUT)/final.def --def $(REVB)/final.def --placement-only 2>&1 | tee $@.new
	$(REVB_STITCH_CHECK) --after $(REVB)/final.v 2>&1 | tee -a $@.new
	@for kind in extra-cut sce-on-test-mode; do \
		bad=$(REVB)/stitch_bad_input/$$kind.v; \
		python3 scripts/revb_stitch.py bad-input $$kind --after $(REVB)/final.v --edits $(REVB)/final_stitch.txt --out $$bad || exit 1; \
		if $(REVB_STITCH_CHECK) --after $$bad > $(REVB_LOGS)/stitch_check_$$kind.log 2>&1; then \
			echo "FAIL revb stitch check: $$bad passed"; exit 1; fi; \
		echo "revb stitch check: $$bad fails, as it must" | tee -a $@.new; \
	done
	@mv $@.new $@

revb-check: $(REVB)/reorder_check.txt $(REVB)/backlog_check.txt $(REVB)/final_check.txt

# timing of each step at ss on the router's extraction, with the sign-off's functional constraints
$(REVB)/%_timing.txt: $(REVB)/%.odb flow/revb/timing.tcl flow/extract.tcl
	@mkdir -p $(REVB_LOGS)
	DRS_OUT=$(REVB) DRS_ECO_RESULT=$(REVB)/$* $(PNR) flow/revb/timing.tcl 2>&1 | tee $(REVB_LOGS)/timing_$*.log
	@test -s $@

revb-timing: $(REVB)/reorder_timing.txt $(REVB)/backlog_timing.txt $(REVB)/final_timing.txt

# GDS, by the base's merge with revision B's DEF
REVB_MERGE = $(PYTHON_EXE) scripts/merge_gds.py --def $(REVB)/final.def --top $(TOP) --map $(LAYER_MAP) \
	$(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(KIT_LEFS)) $(addprefix --gds ,$(CELL_GDS) $(SRAM_GDS)) --out $(REVB)/final.gds

$(REVB)/gds.stamp: $(REVB)/final.def FORCE
	$(call stamp,$(REVB)/final.def scripts/merge_gds.py $(TECH_LEF) $(CELL_LEF) $(KIT_LEFS) $(CELL_GDS) $(SRAM_GDS) $(LAYER_MAP),$(REVB_MERGE))

$(REVB)/final.gds: $(REVB)/gds.stamp
	@mkdir -p $(REVB_LOGS)
	$(REVB_MERGE) 2>&1 | tee $(REVB_LOGS)/gds.log
	@test -s $@

revb-gds: $(REVB)/final.gds
