# Derivative D4: the base's stage scripts with D4's floorplan settings, from RTL to GDS

.PHONY: p4-floorplan p4-place p4-route p4-gds p4-views p4-picture

P4 := $(BUILD)/p4
P4_LOGS := $(P4)/logs
P4_ABS := $(abspath $(P4))
P4_TREE := $(P4)/tree

# The stages run in a tree that holds copies of the base's flow and constraints, with D4's settings
# read after the base's and D4's flow patch applied, so that no input of a base stage changes.
P4_TREE_INPUTS := $(wildcard flow/*.tcl) $(CONSTRAINTS) flow/p4/settings.tcl flow/p4/flow.patch

$(P4)/tree.stamp: FORCE
	$(call stamp,$(P4_TREE_INPUTS),tree flow constraints flow/p4/settings.tcl flow/p4/flow.patch)

$(P4_TREE)/ready: $(P4)/tree.stamp
	rm -rf $(P4_TREE) $(P4_TREE).new
	mkdir -p $(P4_TREE).new/flow
	cp $(wildcard flow/*.tcl) $(P4_TREE).new/flow/
	cp -R constraints $(P4_TREE).new/
	{ echo; cat flow/p4/settings.tcl; } >> $(P4_TREE).new/flow/settings.tcl
	patch -d $(P4_TREE).new -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
		-i $(CURDIR)/flow/p4/flow.patch
	touch $(P4_TREE).new/ready
	mv $(P4_TREE).new $(P4_TREE)

P4_ENV = DRS_OUT=$(P4_ABS) DRS_KIT=$(abspath $(KIT)) DRS_TOP=$(TOP)
P4_FLOW_SHARED = $(addprefix $(P4_TREE)/,$(FLOW_SHARED) $(CONSTRAINTS))

define p4_stage
$(P4)/$(1).stamp: $(2) $(P4_TREE)/ready FORCE
	$$(call stamp,$(2) $(P4_FLOW_SHARED) $(P4_TREE)/flow/$(1).tcl $(KIT_LIBS) $(KIT_LEFS) $(KIT_CELL_LEF),$(PNR) flow/$(1).tcl)

$(P4)/$(1).odb $(P4)/$(1).def &: $(P4)/$(1).stamp
	@mkdir -p $(P4_LOGS)
	cd $(P4_TREE) && $(P4_ENV) $(PNR) flow/$(1).tcl 2>&1 | tee $(P4_ABS)/logs/$(1).log
	@test -s $(P4)/$(1).odb -a -s $(P4)/$(1).def || { echo "$(1): no database or DEF written"; exit 1; }
endef

$(eval $(call p4_stage,1_floorplan,$(P4)/synth.v))
$(eval $(call p4_stage,2_scan_swap,$(P4)/1_floorplan.odb))
$(eval $(call p4_stage,3_global_place,$(P4)/2_scan_swap.odb))
$(eval $(call p4_stage,4_scan_stitch,$(P4)/3_global_place.odb))
$(eval $(call p4_stage,5_spares,$(P4)/4_scan_stitch.odb))
$(eval $(call p4_stage,6_detail_place,$(P4)/5_spares.odb))
$(eval $(call p4_stage,7_cts,$(P4)/6_detail_place.odb))
$(eval $(call p4_stage,8_global_route,$(P4)/7_cts.odb))
$(eval $(call p4_stage,9_detail_route,$(P4)/8_global_route.odb))
$(eval $(call p4_stage,10_eco,$(P4)/9_detail_route.odb))

$(P4)/final.odb $(P4)/final.def $(P4)/final.v: $(P4)/10_eco.odb
	@test -s $@ || { echo "$@: not written by 10_eco"; exit 1; }

p4-floorplan: $(P4)/1_floorplan.odb
p4-place: $(P4)/6_detail_place.odb
p4-route: $(P4)/final.def $(P4)/final.odb $(P4)/final.v

P4_STAGE ?= 6_detail_place
p4-picture: $(P4)/$(P4_STAGE).def
	cd $(P4_TREE) && QT_QPA_PLATFORM=offscreen $(P4_ENV) DRS_STAGE=$(P4_STAGE) openroad -exit flow/picture.tcl
