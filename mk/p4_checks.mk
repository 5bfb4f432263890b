# Derivative D4: GDS, hand-off views, proof, own checks and sign-off

.PHONY: p4-equiv p4-own-checks p4-check-floorplan p4-check-spares p4-check-clocks p4-scan-shift p4-reset-x p4-reset-race signoff-p4

# GDS, by the base's merge with D4's DEF
P4_MERGE = $(PYTHON_EXE) scripts/merge_gds.py --def $(P4)/final.def --top $(TOP) --map $(LAYER_MAP) \
	$(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(KIT_LEFS)) $(addprefix --gds ,$(CELL_GDS) $(SRAM_GDS)) --out $(P4)/final.gds

$(P4)/gds.stamp: $(P4)/final.def FORCE
	$(call stamp,$(P4)/final.def scripts/merge_gds.py $(TECH_LEF) $(CELL_LEF) $(KIT_LEFS) $(CELL_GDS) $(SRAM_GDS) $(LAYER_MAP),$(P4_MERGE))

$(P4)/final.gds: $(P4)/gds.stamp
	@mkdir -p $(P4_LOGS)
	$(P4_MERGE) 2>&1 | tee $(P4_LOGS)/gds.log
	@test -s $@

p4-gds: $(P4)/final.gds

# hand-off views, each corner in a session of its own, as for the base
P4_VIEWS := $(P4)/views
P4_VIEW_INPUTS = $(P4)/final.odb $(P4_TREE)/flow/views.tcl $(P4_FLOW_SHARED) $(KIT_LIBS) $(KIT_LEFS)
P4_VIEW_FILES := $(P4_VIEWS)/$(TOP).gds $(P4_VIEWS)/$(TOP).lef $(P4_VIEWS)/$(TOP).v $(P4_VIEWS)/$(TOP)_spares.csv \
	$(P4_VIEWS)/$(TOP)_chain_order.csv \
	$(foreach corner,$(VIEW_CORNERS),$(P4_VIEWS)/$(TOP)_$(corner).spef $(P4_VIEWS)/$(TOP)_$(corner).lib) \
	$(foreach mode,$(VIEW_MODES),$(P4_VIEWS)/$(TOP)_$(mode).sdc)

# view name, corner loaded, other inputs, files written
define p4_view
$(P4_VIEWS)/$(1).stamp: $(P4)/final.odb $(3) FORCE
	$$(call stamp,$(P4_VIEW_INPUTS) $(3),$(PNR) flow/views.tcl $(1) $(2))

$(4) &: $(P4_VIEWS)/$(1).stamp
	@mkdir -p $(P4_LOGS)
	cd $(P4_TREE) && $(P4_ENV) DRS_VIEW=$(1) DRS_CORNER=$(2) $(PNR) flow/views.tcl 2>&1 | tee $(P4_ABS)/logs/views_$(1).log
	@for file in $(4); do test -s $$$$file || { echo "views: $$$$file not written"; exit 1; }; done
endef

$(eval $(call p4_view,abstract,tt_025C_1v80,,$(P4_VIEWS)/$(TOP).lef))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call p4_view,$(corner),$(corner),,$(P4_VIEWS)/$(TOP)_$(corner).spef $(P4_VIEWS)/$(TOP)_$(corner).lib)))
$(foreach mode,$(VIEW_MODES),$(eval $(call p4_view,$(mode),tt_025C_1v80,$(P4_VIEWS)/$(TOP)_tt_025C_1v80.spef,$(P4_VIEWS)/$(TOP)_$(mode).sdc)))

$(P4_VIEWS)/$(TOP).gds: $(P4)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(P4_VIEWS)/$(TOP).v: $(P4)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(P4_VIEWS)/$(TOP)_spares.csv: $(P4)/final.odb
	@mkdir -p $(@D)
	@test -s $(P4)/reports/10_spares.csv || { echo "views: no spare map from 10_eco"; exit 1; }
	cp $(P4)/reports/10_spares.csv $@

p4-views: $(P4_VIEW_FILES)

# equivalence of the synthesized and the routed netlist with D4's RTL
P4_EQUIV_LIBS = $(CELL_LIB) $(KIT_LIBS)

$(P4)/equiv/synth.stamp: $(P4)/design.json $(P4)/synth.v FORCE
	$(call stamp,$(P4)/design.json $$($(REVB_FILES) $(P4)/design.json) $(P4)/synth.v $(EQUIV_SCRIPT) $(P4_EQUIV_LIBS),$(EQUIV) --design $(P4)/design.json --netlist $(P4)/synth.v)

$(P4)/equiv/synth.txt: $(P4)/equiv/synth.stamp
	@mkdir -p $(P4_LOGS)
	@rm -f $@
	$(EQUIV) --design $(P4)/design.json --netlist $(P4)/synth.v --hints $(P4)/synth_stages --work $(P4)/equiv/synth \
		$(addprefix --lib ,$(P4_EQUIV_LIBS)) 2>&1 | tee $(P4_LOGS)/equiv_synth.log
	tail -n 1 $(P4_LOGS)/equiv_synth.log > $@

$(P4)/equiv/final.stamp: $(P4)/design.json $(P4)/final.v FORCE
	$(call stamp,$(P4)/design.json $$($(REVB_FILES) $(P4)/design.json) $(P4)/final.v $(EQUIV_SCRIPT) $(P4_EQUIV_LIBS),$(EQUIV) --scan --design $(P4)/design.json --netlist $(P4)/final.v)

$(P4)/equiv/final.txt: $(P4)/equiv/final.stamp $(P4)/equiv/synth.txt
	@mkdir -p $(P4_LOGS)
	@rm -f $@
	$(EQUIV) --scan --design $(P4)/design.json --netlist $(P4)/final.v --hints $(P4)/synth_stages --work $(P4)/equiv/final \
		$(addprefix --lib ,$(P4_EQUIV_LIBS)) 2>&1 | tee $(P4_LOGS)/equiv_final.log
	tail -n 1 $(P4_LOGS)/equiv_final.log > $@

p4-equiv: $(P4)/equiv/synth.txt $(P4)/equiv/final.txt
	@cat $^

# own checks: the base's six on D4
P4_SETTINGS = $(P4_TREE)/flow/settings.tcl
P4_BAD := $(P4)/own_bad_input

$(P4)/4_scan_stitch.v: $(P4)/4_scan_stitch.odb
	@mkdir -p $(P4_LOGS)
	printf 'read_db %s\nwrite_verilog %s\n' $(P4_ABS)/4_scan_stitch.odb $(P4_ABS)/4_scan_stitch.v > $(P4)/write_netlist.tcl
	$(PNR) $(P4)/write_netlist.tcl 2>&1 | tee $(P4_LOGS)/write_netlist.log
	@test -s $@

p4-check-floorplan: $(P4)/4_scan_stitch.def
	@mkdir -p $(P4_LOGS)
	python3 scripts/check_floorplan.py $< --settings $(P4_SETTINGS)
	@if python3 scripts/check_floorplan.py tests/cases/floorplan_faults.def --settings $(P4_SETTINGS) \
		> $(P4_LOGS)/floorplan_bad_input.log 2>&1; then \
		echo "FAIL p4 floorplan check: passed tests/cases/floorplan_faults.def"; exit 1; fi
	@grep -q 'floorplan check: [1-9][0-9]* failed' $(P4_LOGS)/floorplan_bad_input.log || \
		{ echo "FAIL p4 floorplan check: tests/cases/floorplan_faults.def gave no failed items, see $(P4_LOGS)/floorplan_bad_input.log"; exit 1; }
	@echo "p4 floorplan check: fails on tests/cases/floorplan_faults.def, as it must"

# The bad input marks every spare of the even-numbered clusters as used, which must fail both
# the share and the reach.
$(P4_BAD)/spares_half_used.csv: $(P4)/final.odb
	@mkdir -p $(@D)
	awk -F, 'NR == 1 {print $$0 ",used"; next} {print $$0 "," ($$1 % 2 == 0 ? "marked for the test" : "")}' \
		$(P4)/reports/10_spares.csv > $@

p4-check-spares: $(P4)/final.def $(P4_BAD)/spares_half_used.csv
	@mkdir -p $(P4_LOGS)
	python3 scripts/check_spares.py $< --settings $(P4_SETTINGS)
	@log=$(P4_LOGS)/spares_bad_input.log; \
	if python3 scripts/check_spares.py $< --settings $(P4_SETTINGS) --spare-map $(P4_BAD)/spares_half_used.csv > $$log 2>&1; then \
		echo "FAIL p4 spares: passed $(P4_BAD)/spares_half_used.csv"; exit 1; fi; \
	grep -q '^FAIL share' $$log && grep -q '^FAIL reach' $$log || \
		{ echo "FAIL p4 spares: the half-used map did not fail the share and the reach, see $$log"; exit 1; }
	@echo "p4 spares: fail on $(P4_BAD)/spares_half_used.csv, as they must"

P4_CLOCK_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(P4_VIEWS)/$(TOP)_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(P4_VIEWS)/$(TOP)_$(mode).sdc)

p4-check-clocks: $(P4)/final.odb $(P4_CLOCK_VIEWS)
	@mkdir -p $(P4_LOGS)
	@status=0; \
	for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do \
		log=$(P4_ABS)/logs/clocks_$${corner}_$$mode.log; \
		(cd $(P4_TREE) && $(P4_ENV) DRS_CORNER=$$corner DRS_MODE=$$mode $(PNR) $(CURDIR)/scripts/check_clocks.tcl) > $$log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL)' $$log || { echo "FAIL p4 clocks $$corner $$mode: no result, see $$log"; status=1; }; \
	done; done; \
	log=$(P4_ABS)/logs/clocks_bad_input.log; \
	if (cd $(P4_TREE) && $(P4_ENV) DRS_CORNER=tt_025C_1v80 DRS_MODE=func DRS_LIMIT_SDC=$(CURDIR)/tests/cases/clock_slew_tight.sdc \
		$(PNR) $(CURDIR)/scripts/check_clocks.tcl) > $$log 2>&1; then \
		echo "FAIL p4 clocks: passed the 50 ps limit of tests/cases/clock_slew_tight.sdc"; status=1; \
	else echo "p4 clocks: fails on tests/cases/clock_slew_tight.sdc, as it must"; fi; \
	echo "p4 clocks: $$([ $$status = 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

P4_SCAN = --netlist $(P4)/4_scan_stitch.v --report $(P4)/reports/4_scan_chains.rpt --order $(P4)/reports/4_scan_order.txt

p4-scan-shift: $(P4)/4_scan_stitch.v
	SCAN_WORK=$(P4)/scan_shift SIM_THREADS=$(SIM_THREADS) tools/scan_shift.sh $(P4_SCAN)
	SCAN_WORK=$(P4)/scan_shift SIM_THREADS=$(SIM_THREADS) tools/scan_shift.sh --cut 3 $(P4_SCAN)

p4-reset-x: $(P4)/design.json
	RESET_X_WORK=$(P4)/reset_x SIM_THREADS=$(SIM_THREADS) tools/reset_x.sh --design $<
	RESET_X_WORK=$(P4)/reset_x SIM_THREADS=$(SIM_THREADS) tools/reset_x.sh --design $< --bad

p4-reset-race: $(P4)/design.json
	RESET_RACE_WORK=$(P4)/reset_race SIM_THREADS=$(SIM_THREADS) tools/reset_race.sh --design $<

P4_OWN_CHECKS := p4-check-floorplan p4-check-spares p4-check-clocks p4-scan-shift p4-reset-x p4-reset-race

p4-own-checks:
	@failed=""; passed=0; \
	for check in $(P4_OWN_CHECKS); do \
		if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); else failed="$$failed $$check"; fi; \
	done; \
	echo "p4 own checks: $$passed passed, $$(echo $$failed | wc -w) failed"; \
	if [ -n "$$failed" ]; then echo "p4 own checks failed:$$failed"; exit 1; fi

# whole sign-off of D4, with its proof and own checks
signoff-p4: $(P4)/synth.v $(P4)/final.def $(P4)/final.gds $(P4_VIEW_FILES)
	@status=0; \
	signoff run signoff/drs_p4.toml -D build=$(BUILD) --out $(BUILD)/signoff/drs_p4 -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	for step in p4-equiv p4-own-checks; do $(MAKE) $$step || status=1; done; \
	exit $$status
