# Derivative F85: GDS, hand-off views, proof, own checks and sign-off

.PHONY: f85-equiv f85-own-checks f85-check-floorplan f85-check-spares f85-check-clocks f85-scan-shift f85-reset-x f85-reset-race signoff-f85

# GDS, by the base's merge with F85's DEF
F85_MERGE = $(PYTHON_EXE) scripts/merge_gds.py --def $(F85)/final.def --top $(TOP) --map $(LAYER_MAP) \
	$(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(KIT_LEFS)) $(addprefix --gds ,$(CELL_GDS) $(SRAM_GDS)) --out $(F85)/final.gds

$(F85)/gds.stamp: $(F85)/final.def FORCE
	$(call stamp,$(F85)/final.def scripts/merge_gds.py $(TECH_LEF) $(CELL_LEF) $(KIT_LEFS) $(CELL_GDS) $(SRAM_GDS) $(LAYER_MAP),$(F85_MERGE))

$(F85)/final.gds: $(F85)/gds.stamp
	@mkdir -p $(F85_LOGS)
	$(F85_MERGE) 2>&1 | tee $(F85_LOGS)/gds.log
	@test -s $@

f85-gds: $(F85)/final.gds

# hand-off views, each corner in a session of its own, as for the base
F85_VIEWS := $(F85)/views
F85_VIEW_INPUTS = $(F85)/final.odb $(F85_TREE)/flow/views.tcl $(F85_FLOW_SHARED) $(KIT_LIBS) $(KIT_LEFS)
F85_VIEW_FILES := $(F85_VIEWS)/$(TOP).gds $(F85_VIEWS)/$(TOP).lef $(F85_VIEWS)/$(TOP).v $(F85_VIEWS)/$(TOP)_spares.csv \
	$(F85_VIEWS)/$(TOP)_chain_order.csv \
	$(foreach corner,$(VIEW_CORNERS),$(F85_VIEWS)/$(TOP)_$(corner).spef $(F85_VIEWS)/$(TOP)_$(corner).lib) \
	$(foreach mode,$(VIEW_MODES),$(F85_VIEWS)/$(TOP)_$(mode).sdc)

# view name, corner loaded, other inputs, files written
define f85_view
$(F85_VIEWS)/$(1).stamp: $(F85)/final.odb $(3) FORCE
	$$(call stamp,$(F85_VIEW_INPUTS) $(3),$(PNR) flow/views.tcl $(1) $(2))

$(4) &: $(F85_VIEWS)/$(1).stamp
	@mkdir -p $(F85_LOGS)
	cd $(F85_TREE) && $(F85_ENV) DRS_VIEW=$(1) DRS_CORNER=$(2) $(PNR) flow/views.tcl 2>&1 | tee $(F85_ABS)/logs/views_$(1).log
	@for file in $(4); do test -s $$$$file || { echo "views: $$$$file not written"; exit 1; }; done
endef

$(eval $(call f85_view,abstract,tt_025C_1v80,,$(F85_VIEWS)/$(TOP).lef))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call f85_view,$(corner),$(corner),,$(F85_VIEWS)/$(TOP)_$(corner).spef $(F85_VIEWS)/$(TOP)_$(corner).lib)))
$(foreach mode,$(VIEW_MODES),$(eval $(call f85_view,$(mode),tt_025C_1v80,$(F85_VIEWS)/$(TOP)_tt_025C_1v80.spef,$(F85_VIEWS)/$(TOP)_$(mode).sdc)))

$(F85_VIEWS)/$(TOP).gds: $(F85)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(F85_VIEWS)/$(TOP).v: $(F85)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(F85_VIEWS)/$(TOP)_spares.csv: $(F85)/final.odb
	@mkdir -p $(@D)
	@test -s $(F85)/reports/10_spares.csv || { echo "views: no spare map from 10_eco"; exit 1; }
	cp $(F85)/reports/10_spares.csv $@

f85-views: $(F85_VIEW_FILES)

# equivalence of the synthesized and the routed netlist with F85's RTL
F85_EQUIV_LIBS = $(CELL_LIB) $(KIT_LIBS)

$(F85)/equiv/synth.stamp: $(F85)/design.json $(F85)/synth.v FORCE
	$(call stamp,$(F85)/design.json $$($(REVB_FILES) $(F85)/design.json) $(F85)/synth.v $(EQUIV_SCRIPT) $(F85_EQUIV_LIBS),$(EQUIV) --design $(F85)/design.json --netlist $(F85)/synth.v)

$(F85)/equiv/synth.txt: $(F85)/equiv/synth.stamp
	@mkdir -p $(F85_LOGS)
	@rm -f $@
	$(EQUIV) --design $(F85)/design.json --netlist $(F85)/synth.v --hints $(F85)/synth_stages --work $(F85)/equiv/synth \
		$(addprefix --lib ,$(F85_EQUIV_LIBS)) 2>&1 | tee $(F85_LOGS)/equiv_synth.log
	tail -n 1 $(F85_LOGS)/equiv_synth.log > $@

$(F85)/equiv/final.stamp: $(F85)/design.json $(F85)/final.v FORCE
	$(call stamp,$(F85)/design.json $$($(REVB_FILES) $(F85)/design.json) $(F85)/final.v $(EQUIV_SCRIPT) $(F85_EQUIV_LIBS),$(EQUIV) --scan --design $(F85)/design.json --netlist $(F85)/final.v)

$(F85)/equiv/final.txt: $(F85)/equiv/final.stamp $(F85)/equiv/synth.txt
	@mkdir -p $(F85_LOGS)
	@rm -f $@
	$(EQUIV) --scan --design $(F85)/design.json --netlist $(F85)/final.v --hints $(F85)/synth_stages --work $(F85)/equiv/final \
		$(addprefix --lib ,$(F85_EQUIV_LIBS)) 2>&1 | tee $(F85_LOGS)/equiv_final.log
	tail -n 1 $(F85_LOGS)/equiv_final.log > $@

f85-equiv: $(F85)/equiv/synth.txt $(F85)/equiv/final.txt
	@cat $^

# own checks: the base's six on F85
F85_SETTINGS = $(F85_TREE)/flow/settings.tcl
F85_BAD := $(F85)/own_bad_input

$(F85)/4_scan_stitch.v: $(F85)/4_scan_stitch.odb
	@mkdir -p $(F85_LOGS)
	printf 'read_db %s\nwrite_verilog %s\n' $(F85_ABS)/4_scan_stitch.odb $(F85_ABS)/4_scan_stitch.v > $(F85)/write_netlist.tcl
	$(PNR) $(F85)/write_netlist.tcl 2>&1 | tee $(F85_LOGS)/write_netlist.log
	@test -s $@

F85_FLOORPLAN = python3 scripts/check_floorplan.py --settings $(F85_SETTINGS) --limits signoff/drs_f85.limits.toml

# A wrong outline: F85's own placed DEF without its rows above 1,080 um, so that the core is
# about a tenth lower than the fixed die's. It must fail the utilization.
$(F85_BAD)/narrow_core.def: $(F85)/4_scan_stitch.def
	@mkdir -p $(@D)
	awk '!($$1 == "ROW" && $$5 > 1080000)' $< > $@
	@cmp -s $< $@ && { echo "f85 floorplan: the narrow-core input equals the DEF"; rm $@; exit 1; } || true

f85-check-floorplan: $(F85)/4_scan_stitch.def $(F85_BAD)/narrow_core.def
	@mkdir -p $(F85_LOGS)
	$(F85_FLOORPLAN) $<
	@if $(F85_FLOORPLAN) tests/cases/floorplan_faults.def > $(F85_LOGS)/floorplan_bad_input.log 2>&1; then \
		echo "FAIL f85 floorplan check: passed tests/cases/floorplan_faults.def"; exit 1; fi
	@grep -q 'floorplan check: [1-9][0-9]* failed' $(F85_LOGS)/floorplan_bad_input.log || \
		{ echo "FAIL f85 floorplan check: tests/cases/floorplan_faults.def gave no failed items, see $(F85_LOGS)/floorplan_bad_input.log"; exit 1; }
	@echo "f85 floorplan check: fails on tests/cases/floorplan_faults.def, as it must"
	@if $(F85_FLOORPLAN) $(F85_BAD)/narrow_core.def > $(F85_LOGS)/floorplan_narrow_core.log 2>&1; then \
		echo "FAIL f85 floorplan check: passed $(F85_BAD)/narrow_core.def"; exit 1; fi
	@grep -q '^FAIL utilization' $(F85_LOGS)/floorplan_narrow_core.log || \
		{ echo "FAIL f85 floorplan check: the narrow core did not fail the utilization, see $(F85_LOGS)/floorplan_narrow_core.log"; exit 1; }
	@echo "f85 floorplan check: fails the utilization on $(F85_BAD)/narrow_core.def, as it must"

# The bad input marks every spare of the even-numbered clusters as used, which must fail both
# the share and the reach.
$(F85_BAD)/spares_half_used.csv: $(F85)/final.odb
	@mkdir -p $(@D)
	awk -F, 'NR == 1 {print $$0 ",used"; next} {print $$0 "," ($$1 % 2 == 0 ? "marked for the test" : "")}' \
		$(F85)/reports/10_spares.csv > $@

f85-check-spares: $(F85)/final.def $(F85_BAD)/spares_half_used.csv
	@mkdir -p $(F85_LOGS)
	python3 scripts/check_spares.py $< --settings $(F85_SETTINGS)
	@log=$(F85_LOGS)/spares_bad_input.log; \
	if python3 scripts/check_spares.py $< --settings $(F85_SETTINGS) --spare-map $(F85_BAD)/spares_half_used.csv > $$log 2>&1; then \
		echo "FAIL f85 spares: passed $(F85_BAD)/spares_half_used.csv"; exit 1; fi; \
	grep -q '^FAIL share' $$log && grep -q '^FAIL reach' $$log || \
		{ echo "FAIL f85 spares: the half-used map did not fail the share and the reach, see $$log"; exit 1; }
	@echo "f85 spares: fail on $(F85_BAD)/spares_half_used.csv, as they must"

F85_CLOCK_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(F85_VIEWS)/$(TOP)_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(F85_VIEWS)/$(TOP)_$(mode).sdc)

f85-check-clocks: $(F85)/final.odb $(F85_CLOCK_VIEWS)
	@mkdir -p $(F85_LOGS)
	@status=0; \
	for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do \
		log=$(F85_ABS)/logs/clocks_$${corner}_$$mode.log; \
		(cd $(F85_TREE) && $(F85_ENV) DRS_CORNER=$$corner DRS_MODE=$$mode $(PNR) $(CURDIR)/scripts/check_clocks.tcl) > $$log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL)' $$log || { echo "FAIL f85 clocks $$corner $$mode: no result, see $$log"; status=1; }; \
	done; done; \
	log=$(F85_ABS)/logs/clocks_bad_input.log; \
	if (cd $(F85_TREE) && $(F85_ENV) DRS_CORNER=tt_025C_1v80 DRS_MODE=func DRS_LIMIT_SDC=$(CURDIR)/tests/cases/clock_slew_tight.sdc \
		$(PNR) $(CURDIR)/scripts/check_clocks.tcl) > $$log 2>&1; then \
		echo "FAIL f85 clocks: passed the 50 ps limit of tests/cases/clock_slew_tight.sdc"; status=1; \
	else echo "f85 clocks: fails on tests/cases/clock_slew_tight.sdc, as it must"; fi; \
	echo "f85 clocks: $$([ $$status = 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

F85_SCAN = --netlist $(F85)/4_scan_stitch.v --report $(F85)/reports/4_scan_chains.rpt --order $(F85)/reports/4_scan_order.txt

f85-scan-shift: $(F85)/4_scan_stitch.v
	SCAN_WORK=$(F85)/scan_shift SIM_THREADS=$(SIM_THREADS) tools/scan_shift.sh $(F85_SCAN)
	SCAN_WORK=$(F85)/scan_shift SIM_THREADS=$(SIM_THREADS) tools/scan_shift.sh --cut 3 $(F85_SCAN)

f85-reset-x: $(F85)/design.json
	RESET_X_WORK=$(F85)/reset_x SIM_THREADS=$(SIM_THREADS) tools/reset_x.sh --design $<
	RESET_X_WORK=$(F85)/reset_x SIM_THREADS=$(SIM_THREADS) tools/reset_x.sh --design $< --bad

f85-reset-race: $(F85)/design.json
	RESET_RACE_WORK=$(F85)/reset_race SIM_THREADS=$(SIM_THREADS) tools/reset_race.sh --design $<

F85_OWN_CHECKS := f85-check-floorplan f85-check-spares f85-check-clocks f85-scan-shift f85-reset-x f85-reset-race

f85-own-checks:
	@failed=""; passed=0; \
	for check in $(F85_OWN_CHECKS); do \
		if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); else failed="$$failed $$check"; fi; \
	done; \
	echo "f85 own checks: $$passed passed, $$(echo $$failed | wc -w) failed"; \
	if [ -n "$$failed" ]; then echo "f85 own checks failed:$$failed"; exit 1; fi

# whole sign-off of F85, with its proof and own checks
signoff-f85: $(F85)/synth.v $(F85)/final.def $(F85)/final.gds $(F85_VIEW_FILES)
	@status=0; \
	signoff run signoff/drs_f85.toml -D build=$(BUILD) --out $(BUILD)/signoff/drs_f85 -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	for step in f85-equiv f85-own-checks; do $(MAKE) $$step || status=1; done; \
	exit $$status
