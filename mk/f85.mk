# Speed grade F85: the base's stage scripts with F85's constraints and settings, from RTL to GDS

.PHONY: f85-floorplan f85-place f85-cts f85-groute f85-route f85-gds f85-views f85-picture

F85 ?= $(BUILD)/f85
F85_LOGS := $(F85)/logs
F85_ABS := $(abspath $(F85))

# F85's patches stand in f85/, outside revision B's eco/ patterns, and go after revision B's in
# the order of their numbers (rtl_NN_*.patch).
F85_RTL_PATCHES = $(sort $(wildcard f85/rtl_*.patch))
F85_SRC_PATCHES = $(REVB_SRC_PATCHES) $(F85_RTL_PATCHES)
F85_DESIGN_PATCHES = $(REVB_SRC_DESIGN_PATCH) f85/design.patch

# F85's constraints, in its own tree, which no base, revision B or D4 stage reads
F85_FUNC_SDC := flow/f85/drs_func.sdc
F85_SHIFT_SDC := flow/f85/drs_shift.sdc
F85_FLOW_SDC := flow/f85/drs_flow.sdc
F85_CONSTRAINTS := $(sort $(wildcard flow/f85/*.sdc) flow/f85/drs_common.tcl)

F85_TREE := $(F85)/tree

# The stages run in a tree that holds copies of the base's flow, with F85's constraints beside
# them, F85's settings read after the base's and F85's flow patch applied, so that no input of a
# base, revision B or D4 stage changes.
F85_TREE_INPUTS := $(wildcard flow/*.tcl) $(F85_CONSTRAINTS) flow/f85/settings.tcl flow/f85/flow.patch

$(F85)/tree.stamp: FORCE
	$(call stamp,$(F85_TREE_INPUTS),tree flow flow/f85 $(F85_CONSTRAINTS) flow/f85/settings.tcl flow/f85/flow.patch)

$(F85_TREE)/ready: $(F85)/tree.stamp
	rm -rf $(F85_TREE) $(F85_TREE).new
	mkdir -p $(F85_TREE).new/flow/f85
	cp $(wildcard flow/*.tcl) $(F85_TREE).new/flow/
	cp $(F85_CONSTRAINTS) $(F85_TREE).new/flow/f85/
	{ echo; cat flow/f85/settings.tcl; } >> $(F85_TREE).new/flow/settings.tcl
	patch -d $(F85_TREE).new -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
		-i $(CURDIR)/flow/f85/flow.patch
	touch $(F85_TREE).new/ready
	mv $(F85_TREE).new $(F85_TREE)

F85_ENV = DRS_OUT=$(F85_ABS) DRS_KIT=$(abspath $(KIT)) DRS_TOP=$(TOP) \
	DRS_SDC=$(F85_FLOW_SDC) DRS_FUNC_SDC=$(F85_FUNC_SDC) DRS_SHIFT_SDC=$(F85_SHIFT_SDC)
F85_FLOW_SHARED = $(addprefix $(F85_TREE)/,$(FLOW_SHARED) $(F85_CONSTRAINTS))

define f85_stage
$(F85)/$(1).stamp: $(2) $(F85_TREE)/ready FORCE
	$$(call stamp,$(2) $(F85_FLOW_SHARED) $(F85_TREE)/flow/$(1).tcl $(KIT_LIBS) $(KIT_LEFS) $(KIT_CELL_LEF),$(PNR) flow/$(1).tcl)

$(F85)/$(1).odb $(F85)/$(1).def &: $(F85)/$(1).stamp
	@mkdir -p $(F85_LOGS)
	cd $(F85_TREE) && $(F85_ENV) $(PNR) flow/$(1).tcl 2>&1 | tee $(F85_ABS)/logs/$(1).log
	@test -s $(F85)/$(1).odb -a -s $(F85)/$(1).def || { echo "$(1): no database or DEF written"; exit 1; }
endef

$(eval $(call f85_stage,1_floorplan,$(F85)/synth.v))
$(eval $(call f85_stage,2_scan_swap,$(F85)/1_floorplan.odb))
$(eval $(call f85_stage,3_global_place,$(F85)/2_scan_swap.odb))
$(eval $(call f85_stage,4_scan_stitch,$(F85)/3_global_place.odb))
$(eval $(call f85_stage,5_spares,$(F85)/4_scan_stitch.odb))
$(eval $(call f85_stage,6_detail_place,$(F85)/5_spares.odb))
$(eval $(call f85_stage,7_cts,$(F85)/6_detail_place.odb))
$(eval $(call f85_stage,8_global_route,$(F85)/7_cts.odb))
$(eval $(call f85_stage,9_detail_route,$(F85)/8_global_route.odb))
$(eval $(call f85_stage,10_eco,$(F85)/9_detail_route.odb))

$(F85)/final.odb $(F85)/final.def $(F85)/final.v: $(F85)/10_eco.odb
	@test -s $@ || { echo "$@: not written by 10_eco"; exit 1; }

f85-floorplan: $(F85)/1_floorplan.odb
f85-place: $(F85)/6_detail_place.odb
f85-cts: $(F85)/7_cts.odb
f85-groute: $(F85)/8_global_route.odb
f85-route: $(F85)/final.def $(F85)/final.odb $(F85)/final.v

F85_STAGE ?= 6_detail_place
f85-picture: $(F85)/$(F85_STAGE).def
	cd $(F85_TREE) && QT_QPA_PLATFORM=offscreen $(F85_ENV) DRS_STAGE=$(F85_STAGE) openroad -exit flow/picture.tcl

# Worst path of each class on a placed stage at ss in mode func, on the flow's wire estimates
# with ideal clocks, into $(F85)/reports/paths_STAGE_func_ss_100C_1v60.txt
F85_PATH_STAGE ?= 6_detail_place
.PHONY: f85-paths-placed
f85-paths-placed: $(F85)/$(F85_PATH_STAGE).odb
	@mkdir -p $(F85_LOGS)
	cd $(F85_TREE) && $(F85_ENV) DRS_CONFIG=f85 DRS_MODE=func DRS_CORNER=ss_100C_1v60 DRS_PLACED=$(F85_PATH_STAGE) \
		DRS_SIGNOFF=$(BUILD)/signoff/drs_f85 DRS_SRAMS="$(SRAMS)" DRS_TIMER_HOOK=$(CURDIR)/$(PATH_TIMER_HOOK) \
		timeout $(PATH_TIMEOUT) $(PNR) $(CURDIR)/scripts/report_paths.tcl 2>&1 | tee $(F85_ABS)/logs/paths_$(F85_PATH_STAGE).log
