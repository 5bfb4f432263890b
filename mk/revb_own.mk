# Revision B's own checks: the base's six on the respin

.PHONY: revb-own-checks revb-check-floorplan revb-check-spares revb-check-clocks revb-scan-shift revb-reset-x revb-reset-race

REVB_OWN := $(BUILD)/revb
REVB_OWN_LOGS := $(REVB_OWN)/logs
REVB_OWN_BAD := $(REVB_OWN)/own_bad_input

# floorplan
# The check reads revision B's routed DEF, which keeps the base's placement and carries the respin's
# own wiring of the chains. Its filler cells are left out of the copy, because the utilization
# would count them and the rows are full once they are in.
$(REVB_OWN)/final_unfilled.def: $(REVB_OWN)/final.def
	grep -vE '^ +- [^ ]+ sky130_fd_sc_hd__fill_[0-9]+ ' $< > $@.new
	mv $@.new $@

$(REVB_OWN)/backlog_unfilled.def: $(REVB_OWN)/backlog.def
	grep -vE '^ +- [^ ]+ sky130_fd_sc_hd__fill_[0-9]+ ' $< > $@.new
	mv $@.new $@

# The chain walk passes the used spare flops and the stitch's delay gates and exempts only the
# unused spare flops, so the backlog step's result, whose three flops are on no chain, fails it.
revb-check-floorplan: $(REVB_OWN)/final_unfilled.def $(REVB_OWN)/backlog_unfilled.def
	@mkdir -p $(REVB_OWN_LOGS)
	python3 scripts/check_floorplan.py $< --spare-map $(REVB_OWN)/final_spares.csv
	@log=$(REVB_OWN_LOGS)/floorplan_backlog_step.log; \
	if python3 scripts/check_floorplan.py $(REVB_OWN)/backlog_unfilled.def --spare-map $(REVB_OWN)/backlog_spares.csv > $$log 2>&1; then \
		echo "FAIL revb floorplan check: the backlog step's result passed the chain walk"; exit 1; fi; \
	grep -q '^FAIL scan chains' $$log || { echo "FAIL revb floorplan check: the backlog step's result did not fail the chain walk, see $$log"; exit 1; }; \
	grep '^FAIL scan chains' $$log
	@echo "revb floorplan check: the backlog step's result fails the chain walk, as it must"
	@if python3 scripts/check_floorplan.py tests/cases/floorplan_faults.def > $(REVB_OWN_LOGS)/floorplan_bad_input.log 2>&1; then \
		echo "FAIL revb floorplan check: passed tests/cases/floorplan_faults.def"; exit 1; fi
	@grep -q 'floorplan check: 6 failed' $(REVB_OWN_LOGS)/floorplan_bad_input.log || \
		{ echo "FAIL revb floorplan check: tests/cases/floorplan_faults.def did not fail its six items, see $(REVB_OWN_LOGS)/floorplan_bad_input.log"; exit 1; }
	@echo "revb floorplan check: fails on tests/cases/floorplan_faults.def, as it must"

# spares left unused
# The map's used column says which spares revision B took. The bad input marks every unused cell
# of the even-numbered clusters as used, which must fail both the share and the reach.
$(REVB_OWN_BAD)/spares_half_used.csv: $(REVB_OWN)/final_spares.csv
	@mkdir -p $(@D)
	awk -F, 'NR > 1 && $$1 % 2 == 0 && $$6 == "" {$$0 = $$0 "marked for the test"} {print}' $< > $@

# The unused spare flops must reach every flop as well, and the half-used map must fail it.
revb-check-spares: $(REVB_OWN)/final.def $(REVB_OWN)/final_spares.csv $(REVB_OWN_BAD)/spares_half_used.csv
	@mkdir -p $(REVB_OWN_LOGS)
	python3 scripts/check_spares.py $< --spare-map $(REVB_OWN)/final_spares.csv --flop-reach
	@log=$(REVB_OWN_LOGS)/spares_bad_input.log; \
	if python3 scripts/check_spares.py $< --spare-map $(REVB_OWN_BAD)/spares_half_used.csv --flop-reach > $$log 2>&1; then \
		echo "FAIL revb spares: passed $(REVB_OWN_BAD)/spares_half_used.csv"; exit 1; fi; \
	grep -q '^FAIL share' $$log && grep -q '^FAIL reach' $$log && grep -q '^FAIL spare flop reach' $$log || \
		{ echo "FAIL revb spares: the half-used map did not fail the share, the reach and the spare flop reach, see $$log"; exit 1; }
	@echo "revb spares: fail on $(REVB_OWN_BAD)/spares_half_used.csv, as they must"

# clock trees at every corner and mode
REVB_OWN_CLOCK_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(REVB_OWN)/views/$(TOP)_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(REVB_OWN)/views/$(TOP)_$(mode).sdc)

revb-check-clocks: $(REVB_OWN)/final.odb $(REVB_OWN_CLOCK_VIEWS)
	@mkdir -p $(REVB_OWN_LOGS)
	@status=0; \
	for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do \
		log=$(REVB_OWN_LOGS)/clocks_$${corner}_$$mode.log; \
		DRS_OUT=$(REVB_OWN) DRS_CORNER=$$corner DRS_MODE=$$mode $(PNR) scripts/check_clocks.tcl > $$log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL)' $$log || { echo "FAIL revb clocks $$corner $$mode: no result, see $$log"; status=1; }; \
	done; done; \
	log=$(REVB_OWN_LOGS)/clocks_bad_input.log; \
	if DRS_OUT=$(REVB_OWN) DRS_CORNER=tt_025C_1v80 DRS_MODE=func DRS_LIMIT_SDC=tests/cases/clock_slew_tight.sdc \
		$(PNR) scripts/check_clocks.tcl > $$log 2>&1; then \
		echo "FAIL revb clocks: passed the 50 ps limit of tests/cases/clock_slew_tight.sdc"; status=1; \
	else echo "revb clocks: fails on tests/cases/clock_slew_tight.sdc, as it must"; fi; \
	echo "revb clocks: $$([ $$status = 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# scan shift through revision B's chains
# The lengths and order are those that the routed netlist gives, checked against the base's order
# with the stitched flops in place. Release 1.0's revision B, with three flops fewer, must fail.
REVB_OWN_CHAINS = --report $(REVB_OWN)/reports/chains.rpt --order $(REVB_OWN)/reports/chain_order.txt
REVB_OWN_SCAN = --netlist $(REVB_OWN)/final.v $(REVB_OWN_CHAINS)

revb-scan-shift: $(REVB_OWN)/final.v $(REVB_OWN)/reports/chains.rpt $(REVB_OWN)/reports/chain_order.txt $(REVB_OWN)/backlog.v
	SCAN_WORK=$(REVB_OWN)/scan_shift SIM_THREADS=$(SIM_THREADS) tools/scan_shift.sh $(REVB_OWN_SCAN)
	SCAN_WORK=$(REVB_OWN)/scan_shift SIM_THREADS=$(SIM_THREADS) tools/scan_shift.sh --cut 3 $(REVB_OWN_SCAN)
	@mkdir -p $(REVB_OWN_LOGS)
	@log=$(REVB_OWN_LOGS)/scan_shift_backlog_step.log; \
	if SCAN_WORK=$(REVB_OWN)/scan_shift_backlog_step SIM_THREADS=$(SIM_THREADS) tools/scan_shift.sh --netlist $(REVB_OWN)/backlog.v \
		$(REVB_OWN_CHAINS) > $$log 2>&1; then echo "FAIL revb scan shift: the backlog step's result passed"; exit 1; fi; \
	grep -q '^scan_shift: FAIL' $$log || { echo "FAIL revb scan shift: the backlog step's result gave no failing verdict, see $$log"; exit 1; }; \
	grep '^scan_shift: FAIL' $$log
	@echo "revb scan shift: the backlog step's result fails at revision B's chain lengths, as it must"

# reset in four states, on the patched RTL
revb-reset-x: $(REVB_OWN)/design.json
	RESET_X_WORK=$(REVB_OWN)/reset_x SIM_THREADS=$(SIM_THREADS) tools/reset_x.sh --design $<
	RESET_X_WORK=$(REVB_OWN)/reset_x SIM_THREADS=$(SIM_THREADS) tools/reset_x.sh --design $< --bad

# reset races in four states, on the patched RTL
revb-reset-race: $(REVB_OWN)/design.json
	RESET_RACE_WORK=$(REVB_OWN)/reset_race SIM_THREADS=$(SIM_THREADS) tools/reset_race.sh --design $<

# Every check runs, so that one failure still lets the others report.
REVB_OWN_CHECKS := revb-check-floorplan revb-check-spares revb-check-clocks revb-scan-shift revb-reset-x revb-reset-race

revb-own-checks:
	@failed=""; passed=0; \
	for check in $(REVB_OWN_CHECKS); do \
		if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); else failed="$$failed $$check"; fi; \
	done; \
	echo "revb own checks: $$passed passed, $$(echo $$failed | wc -w) failed"; \
	if [ -n "$$failed" ]; then echo "revb own checks failed:$$failed"; exit 1; fi
