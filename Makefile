# boryeong-drs build

.DEFAULT_GOAL := all
include tools/tools.mk

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all kit synth floorplan place ci-flow equiv equiv-synth equiv-flow early check-floorplan \
	picture ci clean cts route gds views signoff signoff-revb release check-spares check-clocks scan-shift reset-x reset-race own-checks FORCE

BUILD ?= build
# Sign-off runs may take more jobs than the flow, whose thread count its results depend on.
SIGNOFF_JOBS ?= $(THREADS)
OUT := $(BUILD)/drs
KIT := $(BUILD)/kit
LOGS := $(OUT)/logs
PDK_ROOT ?= /opt/pdk

# design
DESIGN := design.json
design_field = $(shell python3 -c 'import json; value = json.load(open("$(DESIGN)")).get("$(1)") or []; print(value if isinstance(value, str) else " ".join(value))' 2>/dev/null)
TOP := $(call design_field,top)
RTL := $(call design_field,files)
INCLUDES := $(call design_field,inc)
UNLISTED := $(filter-out $(RTL),$(wildcard rtl/*.sv))

FUNC_SDC := constraints/drs_func.sdc
SHIFT_SDC := constraints/drs_shift.sdc
FLOW_SDC := constraints/drs_flow.sdc
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc constraints/*.tcl))

# SRAM views for the flow
SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
KIT_LIBS := $(foreach sram,$(SRAMS),$(KIT)/$(sram)_TT_1p8V_25C.lib)
KIT_LEFS := $(foreach sram,$(SRAMS),$(KIT)/$(sram).lef)
KIT_CELL_LEF := $(KIT)/sky130_fd_sc_hd.lef
CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

export DRS_OUT := $(OUT)
export DRS_KIT := $(KIT)
export DRS_SDC := $(FLOW_SDC)
export DRS_FUNC_SDC := $(FUNC_SDC)
export DRS_SHIFT_SDC := $(SHIFT_SDC)
export DRS_THREADS := $(THREADS)
export DRS_TOP := $(TOP)
export DRS_RTL := $(RTL)
export DRS_INCLUDES := $(INCLUDES)
export DRS_SRAMS := $(SRAMS)
export PDK_ROOT

# A stamp holds the hashes of a stage's inputs and its command. It is rewritten only when that
# content changes, so a stage runs again for new content and never for a new date alone.
define stamp
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX); \
	{ printf '%s\n' '$(strip $(2))' '$(TOOL_VERSIONS)'; sha256sum $(1) /dev/null; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else chmod a+r $$new; mv $$new $@; fi
endef

all: place

# run-time SRAM views
# The kit's Liberty limits address and mask pins to 0.04 ns, which no cell meets, and its LEFs carry
# no antenna data. The copies drop the first and give every input pin a gate area.
# The cell LEF's copy drops the gate area that the kit gives the diode cells' pin beside its
# diffusion area, which made antenna checks count each diode as a gate.
kit: $(KIT_LIBS) $(KIT_LEFS) $(KIT_CELL_LEF)

$(KIT_CELL_LEF): FORCE
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX); \
	awk '/^MACRO /{diode = ($$2 ~ /^sky130_fd_sc_hd__diode_/)} !(diode && /ANTENNAGATEAREA/)' $(CELL_LEF) > $$new; \
	if awk '/^MACRO /{diode = ($$2 ~ /^sky130_fd_sc_hd__diode_/)} diode && /ANTENNAGATEAREA/{found = 1} END{exit !found}' $$new; then \
		echo "kit: $(@F) still gives a diode a gate area"; rm $$new; exit 1; fi; \
	if [ $$(grep -c '^MACRO ' $$new) -ne $$(grep -c '^MACRO ' $(CELL_LEF)) ]; then echo "kit: $(@F) lost a cell"; rm $$new; exit 1; fi; \
	if cmp -s $$new $@; then rm $$new; else chmod a+r $$new; mv $$new $@; echo "kit: wrote $@"; fi

$(KIT)/%_TT_1p8V_25C.lib: FORCE
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX); \
	sed '/^ *max_transition *: *0\.04 *;/d' $(SRAM_VIEWS)/lib/$(@F) > $$new; \
	if grep -q 'max_transition *: *0\.04' $$new; then echo "kit: $(@F) still limits a pin to 0.04 ns"; rm $$new; exit 1; fi; \
	if cmp -s $$new $@; then rm $$new; else chmod a+r $$new; mv $$new $@; echo "kit: wrote $@"; fi

$(KIT)/%.lef: FORCE
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX); \
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $(SRAM_VIEWS)/lef/$(@F) > $$new; \
	if [ $$(grep -c ANTENNAGATEAREA $$new) -ne $$(grep -c 'DIRECTION INPUT' $$new) ]; then echo "kit: $(@F) has an input pin without a gate area"; rm $$new; exit 1; fi; \
	if cmp -s $$new $@; then rm $$new; else chmod a+r $$new; mv $$new $@; echo "kit: wrote $@"; fi

# synthesis
synth: $(OUT)/synth.v

$(OUT)/synth.stamp: $(KIT_LIBS) $(KIT_LEFS) $(KIT_CELL_LEF) FORCE
	@if [ -z "$(TOP)" ] || [ -z "$(RTL)" ]; then echo "synth: $(DESIGN) gives no top or no files"; exit 1; fi
	@if [ -n "$(UNLISTED)" ]; then echo "synth: warning: $(DESIGN) does not list $(UNLISTED)"; fi
	$(call stamp,$(RTL) $(CONSTRAINTS) tools/synth.tcl $(KIT_LIBS) $(KIT_LEFS) $(CELL_LIB),$(SYNTH) $(TOP) $(RTL) $(INCLUDES))

$(OUT)/synth.v: $(OUT)/synth.stamp
	@mkdir -p $(LOGS)
	rm -rf $(OUT)/synth_stages
	$(SYNTH) 2>&1 | tee $(LOGS)/synth.log

# physical stages
# Each stage reads the database of the one before and writes its own .odb and .def.
FLOW_SHARED = $(filter-out $(wildcard flow/[0-9]*_*.tcl) flow/picture.tcl flow/views.tcl,$(wildcard flow/*.tcl))

define stage
$(OUT)/$(1).stamp: $(2) FORCE
	$$(call stamp,$(2) $(FLOW_SHARED) flow/$(1).tcl $(CONSTRAINTS) $(KIT_LIBS) $(KIT_LEFS) $(KIT_CELL_LEF),$(PNR) flow/$(1).tcl)

$(OUT)/$(1).odb $(OUT)/$(1).def &: $(OUT)/$(1).stamp
	@mkdir -p $(LOGS)
	$(PNR) flow/$(1).tcl 2>&1 | tee $(LOGS)/$(1).log
	@test -s $(OUT)/$(1).odb -a -s $(OUT)/$(1).def || { echo "$(1): no database or DEF written"; exit 1; }
endef

$(eval $(call stage,1_floorplan,$(OUT)/synth.v))
$(eval $(call stage,2_scan_swap,$(OUT)/1_floorplan.odb))
$(eval $(call stage,3_global_place,$(OUT)/2_scan_swap.odb))
$(eval $(call stage,4_scan_stitch,$(OUT)/3_global_place.odb))
$(eval $(call stage,5_spares,$(OUT)/4_scan_stitch.odb))
$(eval $(call stage,6_detail_place,$(OUT)/5_spares.odb))

$(eval $(call stage,7_cts,$(OUT)/6_detail_place.odb))
$(eval $(call stage,8_global_route,$(OUT)/7_cts.odb))
$(eval $(call stage,9_detail_route,$(OUT)/8_global_route.odb))
$(eval $(call stage,10_eco,$(OUT)/9_detail_route.odb))

# The last stage, the ECO on the routed block, also writes the final database, DEF and netlist.
$(OUT)/final.odb $(OUT)/final.def $(OUT)/final.v: $(OUT)/10_eco.odb
	@test -s $@ || { echo "$@: not written by 10_eco"; exit 1; }

floorplan: $(OUT)/1_floorplan.odb
place: $(OUT)/6_detail_place.odb
cts: $(OUT)/7_cts.odb
route: $(OUT)/final.def $(OUT)/final.odb $(OUT)/final.v

# GDS
# Cells and SRAMs are streamed from the kit's own layouts into the routed DEF.
PYTHON_EXE ?= python3
TECH_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/gds/$(sram).gds)
LAYER_MAP := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map
MERGE = $(PYTHON_EXE) scripts/merge_gds.py --def $(OUT)/final.def --top $(TOP) --map $(LAYER_MAP) \
	$(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(KIT_LEFS)) $(addprefix --gds ,$(CELL_GDS) $(SRAM_GDS)) --out $(OUT)/final.gds

$(OUT)/gds.stamp: $(OUT)/final.def FORCE
	$(call stamp,$(OUT)/final.def scripts/merge_gds.py $(TECH_LEF) $(CELL_LEF) $(KIT_LEFS) $(CELL_GDS) $(SRAM_GDS) $(LAYER_MAP),$(MERGE))

$(OUT)/final.gds: $(OUT)/gds.stamp
	@mkdir -p $(LOGS)
	$(MERGE) 2>&1 | tee $(LOGS)/gds.log
	@test -s $@

gds: $(OUT)/final.gds

# hand-off views
# GDS, LEF abstract, netlist, spare-cell map, and per corner the SPEF and the Liberty timing view, each corner
# written in a session that loads it alone; per mode the SDC as the timer reads it.
VIEWS := $(OUT)/views
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES := func shift
VIEW_INPUTS = $(OUT)/final.odb flow/views.tcl $(FLOW_SHARED) $(CONSTRAINTS) $(KIT_LIBS) $(KIT_LEFS)
VIEW_FILES := $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_spares.csv $(VIEWS)/$(TOP)_chain_order.csv \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef $(VIEWS)/$(TOP)_$(corner).lib) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/$(TOP)_$(mode).sdc)

# view name, corner loaded, other inputs, files written
define view
$(VIEWS)/$(1).stamp: $(OUT)/final.odb $(3) FORCE
	$$(call stamp,$(VIEW_INPUTS) $(3),$(PNR) flow/views.tcl $(1) $(2))

$(4) &: $(VIEWS)/$(1).stamp
	@mkdir -p $(LOGS)
	DRS_VIEW=$(1) DRS_CORNER=$(2) $(PNR) flow/views.tcl 2>&1 | tee $(LOGS)/views_$(1).log
	@for file in $(4); do test -s $$$$file || { echo "views: $$$$file not written"; exit 1; }; done
endef

$(eval $(call view,abstract,tt_025C_1v80,,$(VIEWS)/$(TOP).lef))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view,$(corner),$(corner),,$(VIEWS)/$(TOP)_$(corner).spef $(VIEWS)/$(TOP)_$(corner).lib)))
$(foreach mode,$(VIEW_MODES),$(eval $(call view,$(mode),tt_025C_1v80,$(VIEWS)/$(TOP)_tt_025C_1v80.spef,$(VIEWS)/$(TOP)_$(mode).sdc)))

$(VIEWS)/$(TOP).gds: $(OUT)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(TOP).v: $(OUT)/final.v
	@mkdir -p $(@D)
	cp $< $@

# the spare-cell map of the routed block: cluster, instance, cell and place
$(VIEWS)/$(TOP)_spares.csv: $(OUT)/final.odb
	@mkdir -p $(@D)
	@test -s $(OUT)/reports/10_spares.csv || { echo "views: no spare map from 10_eco"; exit 1; }
	cp $(OUT)/reports/10_spares.csv $@

views: $(VIEW_FILES) revb-views p4-views f85-views

# CI stops after the chains are stitched on the first global placement.
ci-flow: $(OUT)/4_scan_stitch.def $(OUT)/4_scan_stitch.v

$(OUT)/4_scan_stitch.v: $(OUT)/4_scan_stitch.odb
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(OUT)/write_netlist.tcl
	$(PNR) $(OUT)/write_netlist.tcl 2>&1 | tee $(LOGS)/write_netlist.log
	@test -s $@

STAGE ?= 6_detail_place
picture: $(OUT)/$(STAGE).def
	QT_QPA_PLATFORM=offscreen DRS_STAGE=$(STAGE) openroad -exit flow/picture.tcl

# equivalence
equiv: equiv-synth equiv-flow

equiv-synth: $(OUT)/synth.v
	$(EQUIV) --netlist $(OUT)/synth.v --hints $(OUT)/synth_stages --work $(OUT)/equiv/synth \
		--lib $(CELL_LIB) $(addprefix --lib ,$(KIT_LIBS))

equiv-flow: $(OUT)/4_scan_stitch.v
	$(EQUIV) --scan --netlist $(OUT)/4_scan_stitch.v --hints $(OUT)/synth_stages --work $(OUT)/equiv/flow \
		--lib $(CELL_LIB) $(addprefix --lib ,$(KIT_LIBS))

# sign-off on the placed database
early: $(OUT)/4_scan_stitch.def
	signoff run signoff/drs.toml --early $< --out $(BUILD)/signoff/drs.early -j $(SIGNOFF_JOBS)

# The faulty DEF of tests/cases must fail every item it breaks.
check-floorplan: $(OUT)/4_scan_stitch.def
	@mkdir -p $(LOGS)
	python3 scripts/check_floorplan.py $<
	@if python3 scripts/check_floorplan.py tests/cases/floorplan_faults.def > $(LOGS)/floorplan_bad_input.log 2>&1; then \
		echo "FAIL floorplan check: passed tests/cases/floorplan_faults.def"; exit 1; fi
	@grep -q 'floorplan check: 6 failed' $(LOGS)/floorplan_bad_input.log || \
		{ echo "FAIL floorplan check: tests/cases/floorplan_faults.def did not fail its six items, see $(LOGS)/floorplan_bad_input.log"; exit 1; }
	@echo "floorplan check: fails on tests/cases/floorplan_faults.def, as it must"

# The testbench and the flow are independent, so a failure of one still lets the other report.
ci:
	@failed=""; passed=0; \
	if signoff run signoff/drs.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/drs.ci -j $(SIGNOFF_JOBS); \
		then passed=$$((passed + 1)); else failed="$$failed bench"; fi; \
	if $(MAKE) revb-src && signoff run signoff/drs_revb.toml --only lock,design,bench,coverage,mutants \
		--out $(BUILD)/signoff/drs_revb.ci -j $(SIGNOFF_JOBS); \
		then passed=$$((passed + 1)); else failed="$$failed revb-bench"; fi; \
	if $(MAKE) p4-src && signoff run signoff/drs_p4.toml -D build=$(BUILD) --only lock,design,bench,coverage,mutants \
		--out $(BUILD)/signoff/drs_p4.ci -j $(SIGNOFF_JOBS); \
		then passed=$$((passed + 1)); else failed="$$failed p4-bench"; fi; \
	if $(MAKE) f85-src && signoff run signoff/drs_f85.toml -D build=$(BUILD) --only lock,design,bench,coverage,mutants \
		--out $(BUILD)/signoff/drs_f85.ci -j $(SIGNOFF_JOBS); \
		then passed=$$((passed + 1)); else failed="$$failed f85-bench"; fi; \
	if $(MAKE) f85-place f85-check-floorplan; then passed=$$((passed + 1)); else failed="$$failed f85-place"; fi; \
	if $(MAKE) ci-flow; then \
		passed=$$((passed + 1)); \
		for step in equiv early check-floorplan; do \
			if $(MAKE) $$step; then passed=$$((passed + 1)); else failed="$$failed $$step"; fi; \
		done; \
	else \
		failed="$$failed ci-flow equiv early check-floorplan"; \
	fi; \
	count=$$(echo $$failed | wc -w); \
	echo "ci: $$passed passed, $$count failed"; \
	if [ -n "$$failed" ]; then echo "ci failed steps:$$failed"; exit 1; fi

# own checks of what the sign-off does not measure
check-spares: $(OUT)/final.def
	python3 scripts/check_spares.py $<

scan-shift: $(OUT)/4_scan_stitch.v
	tools/scan_shift.sh
	tools/scan_shift.sh --cut 3

reset-x:
	tools/reset_x.sh
	tools/reset_x.sh --bad

# The bad input is the RTL before d51da3e, which fails 15 of the 17 cases.
reset-race:
	tools/reset_race.sh

# Clock trees at every corner and mode; the tight limit of the bad input must fail.
check-clocks: $(VIEW_FILES)
	@mkdir -p $(LOGS)
	@status=0; \
	for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do \
		log=$(LOGS)/clocks_$${corner}_$$mode.log; \
		DRS_CORNER=$$corner DRS_MODE=$$mode $(PNR) scripts/check_clocks.tcl > $$log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL)' $$log || { echo "FAIL clocks $$corner $$mode: no result, see $$log"; status=1; }; \
	done; done; \
	log=$(LOGS)/clocks_bad_input.log; \
	if DRS_CORNER=tt_025C_1v80 DRS_MODE=func DRS_LIMIT_SDC=tests/cases/clock_slew_tight.sdc \
		$(PNR) scripts/check_clocks.tcl > $$log 2>&1; then \
		echo "FAIL clocks: passed the 50 ps limit of tests/cases/clock_slew_tight.sdc"; status=1; \
	else echo "clocks: fails on tests/cases/clock_slew_tight.sdc, as it must"; fi; \
	echo "clocks: $$([ $$status = 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

own-checks: check-floorplan check-spares check-clocks scan-shift reset-x reset-race

# whole sign-off of the base, then its own checks and chain order, then the same for revision B with
# its proofs and XOR, then for D4 and F85 with their proofs, and last the check that all four are
# release 1.4's
signoff: $(OUT)/synth.v $(OUT)/final.def $(OUT)/final.gds $(VIEW_FILES)
	@status=0; \
	signoff run signoff/drs.toml --out $(BUILD)/signoff/drs -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) chain-order || status=1; \
	$(MAKE) signoff-revb || status=1; \
	$(MAKE) signoff-p4 || status=1; \
	$(MAKE) signoff-f85 || status=1; \
	$(MAKE) release-hashes || status=1; \
	echo "signoff: $$([ $$status = 0 ] && echo "no run or check failed; each verdict is above" || echo "a run or check failed")"; \
	exit $$status

signoff-revb: revb-route revb-gds revb-views
	@status=0; \
	signoff run signoff/drs_revb.toml --out $(BUILD)/signoff/drs_revb -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	for step in revb-check revb-equiv revb-xor revb-own-checks; do $(MAKE) $$step || status=1; done; \
	exit $$status

# The release bars, on the four configurations. A release compares with runs/signoff.csv, so
# make signoff SIGNOFF_FLAGS=--record comes first, in a run of its own.
release: $(OUT)/synth.v $(OUT)/final.def $(OUT)/final.gds $(VIEW_FILES) revb-route revb-gds revb-views \
	p4-synth p4-route p4-gds p4-views f85-synth f85-route f85-gds f85-views
	@status=0; \
	signoff run signoff/drs.toml --release --out $(BUILD)/signoff/drs.release -j $(SIGNOFF_JOBS) || status=1; \
	signoff run signoff/drs_revb.toml --release --out $(BUILD)/signoff/drs_revb.release -j $(SIGNOFF_JOBS) || status=1; \
	signoff run signoff/drs_p4.toml -D build=$(BUILD) --release --out $(BUILD)/signoff/drs_p4.release -j $(SIGNOFF_JOBS) || status=1; \
	signoff run signoff/drs_f85.toml -D build=$(BUILD) --release --out $(BUILD)/signoff/drs_f85.release -j $(SIGNOFF_JOBS) || status=1; \
	exit $$status

# revision B and the reports have makefiles of their own
include $(sort $(wildcard mk/*.mk))

clean:
	rm -rf $(OUT) $(KIT) $(BUILD)/revb $(BUILD)/p4 $(BUILD)/f85 $(BUILD)/signoff/drs.ci $(BUILD)/signoff/drs_revb.ci \
		$(BUILD)/signoff/drs_p4.ci $(BUILD)/signoff/drs_f85.ci $(BUILD)/signoff/drs.early

FORCE:
